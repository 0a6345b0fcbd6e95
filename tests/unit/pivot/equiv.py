#!/usr/bin/env python3
"""Proves that a mutant of the pivot unit changes nothing at its ports.

The check builds two copies of marg_pivot.sv, the RTL as written and the RTL
with one edit, joins them in a miter whose inputs are shared, and asks SBY
(smtbmc with Yices) two questions:

1. prove: does an invariant that relates the two copies' registers hold in
   every cycle from any start state that the copies share? The invariant
   says that every output pair is equal, that every register pair is equal
   except those that the mutant's entry relaxes, and how those relate. A
   pass by k-induction is the verdict "equivalent".
2. bmc, only when the proof fails: does any output differ within the
   mutant's depth of cycles from a shared start? A failure is a real
   counterexample and the verdict "differs"; a pass leaves the mutant
   "undecided".

What the miter holds, and why it is sound for equality:

- The FMA, the reciprocal seed table and the clock-gate instance are cut out
  (Yosys `expose -evert`). Their inputs become outputs of each copy, compared
  like the unit's own ports, and their outputs become inputs shared by both
  copies. Equal inputs give a deterministic block equal outputs, so this
  only widens what the two copies may see.
- The registers behind the clock gate are written in the copies as registers
  on the unit's clock with the gate's enable, `enable | rst | test_enable`,
  as a condition. The gate's latch passes that enable while the clock is
  low, so at each rising edge the two forms load alike. Both copies get the
  same edit, which leaves the RTL one clock domain for the proof.
- Undefined values are set to 0 in both copies (`setundef -zero`).

The script exits 0 only for the verdict that --expect names. A missing tool,
an edit that does not apply exactly once, or an SBY run without a PASS or
FAIL line is an error (exit 2).
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
RTL = ROOT / "rtl"
PIVOT = RTL / "marg_pivot.sv"

# Region codes of marg_pivot's job_region_t
JOB_DGRAD = "3'd1"

# name: (old text, new text, invariant on the relaxed registers,
#        registers that the invariant relaxes, bmc depth)
MUTANTS = {
    # Survivor 28 of sign-off's default mutant draw: bit 2 of beat_next
    # stuck at 1 where DROP jobs hand over to DGRAD. In the DGRAD region the
    # mutant's beat is the original's plus 4, and only beat[1:0] is read
    # there; leaving the region clears beat in both.
    "beat-bit2": (
        "beat_next = {3'b000, 2'((step + 4'd1) >> 2)};",
        "beat_next = {3'b001, 2'((step + 4'd1) >> 2)};",
        "({g_beat} == {t_beat}) || ({g_region} == " + JOB_DGRAD + " && {t_beat} == {g_beat} + 5'd4)",
        ["beat"],
        4,
    ),
    # The check's own bad input: bit 0 of the same value stuck at 1, which
    # reads the wrong DGRAD word.
    "beat-bit0": (
        "beat_next = {3'b000, 2'((step + 4'd1) >> 2)};",
        "beat_next = {3'b000, 2'((step + 4'd1) >> 2) | 2'b01};",
        "({g_beat} == {t_beat}) || ({g_region} == " + JOB_DGRAD + " && {t_beat} == ({g_beat} | 5'd1))",
        ["beat"],
        12,
    ),
}

GATED = "always_ff @(posedge gclk) begin"
ENABLED = "always_ff @(posedge clk) if (gate_enable | rst | scan_en) begin"

STUBS = """\
// Port-only boxes: the miter cuts these instances out
(* blackbox *)
module marg_fma #(parameter int STAGES = 6) (
  input logic clk, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
  output logic [31:0] result);
endmodule
(* blackbox *)
module marg_recip_seed (input logic [31:0] d, output logic [31:0] x0);
endmodule
(* blackbox *)
module marg_icg (input logic clk, input logic enable, input logic rst, input logic test_enable,
  output logic gclk);
endmodule
"""


class CheckError(Exception):
    pass


def copies(out, old, new):
    text = PIVOT.read_text()
    gated = text.count(GATED)
    if gated == 0 or "posedge gclk" in text.replace(GATED, ""):
        raise CheckError("the clock-gated registers are not all in the expected form")
    for connection in (".enable(gate_enable)", ".rst(rst)", ".test_enable(scan_en)"):
        if text.count(connection) != 1:
            raise CheckError(f"the clock gate's connection {connection} is not there once")
    gold = text.replace(GATED, ENABLED)
    if gold.count(old) != 1:
        raise CheckError(f"edit does not apply exactly once: {old!r}")
    gate = gold.replace(old, new)
    header = "module marg_pivot ("
    if gate.count(header) != 1:
        raise CheckError("no single marg_pivot header")
    gate = gate.replace(header, "module marg_pivot_mutant (")
    (out / "pivot_gold.sv").write_text(gold)
    (out / "pivot_mutant.sv").write_text(gate)
    (out / "stubs.sv").write_text(STUBS)
    return gated


def build_miter(out):
    cut = " ".join(f"{m}/c:{c}" for m in ("marg_pivot", "marg_pivot_mutant") for c in ("u_fma", "u_seed", "u_icg"))
    script = f"""\
read_slang {RTL / 'marg_pkg.sv'} stubs.sv pivot_gold.sv pivot_mutant.sv --top marg_pivot --top marg_pivot_mutant
setattr -mod -unset top
proc
flatten
expose -evert {cut}
chformal -remove
memory -nomap -nordff
memory_map
setundef -zero
opt_clean
miter -equiv -flatten -make_outputs marg_pivot marg_pivot_mutant miter
hierarchy -top miter
expose -dff miter
setundef -zero
write_json miter.json
write_rtlil miter.il
"""
    (out / "miter.ys").write_text(script)
    run = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=out, capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError("yosys failed to build the miter (miter.log): " + (run.stdout + run.stderr)[-500:])
    module = json.loads((out / "miter.json").read_text())["modules"]["miter"]
    ports = module["ports"]
    exposed = set()
    for name, port in ports.items():
        if name.startswith(("gold.", "gate.")):
            exposed.update(port["bits"])
    for cell_name, cell in module["cells"].items():
        if re.search(r"dff|\$ff|latch|\$mem", cell["type"]):
            missing = [b for b in cell["connections"].get("Q", []) if b not in exposed]
            if missing or "$mem" in cell["type"]:
                raise CheckError(f"register {cell_name} ({cell['type']}) is not paired by name")
    return ports


def esc(name):
    return "\\" + name + " "


def wrapper(ports, relaxed, invariant, with_invariant):
    inputs = [n for n, p in ports.items() if p["direction"] == "input"]
    outputs = [n for n, p in ports.items() if p["direction"] == "output"]
    pairs = sorted(n[5:] for n in outputs if n.startswith("gold."))
    if sorted(n[5:] for n in outputs if n.startswith("gate.")) != pairs:
        raise CheckError("the two copies' registers do not pair up")
    for name in relaxed:
        if name not in pairs:
            raise CheckError(f"no register {name} in the miter")
    width = lambda n: len(ports[n]["bits"])
    lines = ["// Generated by tests/unit/pivot/equiv.py", "module top ("]
    lines += [f"  input logic [{width(n) - 1}:0] {esc(n)}," for n in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");"]
    lines += [f"  logic [{width(n) - 1}:0] {esc('o_' + n)};" for n in outputs]
    connections = [f"    .{esc(n)}({esc(n)})" for n in inputs] + [f"    .{esc(n)}({esc('o_' + n)})" for n in outputs]
    lines += ["  miter u_miter (", ",\n".join(connections), "  );"]
    gold = lambda x: esc("o_gold." + x)
    gate = lambda x: esc("o_gate." + x)
    lines += ["  always @* begin", "    if ($initstate) begin"]
    lines += [f"      assume ({gold(x)} == {gate(x)});" for x in pairs]
    lines += ["    end", f"    assert ({esc('o_trigger')} == 1'b0);"]
    if with_invariant:
        lines += [f"    assert ({gold(x)} == {gate(x)});" for x in pairs if x not in relaxed]
        names = {}
        for x in pairs:
            names[f"g_{x}"] = gold(x)
            names[f"t_{x}"] = gate(x)
        lines += [f"    assert ({invariant.format(**names)});"]
    lines += ["  end", "endmodule"]
    return "\n".join(lines) + "\n"


def sby(out, task, mode, depth):
    config = f"""\
[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -sv -formal {task}.sv
prep -top top

[files]
miter.il
{task}.sv
"""
    (out / f"{task}.sby").write_text(config)
    run = subprocess.run(["sby", "-f", f"{task}.sby"], cwd=out, capture_output=True, text=True)
    log = run.stdout + run.stderr
    (out / f"{task}.log").write_text(log)
    done = re.findall(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)", log)
    # prove mode ends UNKNOWN when the base case passes and the induction
    # step fails
    allowed = ("PASS", "FAIL", "UNKNOWN") if mode == "prove" else ("PASS", "FAIL")
    if not done or done[-1] not in allowed:
        raise CheckError(f"sby {task} gave no PASS or FAIL (see {out / (task + '.log')})")
    failed = [(where, f"step {step}" if step else "induction step")
              for where, step in re.findall(r"failed assertion \S+ at (\S+)(?: step (\d+))?", log)]
    return done[-1], failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutant", choices=sorted(MUTANTS), default="beat-bit2")
    parser.add_argument("--expect", choices=["equivalent", "differs"], default="equivalent")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "pivot" / "equiv")
    args = parser.parse_args()
    for tool in ("yosys", "sby", "yices-smt2"):
        if shutil.which(tool) is None:
            print(f"equiv: ERROR: {tool} not found")
            return 2
    old, new, invariant, relaxed, depth = MUTANTS[args.mutant]
    out = (args.out / args.mutant).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    label = f"equiv: mutant {args.mutant}"
    try:
        gated = copies(out, old, new)
        ports = build_miter(out)
        (out / "outputs.sv").write_text(wrapper(ports, relaxed, invariant, False))
        (out / "invariant.sv").write_text(wrapper(ports, relaxed, invariant, True))
        pairs = sum(1 for n in ports if n.startswith("gold."))
        print(f"{label}: {gated} clock-gated blocks as enabled registers, {pairs} register pairs")
        status, failed = sby(out, "invariant", "prove", 2)
        if status == "PASS":
            verdict = "equivalent"
            print(f"{label}: equivalent: the invariant holds by k-induction from any shared start, so no output ever differs")
        else:
            where = ", ".join(f"{w}, {s}" for w, s in failed) or "no place given"
            print(f"{label}: the invariant is not proved ({status}: {where})")
            status, failed = sby(out, "outputs", "bmc", depth)
            if status == "FAIL":
                verdict = "differs"
                where = ", ".join(f"{w}, {s}" for w, s in failed) or "no place given"
                print(f"{label}: differs at the ports: counterexample ({where}), trace in {out / 'outputs'}")
            else:
                verdict = "undecided"
                print(f"{label}: undecided: no output differs within {depth} cycles of any shared start")
    except CheckError as error:
        print(f"{label}: ERROR: {error}")
        return 2
    print(f"{label}: verdict {verdict}, expected {args.expect}")
    return 0 if verdict == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
