#!/usr/bin/env python3
"""Drop map picture from signoff's IR voltage files."""

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"FAIL drop map: {message}")
    sys.exit(1)


def find_column(header, names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    return None


def read_points(path, supply):
    """Return (x, y, drop in mV) of every node in a voltage file."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"{path} holds no nodes")
    header = rows[0]
    x_column = find_column(header, ["x", "x location", "x_um"])
    y_column = find_column(header, ["y", "y location", "y_um"])
    volt_column = find_column(header, ["voltage", "v", "volts", "voltage_v"])
    if None in (x_column, y_column, volt_column):
        fail(f"{path} has no x, y and voltage columns in its header {header}")
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            x, y, volts = float(row[x_column]), float(row[y_column]), float(row[volt_column])
        except (ValueError, IndexError):
            fail(f"{path} line {number} is not a node: {row}")
        drop = (supply - volts) if supply > 0 else volts
        points.append((x, y, drop * 1e3))
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (200, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", action="append", required=True,
                        help="NET.voltage.csv and its supply in volts (0 for a ground net), as FILE:VOLTS")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop limit, the top of the colour scale")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Take the worst drop of each pixel over every net
    columns = int(options.width / options.pixel_um) + 1
    rows = int(options.height / options.pixel_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for item in options.voltage:
        path, _, supply = item.rpartition(":")
        if not path:
            fail(f"--voltage {item} is not FILE:VOLTS")
        points = read_points(path, float(supply))
        print(f"drop map: {path}: {len(points)} nodes, worst {max(p[2] for p in points):.2f} mV")
        for x, y, drop in points:
            column = int(x / options.pixel_um)
            row = rows - 1 - int(y / options.pixel_um)
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"node at ({x}, {y}) lies outside the die")
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop

    # Draw nodes by drop against the limit, and empty pixels dark
    pixels = [[(10, 10, 10) if value is None else colour(min(max(value / options.limit_mv, 0.0), 1.0))
               for value in line] for line in worst]
    write_png(options.out, columns, rows, pixels)
    print(f"drop map: {options.out}, {columns} x {rows} pixels, red at {options.limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
