#!/usr/bin/env python3
# one out-of-context netlist on several grades and seeds side by side, and the routed Fmax of
# one clock in a table; a run that crashes or leaves no figure fails
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at")
CELLS = re.compile(r"TRELLIS_COMB: +([0-9]+)/")


def run(json, out, grade, seed, freq):
    name = f"grade{grade}_seed{seed}"
    log = out / f"{name}.log"
    cmd = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", str(grade),
           "--out-of-context", "--placer", "static", "--json", str(json), "--freq", str(freq),
           "--timing-allow-fail", "--report", str(out / f"{name}.json"), "-l", str(log)]
    if seed != "default":
        cmd += ["--seed", seed]
    proc = subprocess.run(cmd, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return grade, seed, proc.returncode, log


def figure(log, clock):
    if not log.exists():
        return None, None
    text = log.read_text(errors="replace")
    routed = text.rfind("Info: Routing complete.")
    if routed < 0:
        return None, None
    fmax = [float(m.group(2)) for m in FMAX.finditer(text, routed) if m.group(1) == clock]
    cells = CELLS.findall(text)
    return (fmax[-1] if fmax else None), (int(cells[-1]) if cells else None)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--json", required=True, type=pathlib.Path)
    ap.add_argument("--out", required=True, type=pathlib.Path)
    ap.add_argument("--clock", default="clk_bank")
    ap.add_argument("--freq", default="100")
    ap.add_argument("--grades", nargs="+", default=["8", "7"])
    ap.add_argument("--seeds", nargs="+", default=["default", "1", "2", "3", "4", "5"])
    ap.add_argument("--jobs", type=int, default=12)
    ap.add_argument("--parse-only", action="store_true")
    args = ap.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    runs = [(g, s) for g in args.grades for s in args.seeds]
    codes = {}
    if not args.parse_only:
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            jobs = [pool.submit(run, args.json, args.out, g, s, args.freq) for g, s in runs]
            for job in jobs:
                g, s, code, _ = job.result()
                codes[(g, s)] = code

    status = 0
    rows = []
    print("| Grade | " + " | ".join(args.seeds) + " | mean |")
    print("|---" * (len(args.seeds) + 2) + "|")
    for g in args.grades:
        figs = []
        for s in args.seeds:
            fmax, cells = figure(args.out / f"grade{g}_seed{s}.log", args.clock)
            code = codes.get((g, s), 0)
            if code != 0 or fmax is None:
                why = f"nextpnr exit {code}" if code != 0 else "no figure in the log"
                print(f"FAIL ooc-seeds: grade {g} seed {s}: {why}", file=sys.stderr)
                status = 1
            figs.append(fmax)
            rows.append(f"{g}\t{s}\t{fmax}\t{cells}")
        known = [f for f in figs if f is not None]
        mean = f"{sum(known) / len(known):.1f}" if len(known) == len(figs) else "none"
        print(f"| {g} | " + " | ".join("none" if f is None else f"{f:.2f}" for f in figs)
              + f" | {mean} |")
    (args.out / "summary.tsv").write_text("grade\tseed\tfmax_mhz\ttrellis_comb\n"
                                          + "\n".join(rows) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
