#!/usr/bin/env python3
"""Shows that the pivot-unit test fails on broken RTL.

Each mutant edits marg_pivot.sv in a copy under the build folder, and the
Makefile builds and runs the test on the copy. The test must end with an
error. A mutant whose edit does not apply, whose test does not build, or
whose run ends without a PASS or FAIL line, is an error.
"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
UNIT = ROOT / "tests" / "unit" / "pivot"
RTL = ROOT / "rtl" / "marg_pivot.sv"

# (name, [(old, new), ...])
MUTANTS = [
    # Lane 3 of the last y word is compared as lane 1, so y[i] past m is
    # updated. Nothing reads it, so only the DGRAD write-back shows it.
    ("lane 3 of a DGRAD job compared with m as lane 1",
     [("job_active[lane] = ({beat[1:0], 2'(lane)} > step) && ({beat[1:0], 2'(lane)} < size);",
       "job_active[lane] = ({beat[1:0], 2'(lane)} > step) && ({beat[1:0], (lane == 3) ? 2'd1 : 2'(lane)} < size);")]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "pivot" / "mutants",
                        help="folder for the mutated copies and their builds")
    build = parser.parse_args().out.resolve()
    build.mkdir(parents=True, exist_ok=True)
    killed = 0
    for number, (name, edits) in enumerate(MUTANTS):
        label = f"mutant {number} ({name})"
        folder = build / f"m{number}"
        folder.mkdir(exist_ok=True)
        text = RTL.read_text()
        applied = True
        for old, new in edits:
            if text.count(old) != 1:
                print(f"{label}: edit does not apply: {old!r}")
                applied = False
                break
            text = text.replace(old, new)
        if not applied:
            continue
        mutated = folder / RTL.name
        mutated.write_text(text)

        make = ["make", "-C", str(UNIT), f"BUILD={folder}", f"PIVOT_RTL={mutated}"]
        compile_run = subprocess.run(make + [str(folder / "obj" / "Vtb_marg_pivot")], capture_output=True, text=True)
        if compile_run.returncode != 0:
            print(f"{label}: does not build")
            print(compile_run.stdout[-2000:] + compile_run.stderr[-2000:])
            continue
        try:
            run = subprocess.run(make + ["run"], capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"{label}: test timed out")
            continue
        (folder / "run.log").write_text(run.stdout + run.stderr)
        lines = (run.stdout + run.stderr).splitlines()
        failures = [line for line in lines if line.startswith("ERROR")]
        failed = any("FAIL:" in line for line in lines)
        passed = any(line.startswith("PASS:") for line in lines)
        if failures and failed and run.returncode != 0:
            print(f"{label}: killed, {len(failures)} ERROR lines, first: {failures[0]}")
            killed += 1
        elif passed and run.returncode == 0:
            print(f"{label}: survived")
        else:
            print(f"{label}: no result line (exit {run.returncode})")
    print(f"mutants: {killed} passed, {len(MUTANTS) - killed} failed")
    return 0 if killed == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
