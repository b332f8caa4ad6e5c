#!/usr/bin/env python3
"""Threshold mix of a netlist's standard cells"""

import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
FLAVOR_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = {"fakeregfile_128x64", "fakeram_256x64"}
# Physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SKIPPED = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"vt mix: {message}")
    print("VT MIX FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: vt_mix.py NETLIST")
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"vt mix: reading {path}")

    # Count instances by flavor
    flavors = Counter()
    macros = 0
    physical = 0
    modules = 0
    for number, line in enumerate(text.splitlines(), 1):
        match = INSTANCE.match(line)
        if not match or match.group(1) in SKIPPED:
            if line.lstrip().startswith("module "):
                modules += 1
            continue
        master = match.group(1)
        if master in MACROS:
            macros += 1
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"line {number}: cell {master} is neither a kit cell nor a macro")
        if PHYSICAL.match(cell.group(1)):
            physical += 1
            continue
        flavors[FLAVOR_OF_SUFFIX[cell.group(2)]] += 1
    if modules != 1:
        fail(f"expected one flat module, found {modules}")
    total = sum(flavors.values())
    if total == 0:
        fail("no standard cells found")

    # Judge the share of SLVT
    print(f"vt mix: {total} standard cells, {macros} macros, {physical} physical cells left out")
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"vt mix: {flavor:5s} {flavors[flavor]:7d} {100.0 * flavors[flavor] / total:6.2f} %")
    share = 100.0 * flavors["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"vt mix: SLVT {share:.2f} % is over {SLVT_LIMIT_PCT:.0f} %")
        print("VT MIX FAIL")
        sys.exit(1)
    print(f"vt mix: SLVT {share:.2f} % is within {SLVT_LIMIT_PCT:.0f} %")
    print("VT MIX PASS")


if __name__ == "__main__":
    main()
