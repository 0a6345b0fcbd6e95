#!/usr/bin/env -S openroad -python -exit
"""Utilization of a marg database: cells, taps and macros over the core less the keep-out."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402

KEEPOUT_UM = 30.0


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database")
parser.add_argument("--max", type=float, help="limit in percent; without it the figure is only reported")
args = parser.parse_args(sys.argv[1:])
try:
    db, block = layout_data.open_block(args.database)
except layout_data.LayoutError as error:
    fail(str(error))
path = args.database
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# keep-out: the placement blockage in the die's northeast corner
corner = [blockage.getBBox() for blockage in block.getBlockages()
          if blockage.getBBox().xMax() >= die.xMax() and blockage.getBBox().yMax() >= die.yMax()]
if len(corner) != 1:
    fail(f"expected one placement blockage in the northeast corner, found {len(corner)}")
keepout = corner[0]
width, height = keepout.getDX() / dbu, keepout.getDY() / dbu
if abs(width - KEEPOUT_UM) > 0.1 or abs(height - KEEPOUT_UM) > 0.1:
    fail(f"the corner blockage is {width:.2f} x {height:.2f} um, not {KEEPOUT_UM:g} x {KEEPOUT_UM:g}")
keepout_area = width * height
inside = (max(0, min(keepout.xMax(), core.xMax()) - max(keepout.xMin(), core.xMin()))
          * max(0, min(keepout.yMax(), core.yMax()) - max(keepout.yMin(), core.yMin())) / dbu ** 2)

# areas by kind
area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
count = dict.fromkeys(area, 0)
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = {"BLOCK": "macros", "CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decap"}.get(master.getType(), "cells")
    area[kind] += master.getWidth() * master.getHeight() / dbu ** 2
    count[kind] += 1
    unplaced += not inst.isPlaced()
if count["cells"] == 0:
    fail(f"{path} holds no standard cells")
core_area = core.dx() * core.dy() / dbu ** 2
used = area["cells"] + area["taps"] + area["macros"]
figure = 100 * used / (core_area - keepout_area)

for kind in area:
    print(f"  {kind:15s} {count[kind]:7d} {area[kind]:11.1f} um2")
print(f"  core            {core_area:19.1f} um2 ({core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um)")
print(f"  keep-out        {keepout_area:19.1f} um2 ({inside:.1f} um2 of it inside the core)")
if unplaced:
    print(f"utilization: note: {unplaced} instances are not placed")
print(f"utilization: {figure:.2f}% of {path} (fill and decap left out)")
if args.max is not None:
    if figure > args.max:
        fail(f"{figure:.2f}% is over the limit of {args.max:g}%")
    print(f"utilization: PASS, limit {args.max:g}%")
