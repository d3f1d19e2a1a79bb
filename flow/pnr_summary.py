#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


# nextpnr prints hold violations only when there are some, so a clean result
# counts only after the routed design's own timing analysis is in the log
def hold_result(log_path):
    try:
        log = open(log_path).read().splitlines()
    except OSError as problem:
        return f"log unreadable ({problem})"
    routed = [i for i, line in enumerate(log) if re.match(r"Info: Router[12] time", line)]
    if not routed:
        return "no routing end in the log"
    after = log[routed[-1]:]
    if not any("Max frequency for clock" in line for line in after):
        return "no timing analysis after routing in the log"
    paths = [line for line in after if "Hold/min time violation for" in line]
    counted = [int(m.group(1)) for line in after
               for m in [re.search(r"(\d+) Hold/min time violations", line)] if m]
    if paths or counted:
        return f"{max(counted) if counted else len(paths)} violations"
    return "0 violations in the routed timing analysis"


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
        hold = hold_result(os.path.join(os.path.dirname(path), "pnr.log"))
        lines.append(f"  hold: {hold}")
        if not hold.startswith("0 violations"):
            failed += 1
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
