#!/usr/bin/env python3
"""Shows that the sequencer testbench fails on broken RTL.

Each mutant edits one RTL file in a copy under the build folder, and the
testbench must report at least one failure for it. A mutant whose edit
does not apply, or whose run does not end with a result line, is an error.
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
MAKEFILE = ROOT / "tests" / "unit" / "sequencer" / "Makefile"

# (name, file, [(old, new), ...])
MUTANTS = [
    ("no error answer in core reset", "rtl/marg_reg_xfer.sv",
     [("assign answer = access | (core_rst & req_sync & ~ack);", "assign answer = access;")]),
    ("answer in core reset without the error bit", "rtl/marg_reg_xfer.sv",
     [("xfer_hold_error <= core_rst;", "xfer_hold_error <= 1'b0;")]),
    ("events not masked by the other reset", "rtl/marg_event_xfer.sv",
     [("if (core_rst | apb_rst_seen) begin", "if (core_rst) begin"),
      ("& {WIDTH{~apb_rst_seen}}", ""),
      ("ack <= req_sync;", "ack <= apb_rst ? '0 : req_sync;"),
      ("assign event_set = (apb_rst | core_rst_seen) ? '0 : (req_sync & ~ack);", "assign event_set = req_sync & ~ack;")]),
    ("clear wins over set", "rtl/marg_apb.sv",
     [("status_next = (irq_status & ~apb_pwdata[1:0]) | event_set;", "status_next = irq_status & ~apb_pwdata[1:0];")]),
    ("unaligned core address accepted", "rtl/marg_apb.sv",
     [("  always_comb begin\n    case (apb_paddr)\n      REG_STATUS,", "  always_comb begin\n    case ({apb_paddr[11:2], 2'b00})\n      REG_STATUS,")]),
    ("mismatch flags not gathered", "rtl/marg_bist.sv",
     [("fail <= fail | bist_fail;", "fail <= fail;")]),
    ("element 3 runs up", "rtl/marg_bist.sv",
     [("assign down = (element == 3'd3) | (element == 3'd4);", "assign down = element == 3'd4;")]),
    ("phase counter one short", "rtl/marg_job_ctrl.sv",
     [("      phase_cycles <= 32'd1;", "      phase_cycles <= 32'd0;")]),
    ("BIST request beats a header", "rtl/marg_job_ctrl.sv",
     [("& ~job_open & ~hdr_valid & ~hdr_error;", "& ~job_open;")]),
    # Both leave the BIST clock running in every cycle, which only the
    # clock-gate check can see.
    ("BIST clock gate test pin inverted", "rtl/marg_bist.sv",
     [(".test_enable(scan_en),", ".test_enable(~scan_en),")]),
    ("BIST clock gate enable stuck open", "rtl/marg_bist.sv",
     [(".enable(start | busy),", ".enable(1'b1 | busy),")]),
    ("drain count resets to 1", "rtl/marg_bist.sv",
     [("      issuing <= 1'b0;\n      drain <= 2'd0;", "      issuing <= 1'b0;\n      drain <= 2'd1;")]),
    ("longest pass taken from every cycle", "rtl/marg_job_ctrl.sv",
     [("if (pass_length_valid & (pass_length > job_pass_max)) begin", "if (1'b1) begin")]),
]


def sources():
    text = MAKEFILE.read_text()
    block = re.search(r"SOURCES := \\\n((?:\t.*\n)+)", text).group(1)
    files = []
    for line in block.splitlines():
        name = line.strip().rstrip("\\").strip()
        files.append(ROOT / name.replace("$(ROOT)/", ""))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "seq" / "mutants",
                        help="folder for the mutated copies and their runs")
    build = parser.parse_args().out.resolve()
    build.mkdir(parents=True, exist_ok=True)
    files = sources()
    killed = 0
    problems = 0
    for number, (name, target, edits) in enumerate(MUTANTS):
        folder = build / f"m{number}"
        folder.mkdir(exist_ok=True)
        original = ROOT / target
        text = original.read_text()
        for old, new in edits:
            if text.count(old) != 1:
                print(f"mutant {number} ({name}): edit does not apply: {old!r}")
                problems += 1
                break
            text = text.replace(old, new)
        else:
            mutated = folder / original.name
            mutated.write_text(text)
            build_files = [str(mutated) if f == original else str(f) for f in files]
            binary = folder / "tb.vvp"
            compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_marg_sequencer"] + build_files,
                                         capture_output=True, text=True)
            if compile_run.returncode != 0:
                print(f"mutant {number} ({name}): does not compile")
                print(compile_run.stderr)
                problems += 1
                continue
            try:
                run = subprocess.run(["vvp", "-n", str(binary), "+seed=1"], capture_output=True, text=True, timeout=300)
                output = run.stdout
            except subprocess.TimeoutExpired:
                print(f"mutant {number} ({name}): simulation timed out")
                problems += 1
                continue
            result = re.search(r"^sequencer: (\d+) passed, (\d+) failed$", output, re.M)
            if result is None:
                print(f"mutant {number} ({name}): no result line")
                problems += 1
            elif int(result.group(2)) > 0:
                first = next((line for line in output.splitlines() if "FAIL" in line), "")
                print(f"mutant {number} ({name}): killed, {result.group(2)} failures, first: {first.strip()}")
                killed += 1
            else:
                print(f"mutant {number} ({name}): survived")
    survived = len(MUTANTS) - killed - problems
    print(f"mutants: {killed} passed, {survived + problems} failed")
    return 0 if killed == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
