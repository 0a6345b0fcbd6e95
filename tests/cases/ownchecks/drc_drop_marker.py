#!/usr/bin/env python3
"""Writes a copy of a report database without the markers of one rule.

`make drc-mode-compare-bad` gives scripts/drc_mode_compare.py the tiled
reports with this copy in place of the first, taking out every marker of
the rule with the most markers in that report (its category stays
declared), so the tiled run holds fewer markers of that rule than the deep
run and the comparison must fail.

Usage: $PYTHON_EXE tests/cases/ownchecks/drc_drop_marker.py IN.lyrdb OUT.lyrdb
"""

import collections
import sys
import xml.etree.ElementTree as ET


def main():
    source, target = sys.argv[1], sys.argv[2]
    tree = ET.parse(source)
    items = tree.getroot().find("items")
    counts = collections.Counter(item.findtext("category") for item in items.findall("item"))
    if not counts:
        sys.exit(f"drop marker: {source} holds no marker")
    category, count = counts.most_common(1)[0]
    for item in items.findall("item"):
        if item.findtext("category") == category:
            items.remove(item)
    tree.write(target, encoding="utf-8", xml_declaration=True)
    print(f"drop marker: {count} markers of {category} taken out, {target} written")


if __name__ == "__main__":
    main()
