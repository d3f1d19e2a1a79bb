#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--diagnostic", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    lines = []
    failed = 0
    if args.diagnostic:
        lines.append("DIAGNOSTIC run with --timing-allow-fail: not a sign-off result")
    for path in args.reports:
        run = os.path.basename(os.path.dirname(path))
        try:
            report = json.load(open(path))
            fmax = report["fmax"]
            utilization = report["utilization"]
        except (OSError, ValueError, KeyError) as problem:
            lines.append(f"{run}: report unreadable ({problem})")
            failed += 1
            continue
        lines.append(f"{run}")
        lines.append(f"  {'clock':<34} {'achieved':>10} {'constraint':>10}")
        for clock, figures in sorted(fmax.items()):
            achieved, constraint = figures["achieved"], figures["constraint"]
            mark = "" if achieved >= constraint else "  FAIL"
            if mark:
                failed += 1
            lines.append(f"  {clock:<34} {achieved:10.2f} {constraint:10.2f}{mark}")
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
            if kind in utilization:
                used, available = utilization[kind]["used"], utilization[kind]["available"]
                lines.append(f"  {kind:<34} {used:>6} of {available:<6} {100.0 * used / available:5.1f} %")
    lines.append(f"{len(args.reports)} runs, {failed} failures")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if failed and not args.diagnostic else 0


if __name__ == "__main__":
    sys.exit(main())
