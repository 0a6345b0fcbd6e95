#!/usr/bin/env -S openroad -python -exit
"""Static drop and bounce at every clock buffer, clock inverter and clock gate, from a static IR solve."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402


def fail(message):
    print(f"ir_clock_cells: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--db", required=True, help="the database that was solved")
parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
parser.add_argument("--max-pct", type=float, default=1.6, help="limit at the workload's power, in % of the supply")
parser.add_argument("--scale", type=float, default=1.25, help="power factor also reported")
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], choices=sorted(layout_data.SUPPLY))
parser.add_argument("--clocks", nargs="+", default=["core_clk", "apb_clk"])
args = parser.parse_args(sys.argv[1:])

try:
    _db, block = layout_data.open_block(args.db)
    cells = layout_data.clock_cells(block, args.clocks)
    rails = {net: layout_data.read_voltages(args.ir, net, args.supply) for net in args.rails}
except layout_data.LayoutError as error:
    fail(str(error))

kinds = sorted(set(cells.values()))
print("  clock cells: " + ", ".join(f"{sum(1 for kind in cells.values() if kind == name)} {name}" for name in kinds))
failed = False
for net, rows in rails.items():
    worst = {}
    for instance, x, y, offset in rows:
        if instance in cells and offset >= worst.get(instance, (-1.0,))[0]:
            worst[instance] = (offset, x, y)
    missing = sorted(set(cells) - set(worst))
    if missing:
        fail(f"{net}: {len(missing)} clock cells have no voltage, such as {', '.join(missing[:3])}")
    ranked = sorted(((offset, instance, x, y) for instance, (offset, x, y) in worst.items()), reverse=True)
    word = "drop" if layout_data.SUPPLY[net] == "power" else "bounce"
    print(f"  {net} {word}, worst clock cells (% of {args.supply:g} V at 1.0 and {args.scale:g} times power):")
    for offset, instance, x, y in ranked[:5]:
        share = 100 * offset / args.supply
        print(f"    {share:6.3f}%  {share * args.scale:6.3f}%  ({x:8.2f}, {y:8.2f})  {instance} ({cells[instance]})")
    share = 100 * ranked[0][0] / args.supply
    print(f"ir_clock_cells: {net} worst {word} at a clock cell {share:.3f}% at 1.0 times power, "
          f"{share * args.scale:.3f}% at {args.scale:g} times, limit {args.max_pct:g}% at 1.0 times")
    failed |= share > args.max_pct
if failed:
    fail(f"a clock cell is over {args.max_pct:g}% of the supply")
print("ir_clock_cells: PASS")
