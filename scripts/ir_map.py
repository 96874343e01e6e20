#!/usr/bin/env python3
"""Drop map of one rail as a small PNG picture.

Reads the node voltages that the sign-off IR check writes for a rail
(RAIL.voltage.csv: instance, terminal, layer, x, y, voltage), takes the worst
drop in each pixel, and colours it from dark blue (no drop) through green and
yellow to red (the scale's top, by default the worst drop of the rail). Feed
points given as x,y pairs are drawn as white squares. The picture carries a
text chunk naming this script and its input, and the script prints the worst
drop and where it is.

    ir_map.py VDD.voltage.csv VDD 1.2 out.png --die 2663.52 1345.68 \
        --config signoff/sca.common.toml
"""

import argparse
import csv
import struct
import sys
import tomllib
import zlib


def colour(fraction):
    """Dark blue at 0, then blue, cyan, green, yellow, red at 1."""
    stops = [(0.0, (20, 20, 90)), (0.25, (30, 90, 230)), (0.5, (40, 200, 160)),
             (0.7, (120, 220, 40)), (0.85, (250, 210, 30)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def png_bytes(width, height, rows, text):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    chunks = [chunk(b"IHDR", header)]
    for key, value in text.items():
        chunks.append(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
    chunks.append(chunk(b"IDAT", zlib.compress(raw, 9)))
    chunks.append(chunk(b"IEND", b""))
    return b"\x89PNG\r\n\x1a\n" + b"".join(chunks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("voltages", help="RAIL.voltage.csv of the sign-off IR check")
    parser.add_argument("rail", choices=["VDD", "VSS"])
    parser.add_argument("nominal", type=float, help="supply voltage in V (VDD's; VSS is 0)")
    parser.add_argument("output", help="PNG file to write")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--width", type=int, default=500, help="picture width in pixels")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale, mV")
    parser.add_argument("--source", action="append", default=[], metavar="X,Y",
                        help="feed point in um, drawn as a white square")
    parser.add_argument("--config", help="sign-off configuration whose [power] sources.RAIL are drawn")
    args = parser.parse_args()
    if args.config:
        with open(args.config, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {}).get(args.rail)
        if not sources:
            sys.exit(f"ir_map: {args.config} has no [power] sources.{args.rail}")
        args.source += [f"{x},{y}" for _, x, y in sources]

    die_w, die_h = args.die
    width = args.width
    height = max(1, round(width * die_h / die_w))
    worst = [[None] * width for _ in range(height)]
    nodes = 0
    peak = (-1.0, 0.0, 0.0, "")
    with open(args.voltages, newline="") as stream:
        reader = csv.reader(stream)
        head = next(reader, None)
        if head is None or [name.strip() for name in head[3:6]] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {args.voltages}: unexpected header {head}")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {args.voltages} line {line}: cannot read {row}")
            drop = (args.nominal - volts) if args.rail == "VDD" else volts
            drop_mv = drop * 1e3
            column = min(width - 1, max(0, int(x / die_w * width)))
            line_index = min(height - 1, max(0, int((die_h - y) / die_h * height)))
            if worst[line_index][column] is None or drop_mv > worst[line_index][column]:
                worst[line_index][column] = drop_mv
            if drop_mv > peak[0]:
                peak = (drop_mv, x, y, row[0])
            nodes += 1
    if nodes == 0:
        sys.exit(f"ir_map: {args.voltages}: no node")

    # Pixels that fall between cell rows take the worst of their neighbours,
    # one pixel round, so that rows do not show as stripes.
    filled = [line[:] for line in worst]
    for line_index in range(height):
        for column in range(width):
            if worst[line_index][column] is not None:
                continue
            around = [worst[j][i] for j in range(line_index - 1, line_index + 2)
                      for i in range(column - 1, column + 2)
                      if 0 <= j < height and 0 <= i < width and worst[j][i] is not None]
            if around:
                filled[line_index][column] = max(around)
    worst = filled

    top = args.scale_mv if args.scale_mv else max(peak[0], 1e-6)
    rows = []
    for line in worst:
        rows.append([(235, 235, 235) if value is None else colour(value / top) for value in line])
    for text in args.source:
        try:
            sx, sy = (float(value) for value in text.split(","))
        except ValueError:
            sys.exit(f"ir_map: cannot read feed point {text}")
        cx = int(sx / die_w * width)
        cy = int((die_h - sy) / die_h * height)
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if 0 <= cy + dy < height and 0 <= cx + dx < width:
                    edge = abs(dx) == 3 or abs(dy) == 3
                    rows[cy + dy][cx + dx] = (0, 0, 0) if edge else (255, 255, 255)

    text = {
        "Software": "scripts/ir_map.py (Kopernik-SCA)",
        "Comment": f"Generated by scripts/ir_map.py from {args.voltages}; rail {args.rail}; "
                   f"colour scale 0 to {top:.2f} mV of drop; worst {peak[0]:.2f} mV",
    }
    with open(args.output, "wb") as stream:
        stream.write(png_bytes(width, height, rows, text))
    print(f"{args.rail}: {nodes} nodes, worst drop {peak[0]:.2f} mV "
          f"({100 * peak[0] / 1e3 / (args.nominal if args.nominal else 1):.2f}% of {args.nominal} V) "
          f"at {peak[1]:.1f}, {peak[2]:.1f} um ({peak[3]}); scale top {top:.2f} mV; {args.output}")


if __name__ == "__main__":
    main()
