#!/usr/bin/env python3
"""Draw the placement of a nextpnr --placed-svg file as a small PNG of used cells per tile."""
import argparse
import re
import struct
import sys
import zlib

# nextpnr draws each bel as a rectangle and fills the used ones
RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" '
                  r'stroke="[^"]*" fill="([^"]*)"')
VIEW = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')
TILE = 50.0
SCALE = 6


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg")
    parser.add_argument("png")
    args = parser.parse_args()

    text = open(args.svg).read()
    view = VIEW.search(text)
    if not view:
        sys.exit(f"placement_png: no viewBox in {args.svg}")
    columns = int(float(view.group(1)) / TILE) + 1
    lines = int(float(view.group(2)) / TILE) + 1
    used = [[0] * columns for _ in range(lines)]
    bels = [[0] * columns for _ in range(lines)]
    for x, y, fill in RECT.findall(text):
        column, line = int(float(x) / TILE), int(float(y) / TILE)
        bels[line][column] += 1
        if fill not in ("none", "#fff"):
            used[line][column] += 1
    total_used = sum(map(sum, used))
    if total_used == 0:
        sys.exit(f"placement_png: no used bel in {args.svg}")

    # white for an empty tile, dark red for a full one, grey where no bel lies
    rows = []
    for line in range(lines):
        row = []
        for column in range(columns):
            if bels[line][column] == 0:
                pixel = (235, 235, 235)
            else:
                share = used[line][column] / bels[line][column]
                pixel = (255 - int(95 * share), 255 - int(255 * share), 255 - int(255 * share))
            row.extend(pixel * SCALE)
        rows.extend([row] * SCALE)
    write_png(args.png, columns * SCALE, lines * SCALE, rows)
    print(f"placement_png: {total_used} used bels in {columns} x {lines} tiles, {args.png}")


if __name__ == "__main__":
    main()
