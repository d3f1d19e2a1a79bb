#!/usr/bin/env python3
"""Run the ci steps, judge each against the listed misses, print the summary."""
import subprocess
import sys
import os
import time
from pathlib import Path

LISTED = Path(os.environ.get("CI_LISTED_MISSES", Path(__file__).with_name("listed_misses.tsv")))


def read_listed():
    listed = {}
    for number, line in enumerate(LISTED.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            sys.exit(f"{LISTED}:{number}: expected 'step<TAB>reason': {line!r}")
        listed[fields[0].strip()] = fields[1].strip()
    return listed


def main():
    args = sys.argv[1:]
    # steps named with --early start at once beside the others, their output is kept in a log
    # and shown, and judged, at their place in the order
    early = {}
    while len(args) >= 2 and args[0] == "--early":
        early[args[1]] = None
        args = args[2:]
    steps = args
    if not steps:
        sys.exit("no ci steps given")
    missing = sorted(set(early) - set(steps))
    if missing:
        sys.exit("early steps that are not ci steps: " + " ".join(missing))
    listed = read_listed()
    unknown = sorted(set(listed) - set(steps))
    passed, failed, misses, fixed = [], [], [], []
    begin = time.time()
    os.makedirs("build/ci", exist_ok=True)
    for step in early:
        log = open(f"build/ci/{step}.log", "w")
        early[step] = (subprocess.Popen(["make", "--no-print-directory", step],
                                        stdout=log, stderr=subprocess.STDOUT), log, time.time())
    for step in steps:
        print(f"== {step}", flush=True)
        start = time.time()
        if step in early:
            process, log, start = early[step]
            returncode = process.wait()
            log.close()
            print(open(f"build/ci/{step}.log").read(), end="", flush=True)
        else:
            returncode = subprocess.run(["make", "--no-print-directory", step]).returncode
        took = time.time() - start
        ok = returncode == 0
        if ok and step in listed:
            fixed.append(step)
            verdict = "passed, but is listed as a miss"
        elif ok:
            passed.append(step)
            verdict = "passed"
        elif step in listed:
            misses.append(step)
            verdict = "failed, listed miss"
        else:
            failed.append(step)
            verdict = "failed"
        print(f"== {step} {verdict} in {took:.0f} s", flush=True)

    print(f"ci took {time.time() - begin:.0f} s")
    for step in misses:
        print(f"listed miss: {step}: {listed[step]}")
    # a listed step that passes, or a listed step that no longer exists, must leave the list
    for step in fixed:
        print(f"stale listing: {step} passes; remove it from {LISTED.name}")
    for step in unknown:
        print(f"stale listing: {step} is not a ci step; remove it from {LISTED.name}")
    if failed:
        print("failed: " + " ".join(failed))
    failures = len(failed) + len(fixed) + len(unknown)
    print(f"{len(misses)} listed misses")
    print(f"{len(passed)} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
