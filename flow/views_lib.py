#!/usr/bin/env python3
"""Finish and check marg's Liberty views, run by flow/views.sh.

finish: takes the file that OpenROAD's write_timing_model wrote for one
  corner and writes the hand-off view. The writer gives the cell the sum
  of its instances' areas, with no semicolon, and no supply pins. The view
  gets the die's area (the abstract's footprint), a voltage map of VDD at
  the corner's nominal voltage and VSS at 0 V, the pg_pin groups VDD and
  VSS, and related_power_pin and related_ground_pin on every pin and bus.

check: reads the slow and the fast view and the abstract LEF, and fails
  when a view does not parse as Liberty (a simple attribute without its
  semicolon included), when the cell's area is not the LEF's footprint,
  when the two views or the LEF have different pins or directions, when
  the views have different timing arcs, when a pin named by --arcs-on
  has no arc, when the fast view's nominal
  voltage is not above the slow view's, or when any delay or transition
  value of the fast view is not below the same value of the slow view.
  The last is the sign that the fast view got the slow corner's delays,
  which would hide hold misses in the parent.

Usage:
  views_lib.py finish RAW_LIB OUT_LIB --die WIDTH HEIGHT
  views_lib.py check --slow SLOW_LIB --fast FAST_LIB --lef LEF [--macro marg] [--arcs-on PREFIX ...]
"""
import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
SUPPLIES = ("VDD", "VSS")
AREA_TOLERANCE = 0.01  # um2, the writer rounds to 0.001 um
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|([^\s(){}:;,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position, line = 0, 1
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:]
            if rest.strip():
                raise LibertyError(f"line {line}: cannot read '{rest.strip()[:30]}'")
            return
        line += text.count("\n", position, match.start(match.lastindex))
        comment, string, punct, continuation, word = match.groups()
        if string is not None:
            yield "string", string[1:-1], line
        elif punct is not None:
            yield punct, punct, line
        elif word is not None:
            yield "word", word, line
        line += text.count("\n", match.start(match.lastindex), match.end())
        position = match.end()


def parse(text):
    stream = list(tokens(text))
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("end", None, stream[-1][2] if stream else 0)

    def take(kind):
        nonlocal position
        token = peek()
        if token[0] != kind:
            raise LibertyError(f"line {token[2]}: expected '{kind}', found '{token[1]}'")
        position += 1
        return token

    def value():
        kind, text_value, line = peek()
        if kind not in ("word", "string"):
            raise LibertyError(f"line {line}: expected a value, found '{text_value}'")
        take(kind)
        return text_value

    def body(group):
        while peek()[0] != "}":
            if peek()[0] == "end":
                raise LibertyError(f"group {group.kind} of line {group.line} has no closing brace")
            statement(group)
        take("}")

    def statement(parent):
        name_token = take("word")
        name, line = name_token[1], name_token[2]
        if peek()[0] == ":":
            take(":")
            parent.attributes[name] = (value(), line)
            if peek()[0] != ";":
                raise LibertyError(f"line {line}: simple attribute '{name}' does not end with a semicolon")
            take(";")
            return
        take("(")
        args = []
        while peek()[0] != ")":
            args.append(value())
            if peek()[0] == ",":
                take(",")
        take(")")
        if peek()[0] == "{":
            take("{")
            group = Group(name, args, line)
            parent.groups.append(group)
            body(group)
        else:
            take(";")
            parent.complex.append((name, args, line))

    root = Group("file", [], 0)
    statement(root)
    if peek()[0] != "end":
        raise LibertyError(f"line {peek()[2]}: text after the library group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError("the file holds no single library group")
    return libraries[0]


def read_library(path):
    with open(path) as stream:
        return parse(stream.read())


def cell_of(library, macro):
    cells = [cell for cell in library.find("cell") if cell.args == [macro]]
    if len(cells) != 1 or len(library.find("cell")) != 1:
        raise LibertyError(f"library {library.args} does not hold one cell, {macro}")
    return cells[0]


def bus_ranges(library):
    ranges = {}
    for group in library.find("type"):
        attributes = {name: entry[0] for name, entry in group.attributes.items()}
        ranges[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    return ranges


def pins_of(cell, ranges):
    """Every bit pin: name -> (direction, group)."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = (group.attributes["direction"][0], group)
        elif group.kind == "bus":
            bus = group.args[0]
            bus_type = group.attributes["bus_type"][0]
            if bus_type not in ranges:
                raise LibertyError(f"bus {bus} has an undefined type {bus_type}")
            first, last = ranges[bus_type]
            bits = {f"{bus}[{index}]" for index in range(min(first, last), max(first, last) + 1)}
            inner = {pin.args[0]: pin for pin in group.find("pin")}
            if set(inner) != bits:
                raise LibertyError(f"bus {bus} holds pins {len(inner)}, its type {len(bits)} bits")
            for name, pin in inner.items():
                pins[name] = (pin.attributes["direction"][0], pin)
    return pins


def arcs_of(pins):
    arcs = {}
    for name, (_, group) in pins.items():
        for timing in group.find("timing"):
            related = timing.attributes.get("related_pin", ("", 0))[0]
            timing_type = timing.attributes.get("timing_type", ("combinational", 0))[0]
            sense = timing.attributes.get("timing_sense", ("", 0))[0]
            key = (name, related, timing_type, sense)
            if key in arcs:
                raise LibertyError(f"pin {name} has two arcs {key[1:]}")
            tables = {}
            for table in timing.groups:
                values = []
                for complex_name, args, _ in table.complex:
                    if complex_name == "values":
                        values += [float(number) for arg in args for number in arg.split(",") if number.strip()]
                tables[table.kind] = values
            arcs[key] = tables
    return arcs


def lef_pins(path, macro):
    pins, current, inside = {}, None, False
    size = None
    with open(path) as lef:
        for line in lef:
            words = [word for word in line.split("#")[0].split() if word != ";"]
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words == ["END", macro]:
                break
            elif inside and words[:1] == ["SIZE"] and len(words) == 4:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"] and len(words) == 2:
                current = words[1]
                pins[current] = {}
            elif inside and current and words[:1] in (["DIRECTION"], ["USE"]) and len(words) == 2:
                pins[current][words[0]] = words[1]
            elif inside and current and words == ["END", current]:
                current = None
    if not inside or size is None:
        raise LibertyError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins


def check(slow_path, fast_path, lef_path, macro, arcs_on=()):
    faults = []
    size, lef = lef_pins(lef_path, macro)
    footprint = size[0] * size[1]
    signal = {name: pin.get("DIRECTION", "").lower() for name, pin in lef.items()
              if pin.get("USE") not in ("POWER", "GROUND")}
    views = {}
    for corner, path in (("slow", slow_path), ("fast", fast_path)):
        try:
            library = read_library(path)
            cell = cell_of(library, macro)
            pins = pins_of(cell, bus_ranges(library))
            arcs = arcs_of(pins)
        except (OSError, LibertyError, KeyError, ValueError) as error:
            faults.append(f"{path}: {error}")
            continue
        area = float(cell.attributes.get("area", ("0", 0))[0])
        if abs(area - footprint) > AREA_TOLERANCE:
            faults.append(f"{path}: cell area {area:.3f} um2, the abstract's footprint is "
                          f"{size[0]} x {size[1]} = {footprint:.3f} um2")
        voltage = float(library.attributes.get("nom_voltage", ("nan", 0))[0])
        pg = {group.args[0]: group.attributes.get("pg_type", ("", 0))[0] for group in cell.find("pg_pin")}
        if pg != {"VDD": "primary_power", "VSS": "primary_ground"}:
            faults.append(f"{path}: pg_pin groups {pg or 'none'}, not VDD primary_power and VSS primary_ground")
        unrelated = [name for name, (_, group) in pins.items()
                     if group.attributes.get("related_power_pin", ("", 0))[0] != "VDD"
                     or group.attributes.get("related_ground_pin", ("", 0))[0] != "VSS"]
        if unrelated:
            faults.append(f"{path}: {len(unrelated)} pins without related_power_pin VDD and "
                          f"related_ground_pin VSS, first {unrelated[0]}")
        directions = {name: direction for name, (direction, _) in pins.items()}
        if directions != signal:
            only_lib = sorted(set(directions) - set(signal))
            only_lef = sorted(set(signal) - set(directions))
            differ = sorted(name for name in set(signal) & set(directions) if signal[name] != directions[name])
            faults.append(f"{path}: pins differ from the abstract's: {len(only_lib)} only here "
                          f"{only_lib[:3]}, {len(only_lef)} only in the LEF {only_lef[:3]}, "
                          f"{len(differ)} with another direction {differ[:3]}")
        timed = {key[0] for key in arcs}
        for prefix in arcs_on:
            wanted = sorted(name for name in pins if name.startswith(prefix))
            bare = [name for name in wanted if name not in timed]
            if not wanted:
                faults.append(f"{path}: no pin starts with {prefix}")
            elif bare:
                faults.append(f"{path}: {len(bare)} of {len(wanted)} pins {prefix}* have no timing arc, "
                              f"first {bare[0]}")
        views[corner] = (voltage, arcs)
        print(f"{path}: {len(pins)} pins, {len(arcs)} arcs, area {area:.3f} um2, {voltage} V")
    if len(views) != 2:
        return faults

    (slow_voltage, slow_arcs), (fast_voltage, fast_arcs) = views["slow"], views["fast"]
    if not fast_voltage > slow_voltage:
        faults.append(f"the fast view's nominal voltage {fast_voltage} V is not above the slow view's {slow_voltage} V")
    if set(slow_arcs) != set(fast_arcs):
        only_slow = sorted(set(slow_arcs) - set(fast_arcs))
        only_fast = sorted(set(fast_arcs) - set(slow_arcs))
        faults.append(f"the views' arcs differ: {len(only_slow)} only in the slow view {only_slow[:2]}, "
                      f"{len(only_fast)} only in the fast view {only_fast[:2]}")
    compared, slower, worst = 0, [], None
    for key in sorted(set(slow_arcs) & set(fast_arcs)):
        if key[2] not in DELAY_TYPES:
            continue
        for table in sorted(DELAY_TABLES & (set(slow_arcs[key]) | set(fast_arcs[key]))):
            slow_values = slow_arcs[key].get(table, [])
            fast_values = fast_arcs[key].get(table, [])
            if len(slow_values) != len(fast_values) or not slow_values:
                faults.append(f"arc {key[:3]}: {table} holds {len(slow_values)} slow and {len(fast_values)} fast values")
                continue
            for slow_value, fast_value in zip(slow_values, fast_values):
                compared += 1
                ratio = fast_value / slow_value if slow_value > 0 else float("inf")
                if worst is None or ratio > worst[0]:
                    worst = (ratio, key[:3], table)
                if not fast_value < slow_value:
                    slower.append((key[:3], table, slow_value, fast_value))
    if compared == 0:
        faults.append("no delay or transition value to compare")
    if slower:
        key, table, slow_value, fast_value = slower[0]
        faults.append(f"{len(slower)} of {compared} delay and transition values of the fast view are not below "
                      f"the slow view's, first {key} {table}: slow {slow_value}, fast {fast_value}")
    if worst:
        print(f"{compared} delay and transition values compared, fast over slow at most {worst[0]:.3f} "
              f"({worst[1]} {worst[2]})")
    return faults


def finish(raw_path, out_path, die_width, die_height, macro):
    with open(raw_path) as stream:
        text = stream.read()
    # the cell's area, without its semicolon in the writer's output
    text, count = re.subn(r"^(\s*)area\s*:\s*[-0-9.eE+]+\s*;?\s*$",
                          lambda match: f"{match.group(1)}area : {die_width * die_height:.3f};",
                          text, flags=re.M)
    if count != 1:
        raise LibertyError(f"{raw_path}: {count} area lines, expected one")
    voltage = re.findall(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;\s*$", text, flags=re.M)
    if len(voltage) != 1:
        raise LibertyError(f"{raw_path}: {len(voltage)} nom_voltage lines, expected one")
    text, count = re.subn(r"^(\s*nom_voltage\s*:.*\n)",
                          lambda match: f"{match.group(1)}  voltage_map (VDD, {voltage[0]});\n"
                                        "  voltage_map (VSS, 0.0);\n",
                          text, count=1, flags=re.M)
    supply_groups = "".join(f"    pg_pin (\"{name}\") {{\n      voltage_name : {name};\n"
                            f"      pg_type : {kind};\n    }}\n"
                            for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")))
    text, count = re.subn(rf'^(\s*cell\s*\(\s*"?{re.escape(macro)}"?\s*\)\s*\{{\n(?:.*;\n)*?\s*is_macro_cell\s*:\s*true\s*;\n)',
                          lambda match: match.group(1) + supply_groups, text, count=1, flags=re.M)
    if count != 1:
        raise LibertyError(f"{raw_path}: no cell {macro} with is_macro_cell : true")
    text, count = re.subn(r"^(\s*)(direction\s*:\s*\w+\s*;\n)",
                          lambda match: f"{match.group(1)}{match.group(2)}{match.group(1)}related_power_pin : VDD;\n"
                                        f"{match.group(1)}related_ground_pin : VSS;\n",
                          text, flags=re.M)
    if count == 0:
        raise LibertyError(f"{raw_path}: no pin direction")
    parse(text)
    with open(out_path, "w") as stream:
        stream.write(text)
    print(f"views: {out_path} with area {die_width * die_height:.3f} um2, supplies VDD {voltage[0]} V and VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    finishing = commands.add_parser("finish")
    finishing.add_argument("raw")
    finishing.add_argument("out")
    finishing.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    finishing.add_argument("--macro", default="marg")
    checking = commands.add_parser("check")
    checking.add_argument("--slow", required=True)
    checking.add_argument("--fast", required=True)
    checking.add_argument("--lef", required=True)
    checking.add_argument("--macro", default="marg")
    checking.add_argument("--arcs-on", action="append", default=[], metavar="PREFIX",
                          help="every pin whose name starts with PREFIX must have a timing arc in both views")
    arguments = parser.parse_args()

    if arguments.command == "finish":
        try:
            finish(arguments.raw, arguments.out, *arguments.die, arguments.macro)
        except (OSError, LibertyError) as error:
            print(f"views: FAIL {error}")
            return 1
        return 0
    try:
        faults = check(arguments.slow, arguments.fast, arguments.lef, arguments.macro, arguments.arcs_on)
    except (OSError, LibertyError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"views: FAIL {fault}")
    if faults:
        return 1
    print(f"views: PASS {arguments.slow} {arguments.fast} against {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
