#!/usr/bin/env python3
"""Static drop map of both supplies from the sign-off command's IR results.

Reads NET.voltage.csv (instance, terminal, layer, x, y, voltage) of VDD and
VSS from a sign-off run's ir folder and writes one PNG with the VDD map above
the VSS map. Each pixel is a square bin of the die, coloured by the worst drop
of any supply pin in it, from dark blue (no drop) through green and yellow to
red at the limit; bins over the limit are white and bins without pins black.
A scale bar from no drop to the limit runs under the maps.

    ir_map.py IR_FOLDER OUT.png --supply 0.7 --limit-pct 1.9 [--bin 2.0]
"""
import argparse
import csv
import struct
import sys
import zlib


class InputError(Exception):
    pass


def read_voltages(path):
    """Rows of (instance, terminal, x, y, voltage) from a NET.voltage.csv."""
    rows = []
    try:
        handle = open(path, newline="")
    except OSError:
        raise InputError(f"{path} is missing")
    with handle:
        lines = csv.reader(handle)
        header = next(lines, None)
        if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise InputError(f"{path} has no 'X location, Y location, Voltage' header")
        for number, row in enumerate(lines, start=2):
            try:
                rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number} is not a pin voltage: {row}")
    if not rows:
        raise InputError(f"{path} holds no pin voltages")
    return rows


def colour(fraction):
    """Dark blue at 0, then cyan, green, yellow, red at 1; white above 1."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.25, (0, 160, 220)), (0.5, (40, 200, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(maps, width_um, height_um, limit_v, bin_um, scale):
    """Pixel rows of the maps one above the other, then the scale bar."""
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    gap = 4
    image = []
    for points in maps:
        worst = [[None] * columns for _ in range(rows)]
        for x, y, drop in points:
            c, r = int(x / bin_um), int(y / bin_um)
            if worst[r][c] is None or drop > worst[r][c]:
                worst[r][c] = drop
        for r in reversed(range(rows)):
            line = []
            for c in range(columns):
                px = (0, 0, 0) if worst[r][c] is None else colour(worst[r][c] / limit_v)
                line.extend([px] * scale)
            image.extend([line] * scale)
        image.extend([[(128, 128, 128)] * (columns * scale)] * gap)
    width = columns * scale
    bar = [colour(i / (width - 1)) for i in range(width)]
    image.extend([bar] * 12)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ir_folder")
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in %% of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="bin edge in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    limit_v = args.supply * args.limit_pct / 100.0
    nets = {}
    for net, nominal in (("VDD", args.supply), ("VSS", 0.0)):
        try:
            rows = read_voltages(f"{args.ir_folder}/{net}.voltage.csv")
        except InputError as error:
            sys.exit(f"ir_map: {error}")
        nets[net] = [(x, y, abs(nominal - v)) for _, _, x, y, v in rows]

    xs = [x for pts in nets.values() for x, _, _ in pts]
    ys = [y for pts in nets.values() for _, y, _ in pts]
    for net, points in nets.items():
        top = max(d for _, _, d in points)
        print(f"ir_map: {net} worst drop {top * 1000:.2f} mV ({top / args.supply * 100:.3f}% of "
              f"{args.supply} V, limit {args.limit_pct}%), {len(points)} pins")
    image = draw(nets.values(), max(xs), max(ys), limit_v, args.bin, args.scale)
    write_png(args.out, image)
    print(f"ir_map: wrote {args.out}, {len(image[0])} x {len(image)} pixels, {args.bin} um bins")


if __name__ == "__main__":
    main()
