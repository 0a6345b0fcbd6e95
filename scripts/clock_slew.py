#!/usr/bin/env -S openroad -python -exit
"""Slew at every pin of the clock network against the SDC's clock-path transition limit."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import clock_sta  # noqa: E402

CLOCK_PORTS = {"core_clk": "core_clk", "apb_clk": "apb_clk"}


def fail(message):
    print(f"clock_slew: FAIL {message}")
    sys.exit(1)


def constraint_files(sdc):
    """The SDC and the constraint files that it sources."""
    files = [pathlib.Path(sdc)]
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
        for match in re.finditer(r"^\s*source\s+(\S+)", path.read_text(), re.M):
            name = pathlib.Path(re.sub(r"^\$\w+/", "", match.group(1))).name
            if (clock_sta.ROOT / "constraints" / name).is_file():
                files.append(clock_sta.ROOT / "constraints" / name)
    return files


def clock_limits(files):
    """Clock-path transition limits in ps, by clock name (None for every clock)."""
    limits = {}
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            if not re.match(r"\s*set_max_transition\b", line) or "-clock_path" not in line:
                continue
            words = re.sub(r"\[[^\]]*\]", lambda match: match.group(0).replace(" ", "\x00"), line).split()[1:]
            values = [word for word in words if not word.startswith("-") and not word.startswith("[")]
            objects = [word.replace("\x00", " ") for word in words if word.startswith("[")]
            if len(values) != 1 or len(objects) != 1 or not re.fullmatch(r"[0-9.]+", values[0]):
                fail(f"{path}: cannot read the limit in '{line.strip()}'")
            clocks = re.fullmatch(r"\[\s*(all_clocks|get_clocks\s+\{?([\w\s]+?)\}?)\s*\]", objects[0])
            if not clocks:
                fail(f"{path}: cannot read the clocks in '{line.strip()}'")
            for clock in (clocks.group(2).split() if clocks.group(2) else [None]):
                limits[clock] = min(limits.get(clock, float("inf")), float(values[0]))
    return limits


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--spef", required=True, help="its extracted parasitics")
parser.add_argument("--corner", required=True, choices=sorted(clock_sta.CORNERS))
parser.add_argument("--mode", required=True, choices=sorted(clock_sta.MODES))
parser.add_argument("--sdc", help="the mode's SDC; default the project's own")
parser.add_argument("--out", help="folder for the table of slews")
args = parser.parse_args(sys.argv[1:])
sdc = pathlib.Path(args.sdc or clock_sta.ROOT / clock_sta.MODES[args.mode])

# the limit, if the SDC sets one
limits = clock_limits(constraint_files(sdc))
if not limits:
    print(f"clock_slew: {sdc} and the files it sources set no set_max_transition -clock_path, so there is no limit to check")
    sys.exit(0)

try:
    design, timing = clock_sta.open_session(args.db, args.spef, sdc, args.corner)
except clock_sta.CheckError as error:
    fail(str(error))

rows = []
over = []
for clock, port in CLOCK_PORTS.items():
    limit_ps = min(limits.get(clock, float("inf")), limits.get(None, float("inf")))
    if limit_ps == float("inf"):
        continue
    try:
        sinks, cells = clock_sta.clock_network(design, port)
        unannotated = clock_sta.unannotated_drivers(design, port, cells)
    except clock_sta.CheckError as error:
        fail(f"{clock}: {error}")
    if unannotated:
        fail(f"the parasitics leave {len(unannotated)} {clock} nets unannotated, such as those of {', '.join(unannotated[:3])}")
    pins = clock_sta.tree_pins(design, port, cells)
    slews = sorted(((timing.getPinSlew(iterm, clock_sta.Timing.Max) * 1e12, clock_sta.pin_name(iterm)) for iterm in pins),
                   reverse=True)
    if not slews or any(timing.isTimeInf(value * 1e-12) for value, _ in slews):
        fail(f"{clock}: a clock pin has no slew")
    rows += [(value, pin, clock, limit_ps) for value, pin in slews]
    over += [(value, pin, clock, limit_ps) for value, pin in slews if value > limit_ps]
    print(f"  {clock}: {len(slews)} pins, worst {slews[0][0]:.1f} ps at {slews[0][1]}, limit {limit_ps:g} ps, {sum(1 for value, _ in slews if value > limit_ps)} over")

if not rows:
    fail("the limits name no clock of the design")
if args.out:
    table = pathlib.Path(args.out) / f"clock_slew_{args.mode}_{args.corner}.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("slew_ps\tpin\tclock\tlimit_ps\n" + "".join(f"{value:.2f}\t{pin}\t{clock}\t{limit:g}\n"
                                                                  for value, pin, clock, limit in rows))
worst = max(rows)
print(f"clock_slew: {args.mode} {args.corner}: worst clock slew {worst[0]:.1f} ps at {worst[1]} ({worst[2]}, limit {worst[3]:g} ps)")
if over:
    for value, pin, clock, limit in over[:10]:
        print(f"  over: {value:.1f} ps at {pin} ({clock}, limit {limit:g} ps)")
    fail(f"{len(over)} clock pins are over the limit")
print("clock_slew: PASS")
