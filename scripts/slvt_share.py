#!/usr/bin/env -S openroad -python -exit
"""Share of SLVT standard cells in a marg database, by count."""
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database")
parser.add_argument("--max", type=float, default=28.0, help="limit in percent")
args = parser.parse_args(sys.argv[1:])
try:
    db, block = layout_data.open_block(args.database)
except layout_data.LayoutError as error:
    fail(str(error))
path = args.database

# Taps, fill and decap are left out of the count, and so are the macros.
flavors = collections.Counter()
left_out = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("BLOCK", "CORE_WELLTAP", "CORE_SPACER"):
        left_out[master.getType()] += 1
        continue
    name = master.getName()
    flavor = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else None
    if flavor not in ("L", "R", "SL"):
        fail(f"{inst.getName()} has master {name}, whose threshold flavour is unknown")
    flavors[flavor] += 1
total = sum(flavors.values())
if total == 0:
    fail(f"{path} holds no standard cells")
share = 100 * flavors["SL"] / total

for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"  {label:5s} {flavors[flavor]:7d} {100 * flavors[flavor] / total:6.2f}%")
print("  left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
print(f"slvt_share: {share:.2f}% of {total} standard cells in {path}")
if share > args.max:
    fail(f"{share:.2f}% is over the limit of {args.max:g}%")
print(f"slvt_share: PASS, limit {args.max:g}%")
