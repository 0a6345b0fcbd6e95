#!/usr/bin/env python3
"""Proves that a mutant of an RTL unit changes nothing at the unit's ports.

The check builds two copies of the unit, the RTL as written and the RTL
with one edit, and joins them in a Yosys miter whose inputs are shared.

For a mutant that leaves every register alike (a combinational change), the
registers of both copies are cut open (`expose -evert-dff`): the state
becomes an input that both copies share, and each register's next value an
output. Yosys's SAT solver then proves that from any shared state and
inputs the two copies give the same outputs and the same next state, which
by induction holds in every cycle: the verdict "equivalent". A failed proof
is a counterexample and the verdict "differs".

For a mutant that changes a register, SBY (smtbmc with Yices) answers two
questions:

1. prove: does an invariant that relates the two copies' registers hold in
   every cycle from any start state that the copies share? The invariant
   says that every output pair is equal, that every register pair is equal
   except those that the mutant's entry relaxes, and how those relate. A
   pass by k-induction is the verdict "equivalent".
2. bmc, only when the proof fails: does any output differ within the
   mutant's depth of cycles from a shared start? A failure is a real
   counterexample and the verdict "differs"; a pass leaves the mutant
   "undecided".

What the pivot unit's miter holds, and why it is sound for equality:

- The FMA, the reciprocal seed table and the clock-gate instance are cut out
  (`expose -evert`). Their inputs become outputs of each copy, compared like
  the unit's own ports, and their outputs become inputs shared by both
  copies. Equal inputs give a deterministic block equal outputs, so this
  only widens what the two copies may see.
- The registers behind the clock gate are written in both copies as
  registers on the unit's clock with the gate's enable, `enable | rst |
  test_enable`, as a condition. The gate's latch passes that enable while
  the clock is low, so at each rising edge the two forms load alike. This
  leaves the unit one clock domain for the proof.

In every miter undefined values are set to 0 in both copies (`setundef
-zero`).

The script exits 0 only for the verdict that --expect names. A missing tool,
an edit that does not apply exactly once, a register that cannot be paired,
or a solver run without a clear result is an error (exit 2).
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"

PIVOT_GATED = "always_ff @(posedge gclk) begin"
PIVOT_ENABLED = "always_ff @(posedge clk) if (gate_enable | rst | scan_en) begin"
PIVOT_STUBS = """\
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

# unit: the mutated file, its top module, the other files read with it,
# the instances cut out, and whether its clock-gated registers are rewritten
UNITS = {
    "pivot": {
        "file": "marg_pivot.sv",
        "top": "marg_pivot",
        "others": ["marg_pkg.sv"],
        "stubs": PIVOT_STUBS,
        "cut": ["u_fma", "u_seed", "u_icg"],
        "gated": True,
    },
    "fma": {
        "file": "marg_fma.sv",
        "top": "marg_fma",
        "others": ["marg_fma_booth.sv", "marg_fma_csa.sv", "marg_fma_adder.sv", "marg_fma_lzc.sv"],
        "stubs": "",
        "cut": [],
        "gated": False,
    },
}

# Region code of marg_pivot's JOB_DGRAD
JOB_DGRAD = "3'd1"

# name: unit, old text, new text, and for a mutant that changes a register:
# the invariant, the registers that it relaxes and the bmc depth
MUTANTS = {
    # Survivor 28 of sign-off's default mutant draw: bit 2 of beat_next
    # stuck at 1 where DROP jobs hand over to DGRAD. In the DGRAD region the
    # mutant's beat is the original's plus 4, and only beat[1:0] is read
    # there; leaving the region clears beat in both.
    "pivot-beat-bit2": {
        "unit": "pivot",
        "old": "beat_next = {3'b000, 2'((step + 4'd1) >> 2)};",
        "new": "beat_next = {3'b001, 2'((step + 4'd1) >> 2)};",
        "invariant": "({g_beat} == {t_beat}) || ({g_region} == " + JOB_DGRAD + " && {t_beat} == {g_beat} + 5'd4)",
        "relaxed": ["beat"],
        "depth": 4,
    },
    # The bad input of the one above: bit 0 of the same value stuck at 1,
    # which reads the wrong DGRAD word.
    "pivot-beat-bit0": {
        "unit": "pivot",
        "old": "beat_next = {3'b000, 2'((step + 4'd1) >> 2)};",
        "new": "beat_next = {3'b000, 2'((step + 4'd1) >> 2) | 2'b01};",
        "invariant": "({g_beat} == {t_beat}) || ({g_region} == " + JOB_DGRAD + " && {t_beat} == ({g_beat} | 5'd1))",
        "relaxed": ["beat"],
        "depth": 12,
    },
    # A survivor of sign-off's mutant draws: bit 0 of the alignment amount
    # inverted in its compare with 97. x > 97 is x >= 98, and 98 is even, so
    # x and x with bit 0 inverted always compare alike.
    "fma-shift-bit0": {
        "unit": "fma",
        "old": "(shift_raw > 11'sd97)",
        "new": "((shift_raw ^ 11'sd1) > 11'sd97)",
    },
    # The bad input of the one above: bit 1 inverted, which moves 96 and 97
    # above the bound.
    "fma-shift-bit1": {
        "unit": "fma",
        "old": "(shift_raw > 11'sd97)",
        "new": "((shift_raw ^ 11'sd2) > 11'sd97)",
    },
}


class CheckError(Exception):
    pass


def copies(out, unit, mutant):
    text = (RTL / unit["file"]).read_text()
    gated = 0
    if unit["gated"]:
        gated = text.count(PIVOT_GATED)
        if gated == 0 or "posedge gclk" in text.replace(PIVOT_GATED, ""):
            raise CheckError("the clock-gated registers are not all in the expected form")
        for connection in (".enable(gate_enable)", ".rst(rst)", ".test_enable(scan_en)"):
            if text.count(connection) != 1:
                raise CheckError(f"the clock gate's connection {connection} is not there once")
        text = text.replace(PIVOT_GATED, PIVOT_ENABLED)
    if text.count(mutant["old"]) != 1:
        raise CheckError(f"edit does not apply exactly once: {mutant['old']!r}")
    gate = text.replace(mutant["old"], mutant["new"])
    if len(re.findall(rf"^module {unit['top']}\b", gate, re.M)) != 1:
        raise CheckError(f"no single {unit['top']} header")
    gate = re.sub(rf"^module {unit['top']}\b", f"module {unit['top']}_mutant", gate, flags=re.M)
    (out / "gold.sv").write_text(text)
    (out / "mutant.sv").write_text(gate)
    (out / "stubs.sv").write_text(unit["stubs"])
    return gated


def yosys(out, name, script):
    (out / f"{name}.ys").write_text(script)
    run = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=out, capture_output=True, text=True)
    return run.returncode, (out / f"{name}.log").read_text() if (out / f"{name}.log").exists() else ""


def read_script(unit):
    top = unit["top"]
    others = " ".join(str(RTL / f) for f in unit["others"])
    cut = " ".join(f"{m}/c:{c}" for m in (top, f"{top}_mutant") for c in unit["cut"])
    lines = [
        f"read_slang {others} stubs.sv gold.sv mutant.sv --top {top} --top {top}_mutant",
        "setattr -mod -unset top",
        "proc",
        "flatten",
    ]
    if cut:
        lines.append(f"expose -evert {cut}")
    lines += ["chformal -remove", "memory -nomap -nordff", "memory_map", "setundef -zero", "opt_clean"]
    return "\n".join(lines) + "\n"


def combinational(out, unit):
    """Registers cut open: same outputs and next state from any shared state."""
    top = unit["top"]
    script = read_script(unit) + f"""\
expose -evert-dff {top} {top}_mutant
miter -equiv -flatten -make_outputs {top} {top}_mutant miter
hierarchy -top miter
setundef -zero
opt -full
select -assert-none miter/t:$*ff* miter/t:$*latch* miter/t:$mem*
sat -verify -prove trigger 0 -show-inputs miter
"""
    code, log = yosys(out, "sat", script)
    if "SAT proof finished - no model found: SUCCESS!" in log and code == 0:
        return "equivalent", "SAT proof: no shared state and inputs give different outputs or next state"
    if "SAT proof finished - model found: FAIL!" in log:
        return "differs", "SAT proof found shared state and inputs that tell the copies apart (sat.log)"
    raise CheckError(f"the SAT proof gave no clear result (see {out / 'sat.log'})")


def build_miter(out, unit):
    top = unit["top"]
    script = read_script(unit) + f"""\
miter -equiv -flatten -make_outputs {top} {top}_mutant miter
hierarchy -top miter
expose -dff miter
setundef -zero
write_json miter.json
write_rtlil miter.il
"""
    code, log = yosys(out, "miter", script)
    if code != 0:
        raise CheckError(f"yosys failed to build the miter (see {out / 'miter.log'})")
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
    lines = ["// Generated by tests/equiv/equiv.py", "module top ("]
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
        raise CheckError(f"sby {task} gave no clear result (see {out / (task + '.log')})")
    failed = [(where, f"step {step}" if step else "induction step")
              for where, step in re.findall(r"failed assertion \S+ at (\S+)(?: step (\d+))?", log)]
    return done[-1], failed


def sequential(out, unit, mutant, label):
    ports = build_miter(out, unit)
    (out / "outputs.sv").write_text(wrapper(ports, mutant["relaxed"], mutant["invariant"], False))
    (out / "invariant.sv").write_text(wrapper(ports, mutant["relaxed"], mutant["invariant"], True))
    pairs = sum(1 for n in ports if n.startswith("gold."))
    print(f"{label}: {pairs} register pairs")
    status, failed = sby(out, "invariant", "prove", 2)
    if status == "PASS":
        return "equivalent", "the invariant holds by k-induction from any shared start, so no output ever differs"
    where = ", ".join(f"{w}, {s}" for w, s in failed) or "no place given"
    print(f"{label}: the invariant is not proved ({status}: {where})")
    status, failed = sby(out, "outputs", "bmc", mutant["depth"])
    if status == "FAIL":
        where = ", ".join(f"{w}, {s}" for w, s in failed) or "no place given"
        return "differs", f"counterexample at the ports ({where}), trace in {out / 'outputs'}"
    return "undecided", f"no output differs within {mutant['depth']} cycles of any shared start"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--expect", choices=["equivalent", "differs"], default="equivalent")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "equiv")
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]
    unit = UNITS[mutant["unit"]]
    label = f"equiv: mutant {args.mutant}"
    tools = ("yosys",) if "invariant" not in mutant else ("yosys", "sby", "yices-smt2")
    for tool in tools:
        if shutil.which(tool) is None:
            print(f"{label}: ERROR: {tool} not found")
            return 2
    out = (args.out / args.mutant).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    try:
        gated = copies(out, unit, mutant)
        if gated:
            print(f"{label}: {gated} clock-gated blocks as enabled registers")
        if "invariant" in mutant:
            verdict, why = sequential(out, unit, mutant, label)
        else:
            verdict, why = combinational(out, unit)
    except CheckError as error:
        print(f"{label}: ERROR: {error}")
        return 2
    print(f"{label}: {verdict}: {why}")
    print(f"{label}: verdict {verdict}, expected {args.expect}")
    return 0 if verdict == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
