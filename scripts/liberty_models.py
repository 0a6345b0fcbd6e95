#!/usr/bin/env python3
"""Zero-delay Verilog models of kit cells, written from their Liberty groups."""
import argparse
import gzip
import pathlib
import re
import sys

PLATFORM_LIBS = "platforms/asap7/lib/NLDM"
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["LVT", "RVT", "SLVT"]
KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}


class LibertyError(Exception):
    pass


def kit_libraries(flow_home, corner="TT"):
    folder = pathlib.Path(flow_home) / PLATFORM_LIBS
    found = []
    for flavor in FLAVORS:
        for family in FAMILIES:
            stem = f"asap7sc7p5t_{family}_{flavor}_{corner}_nldm_{LIBRARY_DATES[family]}.lib"
            candidates = [folder / stem, folder / (stem + ".gz")]
            present = [path for path in candidates if path.is_file()]
            if not present:
                raise LibertyError(f"no Liberty file {stem} under {folder}")
            found.append(present[0])
    return found


def read_text(path):
    path = pathlib.Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def parse_cells(text, wanted):
    """Pins, directions, functions and sequential groups of the wanted cells."""
    cells = {}
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    depth = 0
    cell = None
    cell_depth = None
    group = None
    group_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        if cell is None:
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if match and match.group(1) in wanted:
                cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None, "icg": None, "order": []}
                cell_depth = depth
        else:
            if depth == cell_depth + 1 and opened:
                match = re.match(r"(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{", stripped)
                if match:
                    kind, names = match.group(1), [name.strip().strip('"') for name in match.group(2).split(",")]
                    group = {"kind": kind, "names": names}
                    group_depth = depth
                    if kind == "pin":
                        cell["pins"][names[0]] = group
                        cell["order"].append(names[0])
                    elif kind in ("ff", "latch"):
                        cell[kind] = group
                    elif kind in ("bus", "bundle"):
                        raise LibertyError(f"{cell['name']}: {kind} groups are not modelled")
            elif depth == cell_depth + 1:
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", stripped)
                if match:
                    cell["icg"] = match.group(1)
            elif group is not None and depth == group_depth + 1:
                match = re.match(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]+)\s*;", stripped)
                if match:
                    group[match.group(1)] = match.group(2).strip().strip('"')
        depth += opened - closed
        if group is not None and depth <= group_depth:
            group = None
        if cell is not None and depth <= cell_depth:
            cells[cell["name"]] = cell
            cell = None
    return cells


def expression(function, known):
    """A Liberty boolean function as a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    for name in re.findall(r"[A-Za-z_]\w*", text):
        if name not in known:
            raise LibertyError(f"function '{function}' names {name}, which is no pin or state")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(~]", text):
        raise LibertyError(f"function '{function}' uses an implied AND, which is not modelled")
    return re.sub(r"^\s*([01])\s*$", r"1'b\1", text)


def evaluate(function, values):
    """Value of a Liberty function for the given pin and state values (0 or 1)."""
    text = function.replace("*", " and ").replace("+", " or ").replace("!", " not ")
    if re.search(r"[\^']", text):
        raise LibertyError(f"function '{function}' is not evaluated here")
    names = {name: bool(value) for name, value in values.items()}
    return int(eval(text, {"__builtins__": {}}, names))


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    ports = [pin for pin in cell["order"] if pins[pin].get("direction") in ("input", "output", "inout")]
    inputs = [pin for pin in ports if pins[pin]["direction"] == "input"]
    outputs = [pin for pin in ports if pins[pin]["direction"] != "input"]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    known = set(inputs)

    # sequential state
    if cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            raise LibertyError(f"{name}: clock gate style {cell['icg']} is not modelled")
        clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        gated = next(pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true")
        lines.append("  reg enabled;")
        lines.append(f"  always @* if (!{clock}) enabled = {' | '.join(enables)};")
        lines.append(f"  assign {gated} = {clock} & enabled;")
        lines.append("endmodule")
        return "\n".join(lines)
    if cell["ff"]:
        state, inverse = cell["ff"]["names"]
        clocked_on = cell["ff"].get("clocked_on", "")
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clocked_on)
        if not match or match.group(2) not in inputs:
            raise LibertyError(f"{name}: clocked_on '{clocked_on}' is not modelled")
        edge = "negedge" if match.group(1) else "posedge"
        next_state = expression(cell["ff"]["next_state"], known)
        if "clear" in cell["ff"] or "preset" in cell["ff"]:
            raise LibertyError(f"{name}: asynchronous clear or preset is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {match.group(2)}) {state} <= {next_state};")
        known |= {state, inverse}
    elif cell["latch"]:
        state, inverse = cell["latch"]["names"]
        enable = expression(cell["latch"]["enable"], known)
        data = expression(cell["latch"]["data_in"], known)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} = {data};")
        known |= {state, inverse}

    # outputs
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cell_names, libraries, path):
    wanted = set(cell_names)
    cells = {}
    for library in libraries:
        cells.update(parse_cells(read_text(library), wanted - set(cells)))
        if len(cells) == len(wanted):
            break
    missing = sorted(wanted - set(cells))
    if missing:
        raise LibertyError(f"{len(missing)} cells are in no Liberty file: {', '.join(missing[:5])}")
    text = [f"// Generated by scripts/liberty_models.py from {len(libraries)} Liberty files; do not edit."]
    text += [model(cells[name]) for name in sorted(cells)]
    pathlib.Path(path).write_text("\n\n".join(text) + "\n")
    return cells


def netlist_models(design, macro_files, flow_home, path):
    """Models for every master of a parsed netlist: Liberty cells, macro models, and empty physical cells."""
    masters = {master for master, _ in design.instances.values()}
    macro_names = set()
    for macro_file in macro_files:
        macro_names |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(macro_file).read_text(), re.M))
    connected = {master for master, pins in design.instances.values() if pins}
    bare = masters - macro_names - connected
    kit = {master for master in masters - bare if KIT_CELL.match(master)}
    unknown = masters - kit - macro_names - bare
    if unknown:
        raise LibertyError(f"no model for {', '.join(sorted(unknown)[:5])}")
    cells = write_models(sorted(kit), kit_libraries(flow_home), path)
    with open(path, "a") as stream:
        for master in sorted(bare):
            stream.write(f"\nmodule {master} ();\nendmodule\n")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("cells", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    try:
        names = write_models(args.cells, args.liberty, args.output)
    except (LibertyError, OSError) as error:
        sys.exit(f"liberty_models: {error}")
    print(f"liberty_models: {len(names)} cells written to {args.output}")


if __name__ == "__main__":
    main()
