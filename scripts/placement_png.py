#!/usr/bin/env python3

import argparse
import json
import re
import struct
import zlib

# COLOURS BY UNIT, first matching prefix wins
UNITS = [
    ("u_core.u_table.", (220, 40, 40)),
    ("u_core.", (240, 150, 40)),
    ("u_sram.", (40, 120, 220)),
    ("u_host.", (150, 60, 200)),
    ("g_rx[", (40, 170, 70)),
    ("g_tx[", (120, 200, 120)),
]
OTHER = (128, 128, 128)
BACKGROUND = (250, 250, 250)
SCALE = 4


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.load(open(args.placed))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    points = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), colour(name)))
    if not points:
        raise SystemExit("placement_png: no placed cells found")

    width = (max(p[0] for p in points) + 2) * SCALE
    height = (max(p[1] for p in points) + 2) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, rgb in points:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(args.png, width, height, pixels)
    print(f"{len(points)} cells drawn, {width} x {height} pixels")


if __name__ == "__main__":
    main()
