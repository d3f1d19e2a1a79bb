#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"C '(.*)' (\d+)")
LINE_LIST = re.compile(r"\d+(-\d+)?(,\d+(-\d+)?)*")
LINE_TYPES = ("line", "branch")

# verilator puts no line point on continuous assignments, instances or package functions
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b")
MODULE_CODE = re.compile(r"\b(function|task)\b")


class CoverageError(Exception):
    pass


def normal(path):
    return os.path.normpath(path)


def under(path, root):
    return path == root or path.startswith(root + os.sep)


def decode(text):
    return re.sub(r"%([0-9A-Fa-f]{2})", lambda match: chr(int(match.group(1), 16)), text)


def line_numbers(text, where):
    if not LINE_LIST.fullmatch(text):
        raise CoverageError(f"{where}: line list '{text}' is not understood")
    numbers = set()
    for item in text.split(","):
        first, _, last = item.partition("-")
        first = int(first)
        last = int(last) if last else first
        if first < 1 or last < first:
            raise CoverageError(f"{where}: line range '{item}' is not understood")
        numbers.update(range(first, last + 1))
    return numbers


def read_points(path):
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        raise CoverageError(f"{path}: no such coverage file")
    except (OSError, UnicodeDecodeError) as error:
        raise CoverageError(f"{path}: cannot be read ({error})")

    lines = text.split("\n")
    if lines[0] != HEADER:
        raise CoverageError(f"{path}:1: not a Verilator coverage file")
    if lines[-1] != "":
        raise CoverageError(f"{path}:{len(lines)}: the last line is not complete")

    points = []
    other = defaultdict(int)
    for number, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{number}"
        match = POINT.fullmatch(line)
        if not match:
            raise CoverageError(f"{where}: not a coverage point")
        items = match.group(1).split("\x01")
        if items[0] != "" or len(items) < 2:
            raise CoverageError(f"{where}: not a coverage point")
        fields = {}
        for item in items[1:]:
            key, separator, value = item.partition("\x02")
            if not separator or not key:
                raise CoverageError(f"{where}: field '{item}' has no key and value")
            fields[key] = decode(value)
        for key in ("f", "l", "t"):
            if key not in fields:
                raise CoverageError(f"{where}: no '{key}' field")

        if fields["t"] not in LINE_TYPES:
            other[fields["t"]] += 1
            continue
        if not fields["l"].isdigit() or int(fields["l"]) < 1:
            raise CoverageError(f"{where}: line number '{fields['l']}' is not understood")
        covers = {int(fields["l"])}
        if fields.get("S"):
            covers |= line_numbers(fields["S"], where)
        points.append((normal(fields["f"]), covers, int(match.group(2))))
    return points, other


# a line is covered when any of its points was reached, as verilator_coverage's lcov output
def line_counts(points):
    counts = defaultdict(dict)
    for file, covers, count in points:
        for line in covers:
            counts[file][line] = max(counts[file].get(line, 0), count)
    return counts


# shown only, lines with all their points reached
def full_lines(points):
    least = defaultdict(dict)
    for file, covers, count in points:
        for line in covers:
            least[file][line] = min(least[file].get(line, count), count)
    return {file: sum(1 for count in lines.values() if count > 0) for file, lines in least.items()}


def read_info(path):
    counts = defaultdict(dict)
    file = None
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CoverageError(f"{path}: cannot be read ({error})")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("SF:"):
            file = normal(line[3:])
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if file is None or len(fields) != 2 or not all(field.isdigit() for field in fields):
                raise CoverageError(f"{path}:{number}: line record not understood")
            counts[file][int(fields[0])] = int(fields[1])
    if not counts:
        raise CoverageError(f"{path}: no line record")
    return counts


def has_line_code(text):
    code = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    code = re.sub(r"//[^\n]*", " ", code)
    code = re.sub(r'"(\\.|[^"\\\n])*"', '""', code)
    if PROCEDURAL.search(code):
        return True
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", code, flags=re.S)
    return any(MODULE_CODE.search(body) for body in modules)


def uncovered_areas(file, counts, source_lines):
    areas = []
    start = None
    for line in sorted(counts):
        if counts[line] == 0:
            if start is None:
                start, size = line, 0
            end = line
            size += 1
        elif start is not None:
            areas.append((size, file, start, end))
            start = None
    if start is not None:
        areas.append((size, file, start, end))
    return [(size, file, start, end, source_lines[start - 1].strip()) for size, file, start, end in areas]


def percent(covered, total):
    return math.floor(10000 * covered / total) / 100 if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="rtl line coverage from Verilator coverage data")
    parser.add_argument("data", help="coverage.dat written by the simulation")
    parser.add_argument("sources", nargs="+", help="every source file under the root")
    parser.add_argument("--root", default="rtl", help="folder whose files are judged")
    parser.add_argument("--minimum", type=float, required=True, help="percent of lines covered")
    parser.add_argument("--info", help="verilator_coverage --write-info output to agree with")
    parser.add_argument("--areas", type=int, default=10, help="largest uncovered areas to list")
    args = parser.parse_args()

    root = normal(args.root)
    failures = []
    try:
        points, other = read_points(args.data)
    except CoverageError as error:
        print(f"FAIL: {error}")
        print(f"{root} line coverage not measured, minimum {args.minimum:g} %, fail")
        return 1
    counts = line_counts(points)
    full = full_lines(points)

    # files of the root
    sources = {}
    for path in args.sources:
        file = normal(path)
        if not under(file, root):
            failures.append(f"{file} is not under {root}")
            continue
        try:
            sources[file] = Path(file).read_text().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            failures.append(f"{file} cannot be read ({error})")
    for file in sorted(counts):
        if under(file, root) and file not in sources:
            failures.append(f"{file} has line points and is not among the sources")

    # per file table
    total = covered = fully = 0
    areas = []
    print(f"{'file':44} {'lines':>6} {'covered':>8} {'%':>7} {'all points':>11}")
    for file in sorted(sources):
        lines = counts.get(file, {})
        if not lines:
            if has_line_code("\n".join(sources[file])):
                failures.append(f"{file} has procedural code and no line point in the data")
                print(f"{file:44} {'absent':>6}")
            else:
                print(f"{file:44} {'-':>6} {'-':>8} {'-':>7}  no procedural code")
            continue
        beyond = [line for line in lines if line > len(sources[file])]
        if beyond:
            failures.append(f"{file}: line {min(beyond)} of the data is beyond the end of the file")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        fully += full[file]
        areas += uncovered_areas(file, lines, sources[file])
        print(f"{file:44} {len(lines):6} {hit:8} {percent(hit, len(lines)):7.2f} {full[file]:11}")
    print(f"{'total':44} {total:6} {covered:8} {percent(covered, total):7.2f} {fully:11}")
    for kind, number in sorted(other.items()):
        print(f"{number} points of type {kind} are not line points and were left out")

    # tool agreement
    if args.info:
        try:
            info = read_info(args.info)
            for file in sorted(sources):
                mine = {line: count > 0 for line, count in counts.get(file, {}).items()}
                theirs = {line: count > 0 for line, count in info.get(file, {}).items()}
                if mine != theirs:
                    lines = sorted(line for line in set(mine) | set(theirs)
                                   if mine.get(line) != theirs.get(line))
                    failures.append(f"{file}: {len(lines)} lines disagree with {args.info}, "
                                    f"first at line {lines[0]}")
        except CoverageError as error:
            failures.append(str(error))

    if areas and args.areas > 0:
        print("largest uncovered areas:")
        for size, file, start, end, text in sorted(areas, key=lambda area: -area[0])[:args.areas]:
            span = f"{start}" if start == end else f"{start}-{end}"
            noun = "line" if size == 1 else "lines"
            print(f"  {file}:{span}  {size} {noun}  {text[:60]}")

    if total == 0:
        failures.append(f"no line of {root} in the data")
    elif covered * 100 < args.minimum * total:
        failures.append(f"{percent(covered, total):.2f} % of lines covered, below {args.minimum:g} %")
    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "fail" if failures else "pass"
    print(f"{root} line coverage {percent(covered, total):.2f} % ({covered} of {total} lines), "
          f"minimum {args.minimum:g} %, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: coverage_report stopped: {error!r}")
        sys.exit(1)
