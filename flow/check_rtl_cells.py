#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


def modules(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return set(MODULE.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", action="append", required=True,
                        help="cell library file of the device, repeated")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    cells = set()
    for path in args.library:
        try:
            cells |= modules(path)
        except OSError as problem:
            print(f"check_rtl_cells: cannot read {path}: {problem}")
            return 1
    if not cells:
        print("check_rtl_cells: the cell library defines no module")
        return 1

    found = 0
    for path in args.rtl:
        try:
            clash = sorted(modules(path) & cells)
        except OSError as problem:
            print(f"check_rtl_cells: cannot read {path}: {problem}")
            return 1
        for name in clash:
            found += 1
            print(f"check_rtl_cells: {path} defines the device cell {name}")
    print(f"check_rtl_cells: {len(args.rtl)} files, {len(cells)} cells, {found} cell definitions")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
