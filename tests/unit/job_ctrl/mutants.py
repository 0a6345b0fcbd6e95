#!/usr/bin/env python3
"""Shows that the job-control test fails on broken RTL.

Each mutant edits marg_job_ctrl.sv in a copy under the build folder, and
the Makefile builds and runs the test on the copy. The test must fail
with a FAIL line. A mutant whose edit does not apply, whose test does not
build, or whose run ends without a PASS or FAIL line, is an error.
"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
UNIT = ROOT / "tests" / "unit" / "job_ctrl"
RTL = ROOT / "rtl" / "marg_job_ctrl.sv"

# (name, [(old, new), ...])
MUTANTS = [
    # Shows only in a span of more than 2^20 cycles.
    ("span counter bit 20 stuck at 0 into the adder",
     [("assign span_cycles_next = span_cycles + 32'd1;",
       "assign span_cycles_next = {span_cycles[31:21], 1'b0, span_cycles[19:0]} + 32'd1;")]),
    ("longest pass taken from every cycle",
     [("if (pass_length_valid & (pass_length > job_pass_max)) begin", "if (1'b1) begin")]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "job_ctrl" / "mutants",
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

        make = ["make", "-C", str(UNIT), f"BUILD={folder}", f"JOB_CTRL_RTL={mutated}"]
        compile_run = subprocess.run(make + [str(folder / "obj" / "Vtb_job_ctrl")], capture_output=True, text=True)
        if compile_run.returncode != 0:
            print(f"{label}: does not build")
            print(compile_run.stdout[-2000:] + compile_run.stderr[-2000:])
            continue
        try:
            run = subprocess.run(make + ["test"], capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"{label}: test timed out")
            continue
        (folder / "test.log").write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        failures = [line for line in lines if line.startswith("FAIL")]
        passed = any(line.startswith("PASS tb_job_ctrl") for line in lines)
        if failures and run.returncode != 0:
            print(f"{label}: killed, {len(failures)} FAIL lines, first: {failures[0]}")
            killed += 1
        elif passed and run.returncode == 0:
            print(f"{label}: survived")
        else:
            print(f"{label}: no result line (exit {run.returncode})")
    print(f"mutants: {killed} passed, {len(MUTANTS) - killed} failed")
    return 0 if killed == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
