#!/usr/bin/env python3
"""Counts the die's windows that sign-off's drc group has run the deck on.

On a die of this size, `signoff run` runs the kit's deck on a sample of
the die's windows (a fifth of them), and `--seed N` draws another sample.
This script reads the drc folders of several such runs (each folder's
report.json and window*.gds), finds the tile of the die that each window
covers, and prints the union. It fails when a run's drc group did not
pass, when a folder's windows do not match the count that its report
notes, when the runs read different GDS files (by the digests in their
reports) or not the one given by --gds, when a window's tile is not
clear, or when a tile of the die was in no sample.

A window's GDS holds every shape that touches its tile. Its tile is the
one that holds most of its shapes that lie inside one tile and at least
1 um from that tile's edges (shapes from a neighbour only reach over the
edge); the script requires that tile to hold at least ten times as many
such shapes as any other, and the windows of one run to fall on distinct
tiles.

Usage: $PYTHON_EXE scripts/drc_windows.py [--list] [--gds GDS] RUN_FOLDER...
   (RUN_FOLDER is a signoff --out folder, such as build/signoff/marg)
"""

import argparse
import collections
import hashlib
import json
import math
import multiprocessing
import pathlib
import re
import sys

import klayout.db as kdb

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
BOUNDARY = (235, 0)  # the flow's die boundary layer in the streamed GDS


def die_box(layout, top):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            box = top.dbbox_per_layer(index)
            if not box.empty():
                return box
    raise ValueError("no die boundary (layer 235/0)")


def tile_votes(path, columns, rows, die):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    left, bottom, right, upper = die
    width, height = (right - left) / columns, (upper - bottom) / rows
    votes = collections.Counter()
    inset = 1.0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            column = int((box.left - left) // width)
            row = int((box.bottom - bottom) // height)
            if (0 <= column < columns and 0 <= row < rows
                    and box.left - left >= column * width + inset
                    and box.right - left <= (column + 1) * width - inset
                    and box.bottom - bottom >= row * height + inset
                    and box.top - bottom <= (row + 1) * height - inset):
                votes[(column, row)] += 1
            shapes.next()
    return votes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="signoff --out folders")
    parser.add_argument("--list", action="store_true",
                        help="print a map of the tiles (north up; the number of samples that held each, "
                             "up to 9; '.' for none) and the tiles in no sample")
    parser.add_argument("--gds", type=pathlib.Path, help="the GDS that every run must have read")
    parser.add_argument("--jobs", type=int, default=4, help="windows read in parallel (default 4)")
    args = parser.parse_args()

    digests = set()
    if args.gds:
        try:
            digests.add(hashlib.sha256(args.gds.read_bytes()).hexdigest())
        except OSError as error:
            print(f"drc windows: FAIL cannot read {args.gds} ({error})")
            return 1

    errors = []
    total = None
    grid = None
    covered = collections.defaultdict(list)
    for run in args.runs:
        report_path = run / "report.json"
        try:
            report = json.loads(report_path.read_text())
            drc = report["checks"]["drc"]
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"{run}: no drc result in {report_path} ({error})")
            continue
        gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
        if len(gds) != 1:
            errors.append(f"{run}: the report names {len(gds)} GDS inputs")
            continue
        if digests and gds[0] not in digests:
            errors.append(f"{run}: read another GDS (sha256 {gds[0][:12]}, expected {sorted(digests)[0][:12]})")
            continue
        digests.add(gds[0])
        if drc.get("status") != "pass":
            errors.append(f"{run}: the drc group did not pass ({drc.get('status')})")
            continue
        match = None
        for note in drc.get("notes", []):
            match = NOTE.search(note) or match
        if not match:
            errors.append(f"{run}: the drc group notes no window sample")
            continue
        drawn, windows = int(match.group(1)), int(match.group(2))
        files = sorted((run / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if len(files) != drawn:
            errors.append(f"{run}: {len(files)} window files, the report notes {drawn}")
            continue
        if grid is None:
            layout = kdb.Layout()
            layout.read(str(files[0]))
            die = die_box(layout, layout.top_cell())
            # windows of 10 um, as many as the report counts
            columns, rows = math.ceil(die.width() / 10 - 1e-6), math.ceil(die.height() / 10 - 1e-6)
            if columns * rows != windows:
                errors.append(f"{run}: a {columns} x {rows} grid of 10 um windows is not the "
                              f"{windows} windows that the report counts")
                break
            grid, total = (columns, rows, (die.left, die.bottom, die.right, die.top)), windows
        elif windows != total:
            errors.append(f"{run}: {windows} windows, other runs counted {total}")
            continue
        tiles = set()
        with multiprocessing.Pool(args.jobs) as pool:
            all_votes = pool.starmap(tile_votes, [(path, *grid) for path in files])
        for path, votes in zip(files, all_votes):
            ranked = votes.most_common(2)
            if not ranked:
                errors.append(f"{path}: no shapes")
                continue
            tile, count = ranked[0]
            runner_up = ranked[1][1] if len(ranked) > 1 else 0
            if count < 10 * runner_up:
                errors.append(f"{path}: tile unclear ({ranked})")
                continue
            tiles.add(tile)
            covered[tile].append(run.name)
        if len(tiles) != drawn:
            errors.append(f"{run}: {drawn} windows fall on {len(tiles)} distinct tiles")
        print(f"{run}: drc passed on {drawn} windows, {len(tiles)} tiles, GDS sha256 {gds[0][:12]}")

    if grid is not None:
        columns, rows, _ = grid
        missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in covered]
        print(f"drc windows: {len(covered)} of {total} tiles in at least one passing sample, "
              f"{len(missing)} in none ({len(args.runs)} runs)")
        if args.list:
            print("samples per tile, north row first:")
            for row in range(rows - 1, -1, -1):
                print(f"  {row:2d} " + "".join(str(min(len(covered[(c, row)]), 9)) if (c, row) in covered
                                             else "." for c in range(columns)))
        if args.list and missing:
            print("tiles in no sample (column, row from the south-west corner):",
                  " ".join(f"{c},{r}" for c, r in missing))
        if missing:
            errors.append(f"{len(missing)} tiles were in no sample")
    else:
        errors.append("no run could be read")
    for error in errors:
        print("drc windows: FAIL", error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
