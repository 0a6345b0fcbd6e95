#!/usr/bin/env python3
"""Shows that the unit tests of the update array and bank interface fail on broken RTL.

Each mutant edits one RTL file in a copy under the build folder, and the
Makefile builds and runs that unit's test on the copy. The test must fail
with a FAIL line. A mutant whose edit does not apply, whose test does not
build, or whose run ends without a PASS or FAIL line, is an error.
"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
UNIT = ROOT / "tests" / "unit" / "update"

# testbench of each Makefile target
BENCHES = {"hazard": "tb_hazard", "tri_addr": "tb_tri_addr", "lanes4": "tb_update", "lanes2": "tb_update"}

# (name, test target, Makefile variable of the file, file, [(old, new), ...])
MUTANTS = [
    ("unload lookup sees bit 5 of the word at age 3 stuck at 1", "hazard", "HAZARD_RTL", "rtl/marg_hazard.sv",
     [("(flight_gr[age] == unload_gr) & (flight_word[age] == unload_word);",
       "(flight_gr[age] == unload_gr) & (((age == 3) ? (flight_word[age] | 11'h020) : flight_word[age]) == unload_word);")]),
    # The netlist mutant sits on the hold input of the word register's
    # mux, so bit 1 is set in every cycle without advance or clear.
    ("word bit 1 set while holding", "tri_addr", "TRI_ADDR_RTL", "rtl/marg_tri_addr.sv",
     [("        row <= row + 7'd1;\n      end\n    end\n  end\n",
       "        row <= row + 7'd1;\n      end\n    end else begin\n      word[1] <= 1'b1;\n    end\n  end\n")]),
    ("word after the last one is 2", "tri_addr", "TRI_ADDR_RTL", "rtl/marg_tri_addr.sv",
     [("      if (last) begin\n        word <= '0;", "      if (last) begin\n        word <= 11'd2;")]),
    ("word after the last one is 1", "tri_addr", "TRI_ADDR_RTL", "rtl/marg_tri_addr.sv",
     [("      if (last) begin\n        word <= '0;", "      if (last) begin\n        word <= 11'd1;")]),
    ("unload lookup misses the word at age 4", "hazard", "HAZARD_RTL", "rtl/marg_hazard.sv",
     [("unload_hit[age] = flight_valid[age] & (flight_gr[age] == unload_gr) & (flight_word[age] == unload_word);",
       "unload_hit[age] = (age == 4) ? 1'b0 : (flight_valid[age] & (flight_gr[age] == unload_gr) & (flight_word[age] == unload_word));")]),
    ("word at age 1 copied from age 2", "hazard", "HAZARD_RTL", "rtl/marg_hazard.sv",
     [("flight_word[age] <= flight_word[age-1];", "flight_word[age] <= flight_word[(age == 1) ? 2 : age - 1];")]),
    # Seen only in the place counters and the lane clock, because the
    # restart at word 0 hides the first and an open gate changes no result.
    ("load place wraps to row 4", "lanes4", "BANK_IF_RTL", "rtl/marg_bank_if.sv",
     [("load_next <= next_place(load_place);",
       "load_next <= (load_place.bank[BANKS-1] && load_place.row == LAST_ROW) ? (FIRST_PLACE ^ 13'd4) : next_place(load_place);")]),
    ("lane 2 clock gate stuck open", "lanes4", "UPDATE_RTL", "rtl/marg_update.sv",
     [(".enable(lane_enable[lane]),", ".enable((lane == 2) | lane_enable[lane]),")]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "update" / "mutants",
                        help="folder for the mutated copies and their builds")
    build = parser.parse_args().out.resolve()
    build.mkdir(parents=True, exist_ok=True)
    killed = 0
    for number, (name, target, variable, path, edits) in enumerate(MUTANTS):
        label = f"mutant {number} ({name})"
        folder = build / f"m{number}"
        folder.mkdir(exist_ok=True)
        original = ROOT / path
        text = original.read_text()
        applied = True
        for old, new in edits:
            if text.count(old) != 1:
                print(f"{label}: edit does not apply: {old!r}")
                applied = False
                break
            text = text.replace(old, new)
        if not applied:
            continue
        mutated = folder / original.name
        mutated.write_text(text)

        make = ["make", "-C", str(UNIT), f"BUILD={folder}", f"{variable}={mutated}"]
        bench = BENCHES[target]
        binary = folder / target / f"V{bench}"
        compile_run = subprocess.run(make + [str(binary)], capture_output=True, text=True)
        if compile_run.returncode != 0:
            print(f"{label}: does not build")
            print(compile_run.stdout[-2000:] + compile_run.stderr[-2000:])
            continue
        try:
            run = subprocess.run(make + [target], capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"{label}: test timed out")
            continue
        (folder / f"{target}.log").write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        failures = [line for line in lines if line.startswith("FAIL")]
        passed = any(line.startswith(f"PASS {bench}") for line in lines)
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
