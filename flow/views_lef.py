#!/usr/bin/env python3
"""Cut the keep-out out of marg's abstract LEF, and check the abstract: supply pins on
the M9 straps, obstructions over every metal but the keep-out, and nothing in the keep-out."""
import argparse
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
METALS = [f"M{index}" for index in range(1, 10)]
TOLERANCE = 0.001


def parse_macro(path, macro):
    with open(path) as lef:
        lines = [line.split("#")[0].split() for line in lef]

    start = next((number for number, words in enumerate(lines) if words[:2] == ["MACRO", macro]), None)
    if start is None:
        raise ValueError(f"no MACRO {macro}")

    size = None
    pins = {}
    obstructions = {}
    pin = None
    shapes = None
    layer = None
    for number in range(start + 1, len(lines)):
        words = [word for word in lines[number] if word != ";"]
        where = f"line {number + 1}"
        if not words:
            continue
        keyword = words[0]

        if words == ["END", macro]:
            return size, pins, obstructions
        if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2 and pin is None and shapes is None:
            pin = {"name": words[1], "use": None, "direction": None, "shapes": [], "vias": 0}
            pins[words[1]] = pin
        elif keyword in ("USE", "DIRECTION") and pin is not None and len(words) == 2:
            pin[keyword.lower()] = words[1]
        elif keyword == "PORT" and pin is not None and shapes is None:
            shapes = pin["shapes"]
            layer = None
        elif keyword == "OBS" and pin is None and shapes is None:
            shapes = obstructions.setdefault("shapes", [])
            layer = None
        elif keyword == "LAYER" and shapes is not None and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and shapes is not None and layer is not None and len(words) == 5:
            shapes.append((layer, *map(float, words[1:])))
        elif keyword == "VIA" and shapes is not None and pin is not None:
            pin["vias"] += 1
        elif keyword == "END" and len(words) == 1 and shapes is not None:
            shapes = None
        elif keyword == "END" and pin is not None and words == ["END", pin["name"]]:
            pin = None
        else:
            raise ValueError(f"{where}: unexpected '{' '.join(lines[number])}'")
    raise ValueError(f"no END {macro}")


def overlaps(box, keepout):
    left, bottom, right, top = box
    return (min(right, keepout[2]) - max(left, keepout[0]) > TOLERANCE
            and min(top, keepout[3]) - max(bottom, keepout[1]) > TOLERANCE)


def without(box, keepout):
    """The rectangles that cover box less the keep-out."""
    if not overlaps(box, keepout):
        return [box]
    left, bottom, right, top = box
    low, high = max(bottom, keepout[1]), min(top, keepout[3])
    pieces = [(left, bottom, right, keepout[1]), (left, keepout[3], right, top),
              (left, low, keepout[0], high), (keepout[2], low, right, high)]
    return [piece for piece in pieces if piece[2] - piece[0] > TOLERANCE and piece[3] - piece[1] > TOLERANCE]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def cut(source, target, macro, keepout):
    """Copy the LEF with every obstruction rectangle of the macro cut around the keep-out."""
    parse_macro(source, macro)
    with open(source) as lef:
        lines = lef.readlines()
    output = []
    in_macro = in_obstruction = False
    removed = 0
    for line in lines:
        words = [word for word in line.split("#")[0].split() if word != ";"]
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words == ["END", macro]:
            in_macro = False
        elif in_macro and words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["RECT"]:
            box = tuple(map(float, words[1:5]))
            pieces = without(box, keepout)
            if pieces != [box]:
                removed += 1
                indent = line[:len(line) - len(line.lstrip())]
                output.extend(f"{indent}RECT  {' '.join(map(number, piece))} ;\n" for piece in pieces)
                continue
        output.append(line)
    with open(target, "w") as lef:
        lef.writelines(output)
    print(f"cut {removed} obstruction rectangles around the keep-out {' '.join(map(number, keepout))}")


def covers(boxes, area, keepout):
    """True when the boxes cover the area less the keep-out."""
    xs = sorted({area[0], area[2], *keepout[0::2], *(box[0] for box in boxes), *(box[2] for box in boxes)})
    ys = sorted({area[1], area[3], *keepout[1::2], *(box[1] for box in boxes), *(box[3] for box in boxes)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not (area[0] < x < area[2] and area[1] < y < area[3]):
                continue
            if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
                continue
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def check(path, macro, keepout):
    size, pins, obstructions = parse_macro(path, macro)
    if size is None:
        return [f"MACRO {macro} has no SIZE"]
    width, height = size
    faults = []

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no PIN {name}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] != use or pin["direction"] != "INOUT":
            faults.append(f"PIN {name} is USE {pin['use']} DIRECTION {pin['direction']}, not USE {use} DIRECTION INOUT")
        if layers != [SUPPLY_LAYER] or pin["vias"]:
            faults.append(f"PIN {name} has shapes on {layers or 'no layer'} and {pin['vias']} vias, not rectangles on {SUPPLY_LAYER} alone")
        else:
            print(f"PIN {name}: USE {use}, {len(pin['shapes'])} rectangles on {SUPPLY_LAYER}")

    others = [name for name, pin in pins.items() if name not in SUPPLIES and pin["use"] in ("POWER", "GROUND")]
    if others:
        faults.append(f"supply pins other than VDD and VSS: {' '.join(others)}")
    empty = [name for name, pin in pins.items() if not pin["shapes"]]
    if empty:
        faults.append(f"{len(empty)} pins without a shape, first {empty[0]}")
    print(f"{sum(name not in SUPPLIES for name in pins)} signal pins")

    # keep-out
    if not (0 <= keepout[0] < keepout[2] <= width + TOLERANCE and 0 <= keepout[1] < keepout[3] <= height + TOLERANCE):
        return faults + [f"keep-out {' '.join(map(number, keepout))} is not inside the {width} x {height} outline"]
    inside = [f"PIN {name} on {shape[0]}" for name, pin in pins.items() for shape in pin["shapes"]
              if overlaps(shape[1:], keepout)]
    inside += [f"OBS on {shape[0]}" for shape in obstructions.get("shapes", []) if overlaps(shape[1:], keepout)]
    if inside:
        faults.append(f"{len(inside)} shapes reach into the keep-out, first {inside[0]}")
    else:
        print(f"no pin or obstruction in the keep-out {' '.join(map(number, keepout))}")

    missing = []
    for layer in METALS:
        boxes = [shape[1:] for shape in obstructions.get("shapes", []) if shape[0] == layer]
        if not covers(boxes, (0, 0, width, height), keepout):
            missing.append(layer)
    if missing:
        faults.append(f"OBS does not cover the {width} x {height} outline less the keep-out on {' '.join(missing)}")
    else:
        print(f"OBS covers the {width} x {height} outline less the keep-out on {METALS[0]} to {METALS[-1]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cutting = commands.add_parser("cut", help="copy the LEF with its obstructions cut around the keep-out")
    cutting.add_argument("source")
    cutting.add_argument("target")
    checking = commands.add_parser("check", help="check the abstract")
    checking.add_argument("lef")
    for command in (cutting, checking):
        command.add_argument("--macro", default="marg")
        command.add_argument("--keep-out", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                             help="the keep-out in um")
    arguments = parser.parse_args()
    keepout = tuple(arguments.keep_out)

    if arguments.command == "cut":
        try:
            cut(arguments.source, arguments.target, arguments.macro, keepout)
        except (OSError, ValueError) as error:
            print(f"FAIL {arguments.source}: {error}")
            sys.exit(1)
        return

    try:
        faults = check(arguments.lef, arguments.macro, keepout)
    except (OSError, ValueError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL {arguments.lef}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {arguments.lef}")


if __name__ == "__main__":
    main()
