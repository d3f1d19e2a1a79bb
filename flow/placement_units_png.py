#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one colour per unit."""
import argparse
import json
import re
import sys

from placement_png import write_png

SCALE = 5

# tile grid of the LFE5U-85F
GRID = (127, 96)

# first matching prefix wins; banks and cores keep their index so the floorplan can be read
UNITS = [
    (re.compile(r"g_bank\[(\d)\]\.crossing\."), "crossing"),
    (re.compile(r"g_bank\[(\d)\]\."), "bank"),
    (re.compile(r"g_core\[(\d)\]\.port\."), "port"),
    (re.compile(r"g_core\[(\d)\]\."), "core"),
    (re.compile(r"sdram\."), "sdram"),
    (re.compile(r"g_mac\[(\d)\]\."), "mac"),
    (re.compile(r"host_side\."), "host"),
    (re.compile(r"digital_io\."), "dio"),
    # a bank out of context
    (re.compile(r"^lookup\."), "lookup"),
    (re.compile(r"^port_b\."), "port_b"),
]

COLOURS = {
    "bank": [(0, 70, 200), (40, 130, 255), (0, 40, 120), (110, 170, 255)],
    "crossing": [(0, 170, 170)] * 4,
    "core": [(0, 140, 0), (60, 190, 60), (0, 90, 0), (120, 220, 120), (30, 160, 90), (90, 120, 0)],
    "port": [(170, 220, 0)] * 6,
    "sdram": [(240, 120, 0)],
    "mac": [(150, 0, 170), (210, 90, 230)],
    "host": [(230, 200, 0)],
    "dio": [(140, 80, 30)],
    "lookup": [(200, 0, 0)],
    "port_b": [(0, 150, 60)],
    "other": [(130, 130, 130)],
}

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for pattern, unit in UNITS:
        match = pattern.search(name)
        if match:
            index = int(match.group(1)) if match.groups() else 0
            return unit, index
    return "other", 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    modules = design.get("modules", {})
    if not modules:
        sys.exit(f"placement_units_png: no module in {args.routed}")
    cells = next(iter(modules.values())).get("cells", {})

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_units_png: unparsed bel {bel!r} of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        counts = tiles.setdefault((x, y), {})
        key = unit_of(name)
        counts[key] = counts.get(key, 0) + 1
        placed += 1
    if placed == 0:
        sys.exit(f"placement_units_png: no placed cell in {args.routed}")

    width = max(GRID[0], max(x for x, _ in tiles) + 1)
    height = max(GRID[1], max(y for _, y in tiles) + 1)
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            counts = tiles.get((x, y))
            if not counts:
                pixel = (255, 255, 255)
            else:
                unit, index = max(counts, key=counts.get)
                palette = COLOURS[unit]
                pixel = palette[index % len(palette)]
            row.extend(pixel * SCALE)
        rows.extend([row] * SCALE)
    write_png(args.png, width * SCALE, height * SCALE, rows)

    totals = {}
    for counts in tiles.values():
        for (unit, _), count in counts.items():
            totals[unit] = totals.get(unit, 0) + count
    legend = ", ".join(f"{unit} {count}" for unit, count in sorted(totals.items()))
    print(f"placement_units_png: {placed} placed cells, {legend}, {args.png}")


if __name__ == "__main__":
    main()
