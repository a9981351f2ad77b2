#!/usr/bin/env python3
"""Draw the static IR drop map of one rail from the sign-off's voltage file.

Each cell terminal of the voltage file colours its pixel by its drop from the
rail's nominal value, from blue (no drop) to red (the limit or more). Pixels
without a terminal stay white, so the lanes show as the one point each that
the analysis gives them, drawn as a cross.
"""
import argparse
import csv
import re
import struct
import sys
import zlib


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.5, (60, 190, 80)), (0.8, (240, 200, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the IR analysis")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.63, help="nominal supply in V")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    columns = int(arguments.width * arguments.scale) + 1
    lines = int(arguments.height * arguments.scale) + 1
    worst = [[None] * columns for _ in range(lines)]
    points = 0
    blocks = []
    with open(arguments.voltage) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {arguments.voltage} is not a voltage file")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                sys.exit(f"ir_map: line {number} of {arguments.voltage} has {len(row)} fields")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = arguments.supply - volts if arguments.net == "VDD" else volts
            column = int(x * arguments.scale)
            line = lines - 1 - int(y * arguments.scale)
            if not (0 <= column < columns and 0 <= line < lines):
                sys.exit(f"ir_map: line {number} lies outside the die")
            for dot_line in (line - 1, line):
                for dot_column in (column, column + 1):
                    if 0 <= dot_line < lines and dot_column < columns:
                        if worst[dot_line][dot_column] is None or drop > worst[dot_line][dot_column]:
                            worst[dot_line][dot_column] = drop
            if re.fullmatch(r"u_lane[0-9]+", row[0]):
                blocks.append((column, line, drop))
            points += 1
    if points == 0:
        sys.exit(f"ir_map: no terminal in {arguments.voltage}")

    limit = arguments.supply * arguments.limit / 100.0
    rows = []
    for line in range(lines):
        row = []
        for column in range(columns):
            drop = worst[line][column]
            row.extend((255, 255, 255) if drop is None else colour(drop / limit))
        rows.append(row)
    for column, line, drop in blocks:
        for step in range(-12, 13):
            for x, y in ((column + step, line), (column, line + step)):
                if 0 <= x < columns and 0 <= y < lines:
                    rows[y][3 * x:3 * x + 3] = colour(drop / limit)
    write_png(arguments.out, columns, lines, rows)
    largest = max(drop for row in worst for drop in row if drop is not None)
    print(f"ir_map: {points} terminals, worst drop {largest * 1000:.2f} mV ({100 * largest / arguments.supply:.2f}%), {arguments.out}")


if __name__ == "__main__":
    main()
