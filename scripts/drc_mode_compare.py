#!/usr/bin/env python3
"""Compares the flow's deck in tiled flat mode with the same statements in deep mode.

`make drc-whole-die` runs 255 of the deck's statements in KLayout's tiled
flat mode (scripts/drc_deck_split.py), which gives the whole die's result
only when every shape that decides a marker lies within the tile margin.
`make drc-mode-compare` runs the same parts in both modes on a clip of the
routed GDS small enough for deep mode to finish, and this script compares
their reports.

  clip GDS OUT X1 Y1 X2 Y2
      writes OUT: the top cell of GDS clipped to the box (um), with the
      cells below it kept as cells (KLayout's hierarchical clip).

  compare --gds CLIP --deep REPORT... --tiled REPORT...
      In deep mode a marker wholly inside a cell below the top is reported
      once, in that cell's coordinates, for every variant of the cell (the
      name's suffix, such as ':r0', gives the orientation of the instances
      that it stands for); in flat mode once per instance, in the top's
      coordinates. For each rule the script counts the deep markers of the
      top cell plus each cell marker times the instances of its variant in
      the clip, and the tiled markers. A deep marker of the top cell counts
      as found when a tiled marker of the same rule has the same text or
      overlaps its box (a tile edge may cut a marker in two).

It prints, per rule with markers, the deep count (top, expanded cells),
the tiled count and the deep top markers not found, and fails when the two
runs declare different rules, when a deep top marker is not found in the
tiled run, when a rule's tiled count is below its expanded deep count,
when a cell variant's orientation is not found among the clip's instances,
or when a report cannot be read. Tiled markers beyond the deep ones (such
as the pieces of a marker cut at a tile edge) are printed and allowed:
they can hide no marker.

Usage: $PYTHON_EXE scripts/drc_mode_compare.py clip GDS OUT X1 Y1 X2 Y2
       $PYTHON_EXE scripts/drc_mode_compare.py compare --gds CLIP --deep R [R ...] --tiled R [R ...]
"""

import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from drc_whole_die import category_key, rule_name  # noqa: E402

ORIENTATIONS = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def clip(args):
    layout = kdb.Layout()
    layout.read(args[0])
    top = layout.top_cell()
    x1, y1, x2, y2 = (float(v) for v in args[2:6])
    index = layout.clip(top.cell_index(), kdb.DBox(x1, y1, x2, y2))
    layout.cell(index).name = top.name
    options = kdb.SaveLayoutOptions()
    options.add_cell(index)
    options.gds2_write_timestamps = False  # the same clip gives the same bytes
    layout.write(args[1], options)
    cell = layout.cell(index)
    print(f"drc mode compare: {args[1]} is {top.name} clipped to ({x1}, {y1}) - ({x2}, {y2}) um, "
          f"{cell.child_instances()} instances")
    return 0


def read(paths, errors):
    """Returns ({rule: [(cell, text, box)]}, declared rules, top cell)."""
    markers = collections.defaultdict(list)
    declared, top = set(), None
    for path in paths:
        rules = {}
        try:
            for _, element in ET.iterparse(str(path), events=("end",)):
                if element.tag == "top-cell":
                    top = (element.text or "").strip()
                elif element.tag == "category" and element.findtext("name") is not None:
                    key = category_key(element.findtext("name"))
                    rule = rule_name(key if key.strip() else element.findtext("description") or "")
                    if not rule:
                        raise ValueError("a category with neither a name nor a description")
                    rules[key] = rule
                    declared.add(rule)
                elif element.tag == "item":
                    key = category_key(element.findtext("category"))
                    cell = (element.findtext("cell") or "").strip()
                    values = [v.text or "" for v in element.iter("value")]
                    if key not in rules or not cell or not values:
                        raise ValueError("an item without a declared category, cell or value")
                    numbers = [float(n) for n in NUMBER.findall(values[0].split(":", 1)[-1])]
                    if len(numbers) < 2 or len(numbers) % 2:
                        raise ValueError(f"a value that holds no points: {values[0][:80]}")
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    markers[rules[key]].append((cell, values[0].strip(), box))
                    element.clear()
        except (OSError, ET.ParseError, ValueError) as error:
            errors.append(f"{path}: cannot read ({error})")
    return markers, declared, top


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def compare(argv):
    parser = argparse.ArgumentParser(prog="drc_mode_compare.py compare")
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--deep", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--tiled", nargs="+", required=True, type=pathlib.Path)
    args = parser.parse_args(argv)
    errors = []

    layout = kdb.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        print(f"drc mode compare: FAIL cannot read {args.gds} ({error})")
        return 1
    instances = collections.Counter()
    for inst in layout.top_cell().each_inst():
        count = inst.na * inst.nb if inst.is_regular_array() else 1
        instances[(inst.cell.name, ORIENTATIONS[inst.trans.rot])] += count
        instances[(inst.cell.name, None)] += count

    deep, deep_rules, deep_top = read(args.deep, errors)
    tiled, tiled_rules, tiled_top = read(args.tiled, errors)
    if not deep_rules or not tiled_rules:
        errors.append("a side declares no rule")
    if deep_rules != tiled_rules:
        errors.append(f"the runs declare different rules: deep only {sorted(deep_rules - tiled_rules)}, "
                      f"tiled only {sorted(tiled_rules - deep_rules)}")

    print(f"drc mode compare: {len(deep_rules)} rules declared by the deep run, {len(tiled_rules)} by the tiled run")
    print(f"  {'rule':20s} {'deep top':>9s} {'cells':>7s} {'tiled':>7s}  not found")
    for rule in sorted(set(deep) | set(tiled)):
        top_markers = [m for m in deep[rule] if m[0] == deep_top]
        expanded = 0
        for cell, _, _ in (m for m in deep[rule] if m[0] != deep_top):
            base, _, variant = cell.partition(":")
            key = (base, variant if variant else None)
            if key not in instances:
                errors.append(f"{rule}: deep marker in {cell}, whose orientation has no instance in the clip")
                continue
            expanded += instances[key]
        flat = [m for m in tiled[rule] if m[0] == tiled_top]
        if len(flat) != len(tiled[rule]):
            errors.append(f"{rule}: the tiled run reports markers in cells below the top")
        texts = {m[1] for m in flat}
        missing = [m for m in top_markers
                   if m[1] not in texts and not any(overlaps(m[2], f[2]) for f in flat)]
        print(f"  {rule:20s} {len(top_markers):9d} {expanded:7d} {len(flat):7d}  {len(missing)}")
        for m in missing[:5]:
            print(f"      not found: {m[1][:100]}")
        if missing:
            errors.append(f"{rule}: {len(missing)} deep markers of the top cell missing from the tiled run")
        if len(flat) < len(top_markers) + expanded:
            errors.append(f"{rule}: {len(flat)} tiled markers, below the deep run's {len(top_markers) + expanded}")

    for error in errors:
        print(f"drc mode compare: FAIL {error}")
    if not errors:
        print("drc mode compare: PASS, every deep marker is found in the tiled run")
    return 1 if errors else 0


def main():
    if len(sys.argv) >= 8 and sys.argv[1] == "clip":
        return clip(sys.argv[2:8])
    if len(sys.argv) > 2 and sys.argv[1] == "compare":
        return compare(sys.argv[2:])
    print(__doc__.rsplit("Usage:", 1)[1].strip())
    return 2


if __name__ == "__main__":
    sys.exit(main())
