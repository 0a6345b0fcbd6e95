#!/usr/bin/env python3
"""Splits a copy of the flow's KLayout deck into parts that run side by side.

The deck's rule statements are independent of each other: each one ends in
`.output(...)` and writes its own category of the report. Run one after
another on the whole die, the deck took over three hours at little more
than one core. This script writes N copies of the deck; each keeps every
line that is not a rule statement (the inputs, the derived layers, the
helpers) and its own share of the rule statements, and blanks the others,
so that the line numbers stay those of the deck. The per-layer loop of
grid and angle checks (`all_drawing.each do`) runs in part 0 only; the
other parts loop over an empty list.

The three statements that took about half an hour each on flow 18's GDS
(GCUT.GATE.EX.1, LIG.LISD.S.9B and V0.M1.AUX.3, flow 18 whole-die record)
go to parts 0, 1 and 2; the other statements are dealt round in order.
The union of the parts' reports is the deck's report.

It fails when the deck has no <text> element, when a rule statement does
not close its parentheses on its own line (it could not then be blanked
alone), when the loop is not found exactly once, when a heavy statement is
not found exactly once, or when any rule statement would land in no part or
in two. It prints the count of statements in each part.

Usage: python3 scripts/drc_deck_split.py DECK.lydrc PARTS OUT_PREFIX
   (writes OUT_PREFIX0.lydrc ... OUT_PREFIX<PARTS-1>.lydrc)
"""

import re
import sys

HEAVY = ('"GCUT.GATE.EX.1"', '"LIG.LISD.S.9B"', '"V0.M1.AUX.3"')
LOOP = re.compile(r"^(\s*)all_drawing\.each do \|dwg\|")


def main():
    deck, parts, prefix = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    text = open(deck, newline="").read()
    if text.count("<text>") != 1 or text.count("</text>") != 1:
        sys.exit(f"deck split: FAIL {deck} has no single <text> element")
    head, rest = text.split("<text>", 1)
    body, tail = rest.split("</text>", 1)
    lines = body.split("\n")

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
            sys.exit(f"deck split: FAIL the rule statement on line {i + 1} does not end on its line")

    owner = {}
    for part, name in enumerate(HEAVY):
        found = [i for i in rules if name in lines[i]]
        if len(found) != 1:
            sys.exit(f"deck split: FAIL {name} is found {len(found)} times, not once")
        owner[found[0]] = part % parts
    dealt = 0
    for i in rules:
        if i not in owner:
            owner[i] = dealt % parts
            dealt += 1
    if sorted(owner) != rules:
        sys.exit("deck split: FAIL a rule statement has no part")

    for part in range(parts):
        out = []
        for i, line in enumerate(lines):
            if i in owner and owner[i] != part:
                out.append("")
            elif i == loop[0] and part != 0:
                out.append(line.replace("all_drawing.each", "[].each", 1))
            else:
                out.append(line)
        path = f"{prefix}{part}.lydrc"
        with open(path, "w", newline="") as handle:
            handle.write(head + "<text>" + "\n".join(out) + "</text>" + tail)
        count = sum(1 for i in rules if owner[i] == part)
        print(f"deck split: {path} holds {count} of {len(rules)} rule statements"
              + (" and the per-layer loop" if part == 0 else ""))


if __name__ == "__main__":
    main()
