#!/usr/bin/env python3
"""Netlist copy with one chain flop held out of shift"""

import re
import sys

# Arguments: netlist, damaged copy, chain table, chain, position in the chain
source, copy, table, chain, position = sys.argv[1:]
flop = None
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if fields[:2] == [chain, position]:
        flop = fields[2]
if flop is None:
    print(f"tie scan enable: no flop at chain {chain} position {position}")
    sys.exit(1)

# Tie the flop's scan enable low, so that it captures D while its chain shifts
text = open(source).read()
name = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else re.escape(flop) + r"\s"
statement = re.compile(r"(\s" + name + r"[^;]*?\.SE\()([^)]*)(\))", re.S)
text, count = statement.subn(r"\g<1>1'b0\3", text, count=1)
if count != 1:
    print(f"tie scan enable: {flop} not found")
    sys.exit(1)
open(copy, "w").write(text)
print(f"tie scan enable: {flop} (chain {chain}, position {position}) no longer shifts in {copy}")
