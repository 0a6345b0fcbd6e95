#!/usr/bin/env python3
"""Scan shift simulation through every chain of a scan-stitched marg netlist."""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import liberty_models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 17
EXTRA_CYCLES = 128


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def read_order(path):
    """Chains as listed by the stitching step: chain number to its flops, scan input first."""
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$", line)
            if match:
                current = int(match.group(1))
                if int(match.group(3)) != current or int(match.group(4)) != current or current in chains:
                    fail(f"{path}: unexpected chain header '{line.strip()}'")
                chains[current] = []
            elif line.startswith(" ") and current is not None:
                chains[current].append(line.strip().replace("\\", ""))
            else:
                fail(f"{path}: unreadable line '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)) or not all(chains.values()):
        fail(f"{path}: expected {CHAINS} non-empty chains, found {sorted(chains)}")
    return chains


def shift_inversion(cell, pin):
    """1 if the scan flop's output pin gives the inverse of SI in shift, 0 if SI itself."""
    state, inverse = cell["ff"]["names"]
    seen = []
    for scan_in in (0, 1):
        values = {name: 0 for name, group in cell["pins"].items() if group.get("direction") == "input"}
        values.update(SE=1, SI=scan_in)
        stored = liberty_models.evaluate(cell["ff"]["next_state"], values)
        seen.append(liberty_models.evaluate(cell["pins"][pin]["function"], {state: stored, inverse: 1 - stored}))
    if seen == [0, 1]:
        return 0
    if seen == [1, 0]:
        return 1
    raise ValueError(f"{cell['name']}/{pin} does not follow SI in shift")


def enable_tree(design, cells):
    """The scan_en port's net and every net that buffers repeat it on."""
    tree = {design.resolve("scan_en")}
    grown = True
    while grown:
        grown = False
        for master, pins in design.instances.values():
            cell = cells.get(master)
            if not cell or cell["ff"]:
                continue
            inputs = [pin for pin, group in cell["pins"].items() if group.get("direction") == "input"]
            outputs = [pin for pin, group in cell["pins"].items() if group.get("direction") == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or inputs[0] not in pins or outputs[0] not in pins:
                continue
            if not re.fullmatch(r"\(?\s*A\s*\)?", cell["pins"][outputs[0]].get("function", "")):
                continue
            source, target = design.resolve(pins[inputs[0]]), design.resolve(pins[outputs[0]])
            if source in tree and isinstance(target, str) and target not in tree:
                tree.add(target)
                grown = True
    return tree


def trace(design, cells, chain):
    """Walk back from scan_out[chain] to scan_in[chain]: the flops in shift order and the inversions."""
    def outputs_of(master):
        cell = cells.get(master)
        return {pin for pin, group in cell["pins"].items() if group.get("direction") == "output"} if cell else set()

    drivers = design.drivers(outputs_of)
    scan_en = enable_tree(design, cells)
    net = design.resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    while True:
        net = design.resolve(net)
        if net == f"scan_in[{chain}]":
            break
        if net not in drivers:
            raise ValueError(f"net {net} has no driver that the trace can follow")
        name, pin = drivers[net]
        master, pins = design.instances[name]
        cell = cells[master]
        function = cell["pins"][pin].get("function", "")
        inputs = {other: connected for other, connected in pins.items()
                  if cell["pins"].get(other, {}).get("direction") == "input"}
        if cell["ff"] and "SI" in inputs:
            flops.append(name)
            inversions += shift_inversion(cell, pin)
            net = inputs["SI"]
        elif len(inputs) == 1 and re.fullmatch(r"\(?\s*A\s*\)?", function):
            net = inputs["A"]
        elif len(inputs) == 1 and re.fullmatch(r"\(?\s*!\s*A\s*\)?", function):
            inversions += 1
            net = inputs["A"]
        elif set(inputs) == {"A", "B"} and re.fullmatch(r"\(?\s*A\s*\*\s*B\s*\)?", function) \
                and scan_en & {design.resolve(inputs["A"]), design.resolve(inputs["B"])}:
            net = inputs["A"] if design.resolve(inputs["B"]) in scan_en else inputs["B"]
        else:
            raise ValueError(f"{name} ({master}) drives the chain and is neither a scan flop, a buffer, "
                             f"an inverter nor a gate with scan_en")
        if len(flops) > 100000:
            raise ValueError("the trace loops")
        if not isinstance(net, str):
            raise ValueError(f"{name} has a constant or bus on its chain input")
    flops.reverse()
    return flops, inversions % 2


def testbench(design, cycles):
    lines = ["`timescale 1ns/1ps",
             "module scan_flush_tb;",
             "  reg clock = 1'b0;",
             f"  reg [{CHAINS - 1}:0] scan_in = 0;",
             f"  wire [{CHAINS - 1}:0] scan_out;",
             f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;",
             "",
             "  always #5 clock = ~clock;",
             ""]
    held = {"core_clk": "clock", "apb_clk": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
            "core_rst_n": "1'b1", "apb_rst_n": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port, (direction, width) in design.ports.items():
        if port in held:
            connections.append(f".{port}({held[port]})")
        elif direction == "input":
            connections.append(f".{port}({(width[0] - width[1] + 1) if width else 1}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {design.top} dut (" + ",\n    ".join(connections) + ");")
    lines += ["",
              "  initial begin",
              "    $readmemh(\"pattern.hex\", pattern);",
              "    scan_in = pattern[0];",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(posedge clock);",
              "      #2.5;",
              "      $display(\"OUT %0d %b\", cycle, scan_out);",
              f"      if (cycle + 1 < {cycles})",
              "        scan_in = pattern[cycle + 1];",
              "    end",
              "    $display(\"DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched gate netlist, or a database to write it from")
    parser.add_argument("--chains", help="chain order written by the stitching step")
    parser.add_argument("--write-order", help="only trace the chains and write their order in the stitching format")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--macro-models", nargs="*", default=[str(ROOT / "tb/models/fakeram_256x128.v"),
                                                              str(ROOT / "tb/models/fakeregfile_64x64.v")])
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if bool(args.chains) == bool(args.write_order):
        fail("give either --chains or --write-order")
    for path in [args.netlist] + ([args.chains] if args.chains else []) + args.macro_models:
        if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")

    # netlist and cell models
    if args.netlist.endswith(".odb"):
        written = out / "netlist.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {{{args.netlist}}}\nwrite_verilog {{{written}}}\n")
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
        if result.returncode != 0 or not written.is_file():
            fail(f"openroad could not write a netlist from {args.netlist}: {result.stderr.strip()[-300:]}")
        args.netlist = str(written)
    try:
        design = netlist_reader.read(args.netlist)
    except (netlist_reader.NetlistError, ValueError, IndexError) as error:
        fail(f"{args.netlist}: {error}")
    try:
        cells = liberty_models.netlist_models(design, args.macro_models, flow_home, out / "cells.v")
    except (liberty_models.LibertyError, OSError) as error:
        fail(str(error))

    # chains: the stitching order against the netlist's connections
    if args.write_order:
        lines = []
        for chain in range(CHAINS):
            try:
                flops, _ = trace(design, cells, chain)
            except (ValueError, KeyError) as error:
                fail(f"chain {chain}: {error}")
            lines.append(f"chain {chain} traced scan_in[{chain}] scan_out[{chain}]")
            lines += [f"  {flop}" for flop in flops]
        pathlib.Path(args.write_order).write_text("\n".join(lines) + "\n")
        print(f"scan_flush: traced order of {CHAINS} chains written to {args.write_order}")
        return
    expected = read_order(args.chains)
    traced = {}
    broken = []
    for chain in range(CHAINS):
        try:
            flops, parity = trace(design, cells, chain)
        except (ValueError, KeyError) as error:
            broken.append(f"chain {chain}: {error}")
            continue
        traced[chain] = (flops, parity)
        if flops != expected[chain]:
            first = next((index for index, (a, b) in enumerate(zip(flops, expected[chain])) if a != b),
                         min(len(flops), len(expected[chain])))
            broken.append(f"chain {chain}: netlist has {len(flops)} flops, stitching order {len(expected[chain])}, "
                          f"first difference at position {first}")
    for message in broken:
        print(f"scan_flush: {message}")

    # pattern: pseudo-random bits, one stream for each chain
    longest = max(len(flops) for flops in expected.values())
    cycles = longest + EXTRA_CYCLES
    generators = [random.Random(1000 + chain) for chain in range(CHAINS)]
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    with open(out / "pattern.hex", "w") as stream:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            stream.write(f"{word:05x}\n")
    (out / "scan_flush_tb.v").write_text(testbench(design, cycles))

    # simulation
    command = ["iverilog", "-g2005", "-o", str(out / "scan_flush.vvp"), "-s", "scan_flush_tb",
               str(out / "scan_flush_tb.v"), str(out / "cells.v"), *args.macro_models, args.netlist]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog stopped, see {out / 'iverilog.log'}")
    try:
        run = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=out, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    (out / "vvp.log").write_text(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xz]{%d})" % CHAINS, line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if run.returncode != 0 or "DONE" not in run.stdout or len(samples) != cycles:
        fail(f"the simulation did not finish ({len(samples)} of {cycles} cycles), see {out / 'vvp.log'}")

    # compare: after edge t the chain's last flop holds the bit shifted in at t - length + 1
    rows = []
    failed = bool(broken)
    for chain in range(CHAINS):
        length = len(expected[chain])
        parity = traced[chain][1] if chain in traced else length % 2
        wrong = []
        for cycle in range(length - 1, cycles):
            seen = samples[cycle][chain]
            wanted = str(streams[chain][cycle - length + 1] ^ parity)
            if seen != wanted:
                wrong.append((cycle, seen, wanted))
        checked = cycles - length + 1
        status = "pass" if not wrong else "FAIL"
        failed |= bool(wrong)
        rows.append(f"{chain:5d} {length:7d} {'inverting' if parity else 'true':>10} {checked:8d} {len(wrong):7d}  {status}")
        if wrong:
            cycle, seen, wanted = wrong[0]
            rows.append(f"      first mismatch after edge {cycle}: scan_out {seen}, expected {wanted}")
    print("chain  length     output  checked  wrong")
    print("\n".join(rows))
    flops = sum(len(order) for order in expected.values())
    print(f"scan_flush: {flops} flops in {CHAINS} chains, {cycles} shift cycles at 10 ns, netlist {args.netlist}")
    if failed:
        fail("at least one chain does not shift as stitched")
    print("scan_flush: PASS")


if __name__ == "__main__":
    main()
