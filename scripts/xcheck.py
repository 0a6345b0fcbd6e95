#!/usr/bin/env python3
"""Four-state Icarus run of marg from an all-unknown start: control outputs after reset."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty_models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = pathlib.Path(__file__).resolve().parent / "xcheck_tb.v"


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    pathlib.Path(log).write_text(result.stdout + result.stderr)
    return result


def rtl_sources(root, out, flow_home):
    """The RTL as Verilog-2005 for Icarus, with the kit's clock gate model."""
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"]]
    models = [root / name for name in design["bench"]["files"] if name.startswith("tb/models/")]
    for path in files + models:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    kit_models = sorted((pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(kit_models) != 1:
        fail(f"expected one SEQ RVT TT Verilog model in the kit, found {len(kit_models)}")
    gates = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\b", "\n".join(path.read_text() for path in files))))
    if not gates:
        fail("the RTL instantiates no kit clock gate, so the clock-gate wrapper was not recognised")

    # Icarus 13 rejects a struct with members driven both continuously and
    # procedurally, which the FMA uses. Yosys elaborates the RTL into plain
    # Verilog first, without optimisation, so registers and memories keep
    # their unknown start.
    stubs = out / "kit_gates.v"
    stubs.write_text("".join(f"(* blackbox *)\nmodule {gate} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n"
                             for gate in gates))
    elaborated = out / "marg_rtl.v"
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        "read_slang " + " ".join(str(path) for path in files + models) + f" {stubs} --top {design['top']}",
        f"hierarchy -top {design['top']}",
        "proc",
        "memory_collect",
        "bwmuxmap",
        "opt_clean",
        "check -assert",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    result = run(["yosys", "-q", "-s", str(script)], out / "yosys.log")
    if result.returncode != 0 or not elaborated.is_file():
        fail(f"Yosys could not elaborate the RTL, see {out / 'yosys.log'}")
    return [elaborated, kit_models[0]]


def netlist_sources(netlist, out, flow_home):
    if netlist.suffix == ".odb":
        written = out / "netlist.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {{{netlist}}}\nwrite_verilog {{{written}}}\n")
        result = run(["openroad", "-no_init", "-exit", str(script)], out / "openroad.log")
        if result.returncode != 0 or not written.is_file():
            fail(f"openroad could not write a netlist from {netlist}, see {out / 'openroad.log'}")
        netlist = written
    macro_models = [ROOT / "tb/models/fakeram_256x128.v", ROOT / "tb/models/fakeregfile_64x64.v"]
    try:
        design = netlist_reader.read(netlist, "marg")
        liberty_models.netlist_models(design, macro_models, flow_home, out / "cells.v")
    except (netlist_reader.NetlistError, liberty_models.LibertyError, ValueError, IndexError) as error:
        fail(f"{netlist}: {error}")
    return [out / "cells.v", *macro_models, netlist]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--root", default=str(ROOT), help="tree whose design.json and RTL are simulated")
    parser.add_argument("--netlist", help="simulate this gate netlist (or database) instead of the RTL")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's models cannot be found")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
        if not netlist.is_file() or netlist.stat().st_size == 0:
            fail(f"{netlist} is missing or empty")
        sources = netlist_sources(netlist, out, flow_home)
        subject = args.netlist
    else:
        sources = rtl_sources(pathlib.Path(args.root).resolve(), out, flow_home)
        subject = f"RTL under {args.root}"

    # simulation
    image = out / "xcheck.vvp"
    result = run(["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", str(BENCH), *map(str, sources)],
                 out / "iverilog.log")
    if result.returncode != 0:
        fail(f"iverilog stopped, see {out / 'iverilog.log'}")
    try:
        result = run(["vvp", "-n", str(image)], out / "vvp.log", cwd=out, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    summary = [re.fullmatch(r"XCHECK samples (\d+) unknown (\d+)", line) for line in lines]
    summary = [match for match in summary if match]
    if result.returncode != 0 or len(summary) != 1 or any("watchdog" in line for line in lines):
        fail(f"the simulation did not finish, see {out / 'vvp.log'}")
    samples, unknown = int(summary[0].group(1)), int(summary[0].group(2))
    if samples < 1000:
        fail(f"only {samples} samples were taken")
    print(f"xcheck: {unknown} of {samples} core_clk samples with an unknown control output, {subject}")
    if unknown:
        fail("a control output is unknown after reset")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
