#!/usr/bin/env python3
# Bad input for the base-layer comparison: one placement moved by a site

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith(("NAND2", "INV", "BUF")):
        print(f"move_one_cell: moving a {instance.cell.name} by 0.054 um")
        instance.transform(db.DCplxTrans(1.0, 0, False, 0.054, 0.0))
        break
layout.write(target)
