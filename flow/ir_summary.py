#!/usr/bin/env python3
"""Worst static drop per rail and its hot spots, from the early IR solve."""
import csv
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
supply = float(sys.argv[2])
limit_pct = float(sys.argv[3])

log = (out / "ir_early.log").read_text()
reports = re.findall(r"Net\s*:\s*(\S+).*?Worstcase IR drop\s*:\s*(\S+)\s*V", log, re.S)
if len(reports) != 2:
    sys.exit("ir: the solve did not report both rails, see ir_early.log")

failed = False
lines = []
for net, drop in reports:
    drop_pct = float(drop) / supply * 100
    rows = list(csv.DictReader(open(out / f"{net}.voltage.csv")))
    if not rows:
        sys.exit(f"ir: {net}.voltage.csv is empty")
    key = {name.strip().lower(): name for name in rows[0]}
    voltage, x, y = key["voltage"], key["x location"], key["y location"]
    if net == "VSS":
        rows.sort(key=lambda row: -float(row[voltage]))
        offset = lambda row: float(row[voltage])
    else:
        rows.sort(key=lambda row: float(row[voltage]))
        offset = lambda row: supply - float(row[voltage])
    spots = []
    for row in rows:
        point = (float(row[x]), float(row[y]))
        if all(abs(point[0] - other[0]) > 10 or abs(point[1] - other[1]) > 10 for other, _ in spots):
            spots.append((point, offset(row)))
        if len(spots) == 5:
            break
    verdict = "meets" if drop_pct <= limit_pct else "misses"
    failed |= drop_pct > limit_pct
    lines.append(f"{net}: worst {float(drop) * 1e3:.2f} mV, {drop_pct:.2f}% ({verdict} {limit_pct}%)")
    for (px, py), mv in spots:
        lines.append(f"  hot spot ({px:7.2f}, {py:7.2f}) um  {mv * 1e3:.2f} mV")
power = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M)
if power:
    lines.insert(0, f"total power {float(power.group(4)) * 1e3:.2f} mW (Liberty, default activity, macros included)")
text = "\n".join(lines)
print(text)
(out / "summary.txt").write_text(text + "\n")
sys.exit(1 if failed else 0)
