#!/usr/bin/env python3
"""Netlist copy for simulation with the RVT cell models"""

import re
import sys

# The kit ships simulation models of its RVT cells alone, and every flavor has the same function
FLAVOR = re.compile(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)", re.M)


def main():
    if len(sys.argv) != 3:
        print("sim netlist: usage: sim_netlist.py NETLIST COPY")
        sys.exit(1)
    source, copy = sys.argv[1:]
    try:
        text = open(source).read()
    except OSError as error:
        print(f"sim netlist: cannot read {source}: {error}")
        sys.exit(1)
    text, count = FLAVOR.subn(r"\1R\3", text)
    with open(copy, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(text)
    print(f"sim netlist: {copy} with {count} LVT and SLVT cells on RVT models")


if __name__ == "__main__":
    main()
