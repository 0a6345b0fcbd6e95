#!/usr/bin/env python3
"""Drop map of each rail as a PNG, with its ten worst hot spots, at the workload's power and scaled up."""
import argparse
import pathlib
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402

PIXELS_PER_UM = 3
SPOT_SPACING_UM = 5.0
SPOTS = 10


def fail(message):
    print(f"ir_maps: FAIL {message}")
    sys.exit(1)


def colour(fraction):
    """Blue through green and yellow to red; white above the top of the scale."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for rgb in pixels[row * width:(row + 1) * width] for value in rgb)
                   for row in range(height))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def hot_spots(rows):
    spots = []
    for instance, x, y, offset in sorted(rows, key=lambda row: -row[3]):
        if all(abs(x - other[1]) > SPOT_SPACING_UM or abs(y - other[2]) > SPOT_SPACING_UM for other in spots):
            spots.append((instance, x, y, offset))
        if len(spots) == SPOTS:
            break
    return spots


def draw(path, rows, spots, factor, supply, top_pct):
    """Worst value in each square micron, drawn PIXELS_PER_UM pixels wide, hot spots boxed in black."""
    columns = int(max(x for _, x, _, _ in rows)) + 1
    lines = int(max(y for _, _, y, _ in rows)) + 1
    worst = {}
    for _, x, y, offset in rows:
        key = (int(x), int(y))
        worst[key] = max(offset, worst.get(key, 0.0))
    scale = supply * top_pct / 100
    width, height = columns * PIXELS_PER_UM, lines * PIXELS_PER_UM
    pixels = [(90, 90, 90)] * (width * height)
    for (column, line), offset in worst.items():
        rgb = colour(offset * factor / scale)
        for dy in range(PIXELS_PER_UM):
            start = (height - 1 - (line * PIXELS_PER_UM + dy)) * width + column * PIXELS_PER_UM
            pixels[start:start + PIXELS_PER_UM] = [rgb] * PIXELS_PER_UM
    for _, x, y, _ in spots:
        column, row = int(x * PIXELS_PER_UM), height - 1 - int(y * PIXELS_PER_UM)
        for step in range(-4, 5):
            for c, r in ((column + step, row - 4), (column + step, row + 4), (column - 4, row + step), (column + 4, row + step)):
                if 0 <= c < width and 0 <= r < height:
                    pixels[r * width + c] = (0, 0, 0)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--out", required=True, help="folder for the maps and the hot-spot list")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
    parser.add_argument("--max-pct", type=float, default=2.4, help="limit at the workload's power, in % of the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the second map")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], choices=sorted(layout_data.SUPPLY))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        rails = {net: layout_data.read_voltages(args.ir, net, args.supply) for net in args.rails}
    except layout_data.LayoutError as error:
        fail(str(error))

    # Both maps share one colour scale, whose top is the limit at the scaled power.
    top_pct = args.max_pct * args.scale
    lines = [f"Static IR hot spots from {args.ir}; colour scale 0 to {top_pct:.2f}% of {args.supply:g} V, white above"]
    failed = False
    for net, rows in rails.items():
        spots = hot_spots(rows)
        for factor in (1.0, args.scale):
            draw(out / f"{net}_drop_{factor:.2f}.png", rows, spots, factor, args.supply, top_pct)
        word = "drop" if layout_data.SUPPLY[net] == "power" else "bounce"
        lines.append(f"{net} {word}: rank, x um, y um, instance, % at 1.0 times, % at {args.scale:g} times")
        for rank, (instance, x, y, offset) in enumerate(spots, start=1):
            share = 100 * offset / args.supply
            lines.append(f"  {rank:2d} {x:8.2f} {y:8.2f}  {instance:50s} {share:6.3f} {share * args.scale:6.3f}")
        share = 100 * spots[0][3] / args.supply
        lines.append(f"ir_maps: {net} worst {word} {share:.3f}% at 1.0 times power, {share * args.scale:.3f}% at "
                     f"{args.scale:g} times, limit {args.max_pct:g}% at 1.0 times")
        failed |= share > args.max_pct
    (out / "hot_spots.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ir_maps: maps and hot spots in {out}")
    if failed:
        fail(f"a rail is over {args.max_pct:g}% of the supply")
    print("ir_maps: PASS")


if __name__ == "__main__":
    main()
