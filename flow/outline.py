#!/usr/bin/env python3
"""Size the marg outline from a synthesis report at the planned utilization.

Utilization is (standard cells, taps and macros) over (core minus keep-out).
Cell area counts every plain flop at its scan twin's area, as the flow swaps them.
"""
import argparse
import math
import re

SITE = 0.054
ROW = 0.27
MARGIN = 1.08
KEEPOUT = 30.0 * 30.0
TAP_AREA = SITE * ROW
TAP_DISTANCE = 25.0
MACROS = {"fakeram_256x128": 16.72 * 84.0, "fakeregfile_64x64": 8.36 * 28.0}
# SDFH area less DFFHQN area, by drive (Liberty)
SCAN_GROWTH = {"1": 0.3645 - 0.2916, "2": 0.37908 - 0.30618, "3": 0.39366 - 0.32076}

parser = argparse.ArgumentParser()
parser.add_argument("stat", help="Yosys stat report with Liberty areas")
parser.add_argument("--utilization", type=float, default=0.52)
parser.add_argument("--aspect", type=float, default=1.3)
args = parser.parse_args()

cells = 0.0
macros = 0.0
flops = 0
growth = 0.0
logic_cells = 0
for line in open(args.stat):
    match = re.match(r"\s+(\d+)\s+(\d[\d.E+-]*)\s+(\S+)$", line)
    if not match:
        continue
    count, name = int(match.group(1)), match.group(3)
    if name == "cells":
        continue
    area = float(match.group(2))
    if name in MACROS:
        macros += count * MACROS[name]
        continue
    cells += area
    flop = re.match(r"DFFHQNx(\d)_", name)
    if flop:
        flops += count
        growth += count * SCAN_GROWTH[flop.group(1)]
    if not re.match(r"(BUF|HB\d|TIE)", name):
        logic_cells += count

scan_cells = cells + growth
core = (scan_cells + macros) / args.utilization + KEEPOUT
for _ in range(20):
    height = math.sqrt(core / args.aspect)
    taps = (height / ROW) * (core / height / TAP_DISTANCE + 2) * TAP_AREA
    core = (scan_cells + taps + macros) / args.utilization + KEEPOUT
die_height = math.sqrt((core + 0.0) / args.aspect) + 2 * MARGIN
die_width = args.aspect * die_height
core_width = math.ceil((die_width - 2 * MARGIN) / SITE) * SITE
core_height = math.ceil((die_height - 2 * MARGIN) / ROW) * ROW
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN
used = scan_cells + taps + macros
print(f"logic cells (no buffers, ties)   {logic_cells}")
print(f"standard cells, synthesis       {cells:10.1f} um2")
print(f"scan swap of {flops} flops       {growth:10.1f} um2")
print(f"taps, estimated                 {taps:10.1f} um2")
print(f"macros (LEF outlines)           {macros:10.1f} um2")
print(f"core less keep-out at {args.utilization:.0%}      {used / args.utilization:10.1f} um2")
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
print(f"utilization at that outline     {used / (core_width * core_height - KEEPOUT):10.3f}")
print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
print(f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {die_width - MARGIN:.3f} {die_height - MARGIN:.3f}")
