#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

CASES = [
    ("halve_frequency", 'FREQUENCY NET "clk_bank" 75 MHz;'),
    ("swap_sites", 'LOCATE COMP "sdram_dq[0]" SITE "C23";'),
    ("change_io_type", 'IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;'),
    ("delete_line", 'LOCATE COMP "rgmii1_txd[2]" SITE "R4";'),
    ("move_to_other_bank", 'LOCATE COMP "qspi_cs_n" SITE "B11";'),
    ("delete_line", 'FREQUENCY PORT "rgmii0_rxc" 125 MHz;'),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    iodb = command[command.index("--iodb") + 1] if "--iodb" in command else None

    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0
    clean = subprocess.run(command + ["--lpf", args.lpf], capture_output=True, text=True)
    if clean.returncode != 0:
        print("check_lpf fails on the committed constraints, faults cannot be judged")
        failed += 1

    for number, (operator, text) in enumerate(CASES, 1):
        copy = os.path.join(args.work, f"case{number}.lpf")
        shutil.copyfile(args.lpf, copy)
        try:
            faults.apply(copy, operator, text, iodb=iodb)
        except faults.FaultError as problem:
            print(f"case {number} {operator}: cannot plant: {problem}")
            failed += 1
            continue
        result = subprocess.run(command + ["--lpf", copy], capture_output=True, text=True)
        found = [line for line in result.stdout.splitlines()
                 if "errors" not in line and "note:" not in line]
        if result.returncode != 0:
            passed += 1
            print(f"case {number} {operator}: caught ({found[0] if found else 'no message'})")
        else:
            failed += 1
            print(f"case {number} {operator}: MISSED on '{text}'")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
