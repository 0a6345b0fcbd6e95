#!/usr/bin/env python3
"""Writes a bad input for scripts/drc_latchup.drc from the routed GDS.

The GDS is clipped to the 100 x 40 um box from (100, 40) to (200, 80) um,
an area of standard-cell rows, and every tap cell instance (TAPCELL_*) east
of x = 110 um is taken out before the clip. The taps west of it remain, so
the check finds taps of both kinds, but the transistors east of x = 140 um
have none within 30 um and the tap distance check must flag them.

Usage: $PYTHON_EXE tests/cases/ownchecks/no_taps.py ROUTED.gds OUT.gds
"""

import sys

import klayout.db as kdb

BOX = kdb.DBox(100, 40, 200, 80)
KEEP_WEST_OF = 110.0


def main():
    source, target = sys.argv[1:3]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    taps = [inst for inst in top.each_inst() if inst.cell.name.startswith("TAPCELL_")]
    if not taps:
        sys.exit(f"no_taps: no TAPCELL_ instance in {source}")
    gone = [inst for inst in taps if inst.dbbox().left >= KEEP_WEST_OF]
    inside = sum(1 for inst in gone if inst.dbbox().overlaps(BOX))
    kept = sum(1 for inst in taps if inst.dbbox().left < KEEP_WEST_OF and inst.dbbox().overlaps(BOX))
    if not inside or not kept:
        sys.exit(f"no_taps: the clip would keep {kept} and lose {inside} tap cells; both must be some")
    for inst in gone:
        inst.delete()
    clip = layout.clip(top.cell_index(), BOX)
    options = kdb.SaveLayoutOptions()
    options.add_cell(clip)
    layout.write(target, options)
    print(f"no_taps: {len(gone)} of {len(taps)} tap cells taken out ({inside} in the clip, "
          f"{kept} kept there), {target} written")


if __name__ == "__main__":
    main()
