#!/usr/bin/env python3
"""Drop map

Draws the static drop that sign-off's ir check wrote for one rail as a PNG,
one pixel per 0.54 um bin, the worst node in each bin. Blue is no drop and
red is the 3% limit or more.
"""

import csv
import struct
import sys
import zlib

BIN_UM = 0.54
LIMIT_PCT = 3.0


def read_nodes(path, supply):
    nodes = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = abs(supply - volts) if supply else abs(volts)
            nodes.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / 0.7, row["Instance"]))
    if not nodes:
        raise SystemExit(f"ir_map: {path} holds no nodes")
    return nodes


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise SystemExit(f"ir_map: no DIEAREA in {path}")


def colour(drop):
    level = max(0.0, min(1.0, drop / LIMIT_PCT))
    return (int(255 * level), int(255 * (1.0 - abs(2.0 * level - 1.0))), int(255 * (1.0 - level)))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: ir_map.py VOLTAGE_CSV SUPPLY_V DEF OUT.png")
    voltage_csv, supply, def_path, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    die_width, die_height = read_die(def_path)
    nodes = read_nodes(voltage_csv, supply)

    # Keep the worst node of each bin
    columns = int(die_width / BIN_UM) + 1
    lines = int(die_height / BIN_UM) + 1
    worst = {}
    for x, y, drop, _ in nodes:
        key = (min(columns - 1, int(x / BIN_UM)), min(lines - 1, int(y / BIN_UM)))
        worst[key] = max(worst.get(key, 0.0), drop)

    # Draw north up
    pixels = []
    for line in range(lines - 1, -1, -1):
        pixels.append([colour(worst[(column, line)]) if (column, line) in worst else (0, 0, 0) for column in range(columns)])
    write_png(out, columns, lines, pixels)

    top = max(nodes, key=lambda node: node[2])
    print(f"ir_map: {len(nodes)} nodes, worst {top[2]:.2f}% at ({top[0]:.1f}, {top[1]:.1f}) um on {top[3]}, wrote {out}")


if __name__ == "__main__":
    main()
