#!/usr/bin/env python3
"""Reads the flow's DRC deck's reports on the whole die and judges their markers.

Sign-off's drc group runs the kit's deck on a sample of the die's 10 um
windows, and takes markers in rules that the kit's own stock blocks break
too (its "stock markers") as not judged. `make drc-whole-die` runs the
flow's deck, and scripts/drc_latchup.drc in place of its latch-up rule, on
the whole GDS instead; this script reads the report databases (.lyrdb)
that they write and:

- takes the stock rules from the sign-off runs given: the rules of every
  marker in a run's drc/violations.txt, where the run's drc group passed
  (so each of those rules was one that it did not judge) on the GDS given
  by --gds (by the digest in the run's report);
- counts the markers of each rule, and lists the first markers of any
  other rule with their windows (column, row from the south-west corner;
  the 10 um windows that sign-off counts, sized as scripts/drc_windows.py
  sizes them);
- prints a map of the windows with the number of markers in each, and,
  for the windows given by --windows, the markers of each rule there, so
  that a reader sees which windows the deck reached. In deep mode a marker
  wholly inside a cell below the top is reported once, in the cell's
  coordinates, for every instance of the cell; such markers are listed by
  cell and are in no window.

It fails when a report or a violations file cannot be read or holds a
line or value that it cannot parse, when a report declares no rule, when a
report that declares stock rules (the kit's deck) holds no marker at all
(on this layout the deck always finds stock markers, so it then read no
layout), when a run's drc group did not pass or read another GDS, and when
any marker lies in a rule that is not a stock rule.

Usage: $PYTHON_EXE scripts/drc_whole_die.py --gds GDS --report LYRDB [--report LYRDB ...]
          RUN_FOLDER... [--windows C,R ...]
   (RUN_FOLDER is a signoff --out folder, such as build/signoff/marg)
"""

import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from drc_windows import die_box  # noqa: E402

VALUE = re.compile(r"^(polygon|edge-pair|edge|box|path|text):\s*(.*)$", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def stock_rules(runs, digest, errors):
    rules = set()
    for run in runs:
        try:
            report = json.loads((run / "report.json").read_text())
            status = report["checks"]["drc"]["status"]
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"{run}: no drc result ({error})")
            continue
        if status != "pass":
            errors.append(f"{run}: the drc group did not pass ({status})")
            continue
        gds = [d for name, d in report.get("inputs", {}).items() if name.endswith(".gds")]
        if gds != [digest]:
            errors.append(f"{run}: read another GDS than --gds (sha256 {[d[:12] for d in gds]}, "
                          f"--gds {digest[:12]})")
            continue
        path = run / "drc" / "violations.txt"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            errors.append(f"{path}: cannot read ({error})")
            continue
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                errors.append(f"{path}:{number}: not 'rule x1 y1 x2 y2': {line!r}")
                break
            try:
                [float(f) for f in fields[1:]]
            except ValueError:
                errors.append(f"{path}:{number}: not 'rule x1 y1 x2 y2': {line!r}")
                break
            rules.add(fields[0])
    return rules


def marker_centre(text):
    match = VALUE.match(text.strip())
    if not match:
        raise ValueError(f"unknown marker value {text[:80]!r}")
    numbers = [float(n) for n in NUMBER.findall(match.group(2))]
    if len(numbers) < 2 or len(numbers) % 2:
        raise ValueError(f"marker value without coordinates {text[:80]!r}")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def category_key(text):
    """A category's name without the quotes that the report's items put round it."""
    text = text or ""
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = text[1:-1]
    return text


def rule_name(category):
    """The rule of a report category.

    Some statements of the flow's deck lack the comma between the rule's
    name and its description (`output("LIG.LISD.S.7" "LIG.LISD.S.7 : ...")`),
    so Ruby joins the two strings and the category is named
    'LIG.LISD.S.7LIG.LISD.S.7 : Min. ...'. The rule is then the text before
    ' : ', halved when it is one name twice. One statement (M1.S.2) names its
    category with blanks and its rule only in the description; the caller
    then takes the rule from the description.
    """
    name = category_key(category).strip()
    if " : " in name:
        name = name.split(" : ", 1)[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def read_report(path, grid, errors):
    """Returns ({rule: count}, {rule: [(window or None, cell, centre)]}, declared rules).

    In deep mode the deck reports a marker that lies wholly inside a cell
    below the top once, in that cell's own coordinates (the cell's name may
    carry a variant suffix such as ':r0'); it then stands for every instance
    of the cell, and has no window.
    """
    columns, rows, (left, bottom, right, top) = grid
    width, height = (right - left) / columns, (top - bottom) / rows
    counts = collections.Counter()
    places = collections.defaultdict(list)
    declared = set()
    rules = {}
    top_cell = None
    try:
        for _, element in ET.iterparse(str(path), events=("end",)):
            if element.tag == "top-cell":
                top_cell = (element.text or "").strip()
            elif element.tag == "category" and element.findtext("name") is not None:
                key = category_key(element.findtext("name"))
                rule = rule_name(key if key.strip() else element.findtext("description") or "")
                if not rule:
                    raise ValueError("a category with neither a name nor a description")
                if rules.setdefault(key, rule) != rule:
                    raise ValueError(f"two categories named '{key}' with rules {rules[key]} and {rule}")
                declared.add(rule)
            elif element.tag == "item":
                category = element.findtext("category")
                cell = (element.findtext("cell") or "").strip()
                values = [v.text or "" for v in element.iter("value")]
                if category is None or not values or not cell:
                    raise ValueError("an item without category, cell or value")
                if not top_cell:
                    raise ValueError("an item before the report names its top cell")
                if category_key(category) not in rules:
                    raise ValueError(f"an item of the undeclared category {category}")
                rule = rules[category_key(category)]
                counts[rule] += 1
                x, y = marker_centre(values[0])
                if cell == top_cell:
                    column = min(max(int((x - left) // width), 0), columns - 1)
                    row = min(max(int((y - bottom) // height), 0), rows - 1)
                    places[rule].append(((column, row), cell, (x, y)))
                else:
                    places[rule].append((None, cell, (x, y)))
                element.clear()
            elif element.tag == "items":
                element.clear()
    except (OSError, ET.ParseError, ValueError) as error:
        errors.append(f"{path}: cannot read ({error})")
    return counts, places, declared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", dest="reports", action="append", type=pathlib.Path, required=True,
                        help="a report database of the deck (repeat for several)")
    parser.add_argument("--gds", type=pathlib.Path, required=True, help="the GDS that the deck read")
    parser.add_argument("stock", nargs="+", type=pathlib.Path,
                        help="signoff --out folders whose drc group passed (their rules are the stock rules)")
    parser.add_argument("--windows", nargs="*", default=[],
                        help="windows (column,row) whose markers are printed; after the run folders")
    args = parser.parse_args()

    errors = []
    layout = kdb.Layout()
    try:
        digest = hashlib.sha256(args.gds.read_bytes()).hexdigest()
        layout.read(str(args.gds))
        die = die_box(layout, layout.top_cell())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"drc whole die: FAIL cannot read the die of {args.gds} ({error})")
        return 1
    columns = math.ceil(die.width() / 10 - 1e-6)
    rows = math.ceil(die.height() / 10 - 1e-6)
    grid = (columns, rows, (die.left, die.bottom, die.right, die.top))
    print(f"drc whole die: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows")

    stock = stock_rules(args.stock, digest, errors)
    print(f"drc whole die: {len(stock)} stock rules from {len(args.stock)} sign-off runs: "
          + " ".join(sorted(stock)))
    if not stock:
        errors.append("no stock rule was read")

    wanted = set()
    for text in args.windows:
        try:
            column, row = (int(v) for v in text.split(","))
        except ValueError:
            errors.append(f"window {text!r} is not 'column,row'")
            continue
        if not (0 <= column < columns and 0 <= row < rows):
            errors.append(f"window {text} is off the {columns} x {rows} grid")
        wanted.add((column, row))

    per_window = collections.defaultdict(collections.Counter)
    in_cells = collections.defaultdict(collections.Counter)
    for path in args.reports:
        counts, places, declared = read_report(path, grid, errors)
        total = sum(counts.values())
        print(f"{path}: {len(declared)} rules declared, {total} markers in {len(counts)} rules")
        if not declared:
            errors.append(f"{path}: no rule declared, the deck did not run")
        elif declared & stock and total == 0:
            errors.append(f"{path}: declares stock rules but holds no marker at all; the deck read no layout")
        for rule, count in sorted(counts.items()):
            kind = "stock" if rule in stock else "JUDGED"
            print(f"  {rule:24s} {count:10d}  {kind}")
            if rule not in stock:
                first = places[rule][:10]
                errors.append(f"{path}: {count} markers of rule {rule}, first at "
                              + ", ".join(f"window {w[0]},{w[1]} ({x:.3f}, {y:.3f})" if w else
                                          f"cell {cell} ({x:.3f}, {y:.3f} in the cell)"
                                          for w, cell, (x, y) in first))
            for window, cell, _ in places[rule]:
                if window:
                    per_window[window][rule] += 1
                else:
                    in_cells[cell][rule] += 1

    if in_cells:
        print(f"markers inside {len(in_cells)} cells below the top, each standing for every instance "
              "of its cell (cell: rule count ...):")
        for cell in sorted(in_cells):
            print(f"  {cell}: " + " ".join(f"{rule} {count}" for rule, count in sorted(in_cells[cell].items())))
    print("markers of the top cell per window, north row first (digit: number of decimal digits of the count; '.' none):")
    for row in range(rows - 1, -1, -1):
        line = ""
        for column in range(columns):
            count = sum(per_window.get((column, row), {}).values())
            line += str(min(len(str(count)), 9)) if count else "."
        print(f"  {row:2d} {line}")
    empty = [(c, r) for r in range(rows) for c in range(columns) if not per_window.get((c, r))]
    print(f"drc whole die: {columns * rows - len(empty)} of {columns * rows} windows hold a marker of the top cell, "
          f"{len(empty)} hold none")

    if wanted:
        print("markers in the windows asked for (column,row: rule count ...):")
        for window in sorted(wanted, key=lambda w: (w[1], w[0])):
            found = per_window.get(window, {})
            text = " ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "none"
            print(f"  {window[0]},{window[1]}: {text}")

    for error in errors:
        print("drc whole die: FAIL", error)
    if not errors:
        print("drc whole die: PASS, every marker lies in a stock rule")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
