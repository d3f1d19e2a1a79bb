#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

SEED = 20240601
HEADER = "id\tfile\toperator\toccurrence\tcheck\tline"

# one constraint row per draw at least, the rest from the rtl
LPF_FILE = "constraints/ctrl_top.lpf"
RTL_GLOB = "rtl/*/*.sv"
NOT_RTL = set()


# the testbench that contains each area's rtl
AREA_CHECKS = {"core": "sim-core", "host": "sim-qspi", "sdram": "sim-sdram", "bank": "sim-bank",
               "port": "sim-port", "common": "sim-port", "top": "sim-top", "eth": "sim-eth",
               "dio": "sim-dio"}


def check_for(path, line):
    if path == LPF_FILE:
        return "check-lpf"
    if path == "rtl/top/clock_reset.sv":
        return "check-lpf" if pll_setting(line.strip()) else "sim-reset"
    return AREA_CHECKS.get(path.split("/")[1], "sim-top")


# rtl rows are drawn only from files that their check's commands name
check_files = {}


def has_target(check, path):
    if check not in check_files:
        result = subprocess.run(["make", "-n", "-B", check], capture_output=True, text=True)
        check_files[check] = set(re.findall(r"rtl/\w+/\w+\.sv", result.stdout)) \
            if result.returncode == 0 else set()
    return path in check_files[check]


def pll_setting(text):
    return re.match(r"\.CLK\w*_(DIV|CPHASE|FPHASE)\(\d", text) is not None


# logic lines only: assignments and conditions, never declarations
def statement(text):
    if re.match(r"(input|output|inout|logic|wire|localparam|parameter|typedef|module|import)\b",
                text):
        return False
    return re.search(r"<=|\bif\s*\(|\bassign\b|[^=!<>]=[^=]", text) is not None


def candidates(path, operators, only=None):
    lines = open(path, encoding="utf-8").read().split("\n")
    found = []
    seen = {}
    for index, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("//") or text.startswith("#"):
            continue
        if path != LPF_FILE and not pll_setting(text) and not statement(text):
            continue
        seen[text] = seen.get(text, 0) + 1
        for operator in operators:
            trial = list(lines)
            try:
                faults.OPERATORS[operator](trial, index, iodb=faults_iodb)
            except (faults.FaultError, IndexError, KeyError):
                continue
            if only is not None and not only(text):
                continue
            if trial != lines:
                found.append((path, operator, seen[text], text))
    return found


faults_iodb = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="flow/mutants.tsv")
    parser.add_argument("--lpf-rows", type=int, default=2)
    parser.add_argument("--pll-rows", type=int, default=1)
    parser.add_argument("--rtl-rows", type=int, default=4)
    parser.add_argument("--areas", help="draw rtl rows only from these areas, comma separated")
    args = parser.parse_args()

    rows = []
    if os.path.exists(args.table):
        rows = [line for line in open(args.table).read().splitlines()[1:] if line]
    taken = {tuple(row.split("\t")[1:4]) + (row.split("\t")[5],) for row in rows}

    # the draw depends on the seed and the rows already drawn, never on the clock
    generator = random.Random(SEED + len(rows))
    lpf_pool = candidates(LPF_FILE, faults.LPF_OPERATORS)
    pll_pool = candidates("rtl/top/clock_reset.sv", ["off_by_one"], only=pll_setting)
    rtl_pool = []
    for path in sorted(glob.glob(RTL_GLOB)):
        if args.areas and path.split("/")[1] not in args.areas.split(","):
            continue
        if (not path.endswith("_pkg.sv") and path not in NOT_RTL
                and has_target(check_for(path, ""), path)):
            rtl_pool += [entry for entry in candidates(path, faults.RTL_OPERATORS)
                         if not pll_setting(entry[3])]

    new = []
    for pool, count in ((lpf_pool, args.lpf_rows), (pll_pool, args.pll_rows),
                        (rtl_pool, args.rtl_rows)):
        pool = [entry for entry in pool
                if (entry[0], entry[1], str(entry[2]), entry[3]) not in taken]
        for path, operator, occurrence, text in generator.sample(pool, min(count, len(pool))):
            new.append((path, operator, occurrence, check_for(path, text), text))

    with open(args.table, "w") as handle:
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write(row + "\n")
        # a row that left the table keeps its id unused
        first = max([int(row.split("\t")[0][1:]) for row in rows] + [0]) + 1
        for number, (path, operator, occurrence, check, text) in enumerate(new, first):
            handle.write(f"m{number:02d}\t{path}\t{operator}\t{occurrence}\t{check}\t{text}\n")
    print(f"draw_mutants: {len(rows)} rows kept, {len(new)} added")


if __name__ == "__main__":
    main()
