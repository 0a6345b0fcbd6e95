#!/usr/bin/env -S openroad -python -exit
"""Skew and insertion delay of core_clk at every sink, from pin arrivals at one corner and mode."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import clock_sta  # noqa: E402


def fail(message):
    print(f"clock_skew: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="its extracted parasitics")
parser.add_argument("--corner", required=True, choices=sorted(clock_sta.CORNERS))
parser.add_argument("--mode", required=True, choices=sorted(clock_sta.MODES))
parser.add_argument("--sdc", help="the mode's SDC; default the project's own")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--max-ps", type=float, default=80.0, help="skew limit")
parser.add_argument("--out", help="folder for the table of arrivals")
args = parser.parse_args(sys.argv[1:])
sdc = args.sdc or str(clock_sta.ROOT / clock_sta.MODES[args.mode])

try:
    design, timing = clock_sta.open_session(args.db, args.spef, sdc, args.corner)
    sinks, cells = clock_sta.clock_network(design, args.clock)
    unannotated = clock_sta.unannotated_drivers(design, args.clock, cells)
    if unannotated:
        raise clock_sta.CheckError(f"the parasitics leave {len(unannotated)} clock nets unannotated, "
                                   f"such as those of {', '.join(unannotated[:3])}")
    found, stopped = clock_sta.arrivals(timing, sinks, macros_may_stop=args.mode == "shift")
except clock_sta.CheckError as error:
    fail(str(error))

found.sort()
earliest, latest = found[0], found[-1]
skew_ps = (latest[0] - earliest[0]) * 1e12
kinds = {kind: sum(1 for _, _, other in found if other == kind) for kind in ("flop", "macro", "gate")}
if args.out:
    table = pathlib.Path(args.out) / f"clock_skew_{args.mode}_{args.corner}.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("arrival_ps\tpin\tkind\n" + "".join(f"{value * 1e12:.2f}\t{pin}\t{kind}\n" for value, pin, kind in found))

# cross-check only; report_clock_skew takes no -clocks in this OpenROAD
design.evalTclString("report_clock_skew -setup")
design.evalTclString(f"report_clock_latency -clocks {args.clock}")

print(f"  sinks: {kinds['flop']} flip-flops, {kinds['macro']} macro clock pins, {kinds['gate']} clock-gate CLK pins")
print(f"  tree cells: {len(cells)}")
if stopped:
    print(f"  not clocked in this mode: {len(stopped)} macro clock pins ({', '.join(stopped)})")
print(f"  earliest {earliest[0] * 1e12:8.1f} ps  {earliest[1]} ({earliest[2]})")
print(f"  latest   {latest[0] * 1e12:8.1f} ps  {latest[1]} ({latest[2]})")
print(f"clock_skew: {args.clock} {args.mode} {args.corner}: skew {skew_ps:.1f} ps, "
      f"insertion {earliest[0] * 1e12:.1f} to {latest[0] * 1e12:.1f} ps")
if skew_ps > args.max_ps:
    fail(f"skew {skew_ps:.1f} ps is over the limit of {args.max_ps:g} ps")
print(f"clock_skew: PASS, limit {args.max_ps:g} ps")
