#!/usr/bin/env python3
"""Check marg's abstract LEF: supply pins on the M9 straps, obstructions over every metal."""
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


def check(path, macro):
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

    covered = set()
    for layer, left, bottom, right, top in obstructions.get("shapes", []):
        if left <= TOLERANCE and bottom <= TOLERANCE and right >= width - TOLERANCE and top >= height - TOLERANCE:
            covered.add(layer)
    missing = [layer for layer in METALS if layer not in covered]
    if missing:
        faults.append(f"OBS does not cover the {width} x {height} outline on {' '.join(missing)}")
    else:
        print(f"OBS covers the {width} x {height} outline on {METALS[0]} to {METALS[-1]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="marg")
    arguments = parser.parse_args()
    try:
        faults = check(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL {arguments.lef}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {arguments.lef}")


if __name__ == "__main__":
    main()
