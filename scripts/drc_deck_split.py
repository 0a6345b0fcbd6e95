#!/usr/bin/env python3
"""Splits a copy of the flow's KLayout deck into parts that run side by side.

The deck's rule statements are independent of each other: each one ends in
`.output(...)` and writes its own category of the report. The deck runs in
KLayout's deep (hierarchical) mode, and there, on flow 18's whole GDS, a
single via enclosure statement ran for over 50 minutes at one core: after
3 h 20 min the deck had reached line 320 of 543, and three of five parts
that ran side by side were still on the via statements after 1 h 35 min
(flow 18 whole-die record).

This script writes PARTS copies of the deck that run in KLayout's tiled
flat mode (the die cut into TILE um squares, each read with a BORDER um
margin, THREADS tiles at a time), and one more copy, part PARTS, that runs
in the deck's own deep mode. Every copy keeps every line that is not a rule
statement (the inputs, the derived layers, the helpers) and blanks the rule
statements that are not its own, so that the line numbers stay those of the
deck. The per-layer loop of grid and angle checks (`all_drawing.each do`)
runs in part 0 only; the other parts loop over an empty list.

A tile's result is the whole die's result inside the tile when every shape
that decides a marker there lies within BORDER of it. The script takes a
line's reach as the sum of the distances written in it (the 100 mm that
the deck writes as "no upper bound" of a length range left out; a product
such as 2*27.nm counted whole), and sends to the deep part every rule
statement whose reach plus the largest reach of the non-rule lines (the
derived layers it may use) is over BORDER, and every statement that
selects polygons by their number of holes or measures notches, whose reach
no distance bounds. The remaining tiled statements' reach is printed. The
union of all parts' reports is the deck's report.

It fails when the deck has no <text> element, when its tiles, tile_borders,
deep or threads line is not found exactly once, when a non-rule line's
reach is over half of BORDER, when a rule statement does not close its
parentheses on its own line (it could not then be blanked alone), when the
loop is not found exactly once, or when any rule statement would land in no
part or in two. It prints the statements of each part.

With --all-deep it writes the same parts but leaves every one in the deck's
deep mode, so that each tiled part can be compared with a deep run of the
same statements (scripts/drc_mode_compare.py).

Usage: python3 scripts/drc_deck_split.py DECK.lydrc PARTS OUT_PREFIX TILE BORDER THREADS [--all-deep]
   (writes OUT_PREFIX0.lydrc ... OUT_PREFIX<PARTS>.lydrc; TILE and BORDER in um)
"""

import re
import sys

LOOP = re.compile(r"^(\s*)all_drawing\.each do \|dwg\|")
# a distance: an optional integer factor, a number and a unit
DISTANCE = re.compile(r"(?:(\d+)\s*\*\s*)?(-?\d+(?:\.\d+)?)\.(nm|um|mm|dbu)\b")
SENTINEL = re.compile(r"\.\.\s*100\.mm\b")
UNBOUNDED = ("with_holes(", "without_holes(", ".notch(")
SCALE = {"nm": 0.001, "um": 1.0, "mm": 1000.0, "dbu": 0.0}
SETTINGS = {
    "tiles": re.compile(r"^tiles\([^)]*\)(\r?)$"),
    "tile_borders": re.compile(r"^tile_borders\([^)]*\)(\r?)$"),
    "deep": re.compile(r"^deep(\r?)$"),
    "threads": re.compile(r"^threads\([^)]*\)(\r?)$"),
}


def reach(line):
    """The sum of the distances written in a line, in um."""
    text = SENTINEL.sub("..", line)
    total = 0.0
    for factor, value, unit in DISTANCE.findall(text):
        total += abs(float(value)) * SCALE[unit] * (int(factor) if factor else 1)
    return total


def main():
    all_deep = sys.argv[7:] == ["--all-deep"]
    if len(sys.argv) != 7 + all_deep:
        sys.exit(__doc__.rsplit("Usage:", 1)[1].strip())
    deck, parts, prefix = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    tile, border, threads = float(sys.argv[4]), float(sys.argv[5]), int(sys.argv[6])
    if parts < 1 or tile <= 2 * border or border <= 0 or threads < 1:
        sys.exit("deck split: FAIL needs PARTS >= 1, BORDER > 0, TILE > 2 BORDER and THREADS >= 1")
    text = open(deck, newline="").read()
    if text.count("<text>") != 1 or text.count("</text>") != 1:
        sys.exit(f"deck split: FAIL {deck} has no single <text> element")
    head, rest = text.split("<text>", 1)
    body, tail = rest.split("</text>", 1)
    lines = body.split("\n")
    first = head.count("\n") + 1  # the deck's line number of lines[0]

    setting = {}
    for name, pattern in SETTINGS.items():
        found = [i for i, line in enumerate(lines) if pattern.match(line)]
        if len(found) != 1:
            sys.exit(f"deck split: FAIL the deck's {name} line is found {len(found)} times, not once")
        setting[name] = found[0]

    loop = [i for i, line in enumerate(lines) if LOOP.match(line)]
    if len(loop) != 1:
        sys.exit(f"deck split: FAIL the per-layer loop is found {len(loop)} times, not once")
    indent = len(LOOP.match(lines[loop[0]]).group(1))
    loop_end = next((j for j in range(loop[0] + 1, len(lines))
                     if lines[j].strip() == "end" and len(lines[j]) - len(lines[j].lstrip()) == indent), None)
    if loop_end is None:
        sys.exit("deck split: FAIL the per-layer loop has no end")
    in_loop = set(range(loop[0], loop_end + 1))

    rules = [i for i, line in enumerate(lines)
             if ".output(" in line and not line.lstrip().startswith("#") and i not in in_loop]
    for i in rules:
        if lines[i].count("(") != lines[i].count(")") or lines[i].rstrip().endswith("\\"):
            sys.exit(f"deck split: FAIL the rule statement on line {i + first} does not end on its line")

    skip = set(rules) | set(setting.values())
    others = [(reach(line), i) for i, line in enumerate(lines)
              if i not in skip and not line.lstrip().startswith("#")]
    base, base_line = max(others)
    if base > border / 2:
        sys.exit(f"deck split: FAIL line {base_line + first} (not a rule statement) reaches {base:.3f} um, "
                 f"over half the {border} um border")

    owner, deep, widest = {}, [], 0.0
    dealt = 0
    for i in rules:
        extent = reach(lines[i]) + base
        if extent > border or any(word in lines[i] for word in UNBOUNDED):
            owner[i] = parts
            deep.append(i)
        else:
            owner[i] = dealt % parts
            dealt += 1
            widest = max(widest, extent)
    if sorted(owner) != rules:
        sys.exit("deck split: FAIL a rule statement has no part")

    for part in range(parts + 1):
        out = []
        for i, line in enumerate(lines):
            if i in owner and owner[i] != part:
                out.append("")
            elif i == loop[0] and part != 0:
                out.append(line.replace("all_drawing.each", "[].each", 1))
            elif part < parts and not all_deep and i in setting.values():
                end = "\r" if line.endswith("\r") else ""
                out.append({setting["tiles"]: f"tiles({tile}.um)",
                            setting["tile_borders"]: f"tile_borders({border}.um)",
                            setting["deep"]: "# deep mode off: tiled flat run",
                            setting["threads"]: f"threads({threads})"}[i] + end)
            else:
                out.append(line)
        path = f"{prefix}{part}.lydrc"
        with open(path, "w", newline="") as handle:
            handle.write(head + "<text>" + "\n".join(out) + "</text>" + tail)
        count = sum(1 for i in rules if owner[i] == part)
        mode = ("deep" if part == parts or all_deep
                else f"tiled flat, {tile} um tiles, {border} um border, {threads} threads")
        print(f"deck split: {path} holds {count} of {len(rules)} rule statements ({mode})"
              + (" and the per-layer loop" if part == 0 else ""))
    print(f"deck split: widest reach of a tiled statement {widest:.3f} um "
          f"(its own distances and {base:.3f} um of line {base_line + first})")
    for i in deep:
        name = re.search(r'\.output\("([^"]+)"', lines[i])
        print(f"deck split: deep part: line {i + first} {name.group(1) if name else '?'} "
              f"(reach {reach(lines[i]):.3f} um)")


if __name__ == "__main__":
    main()
