#!/usr/bin/env -S openroad -python -exit
"""Write a broken copy of a placed marg database: without the keep-out blockage, or with half its cells in SLVT."""
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if kind == "no_keepout":
    die = block.getDieArea()
    for blockage in list(block.getBlockages()):
        box = blockage.getBBox()
        if box.xMax() >= die.xMax() and box.yMax() >= die.yMax():
            odb.dbBlockage_destroy(blockage)
elif kind == "slvt_heavy":
    swapped = 0
    candidates = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                  and inst.getMaster().getName().endswith(("_ASAP7_75t_L", "_ASAP7_75t_R"))]
    for inst in candidates[::2]:
        stem = inst.getMaster().getName().rsplit("_", 1)[0]
        twin = db.findMaster(stem + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"mutate_db: {swapped} of {len(candidates)} LVT and RVT cells moved to SLVT")
else:
    sys.exit(f"mutate_db: unknown kind {kind}")
odb.write_db(db, target)
