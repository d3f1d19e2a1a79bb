#!/usr/bin/env python3
"""Fail when the packed design needs more of any resource than the device has."""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")


def check(log_text):
    lines = log_text.splitlines()
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        return ["no 'Device utilisation' section in the pack log"]
    errors, rows = [], 0
    for line in lines[start + 1:]:
        if not line.startswith("Info: \t"):
            break
        match = ROW.match(line)
        if not match:
            errors.append(f"unparsed utilisation line: {line!r}")
            continue
        rows += 1
        name, used, total = match.group(1), int(match.group(2)), int(match.group(3))
        if used > total:
            errors.append(f"{name}: {used} used, the device has {total} ({100 * used // total} %)")
    if rows == 0:
        errors.append("the 'Device utilisation' section has no rows")
    return errors


def negative():
    good = "Info: Device utilisation:\nInfo: \t        TRELLIS_COMB:   100/  83640     0%\n"
    cases = {
        "over capacity": good.replace("100/", "83641/").replace("0%", "100%"),
        "no section": "Info: nothing here\n",
        "unparsed row": good + "Info: \t        TRELLIS_FF: many\n",
    }
    failed = 0
    if check(good):
        print("check_utilization negative: a good log was rejected")
        failed += 1
    for name, text in cases.items():
        if check(text):
            print(f"check_utilization negative: {name}: caught")
        else:
            print(f"check_utilization negative: {name}: NOT caught")
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--negative", action="store_true")
    args = parser.parse_args()
    if args.negative:
        return 1 if negative() else 0
    if not args.log:
        parser.error("the pack log is required")
    errors = check(Path(args.log).read_text())
    for error in errors:
        print(f"check_utilization: {error}")
    print(f"check_utilization: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
