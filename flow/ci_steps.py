#!/usr/bin/env python3
"""Run the ci steps, judge each against the listed misses, print the summary."""
import argparse
import os
import subprocess
import sys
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


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=1, help="job slots shared by the running steps")
    parser.add_argument("--early", action="append", default=[], help="step started ahead of the others")
    parser.add_argument("--chain", action="append", default=[],
                        help="comma-separated steps that share outputs, run one after another")
    parser.add_argument("--slots", action="append", default=[],
                        help="step=n, a step that runs n jobs of its own")
    parser.add_argument("steps", nargs="*")
    args = parser.parse_args()
    if not args.steps:
        sys.exit("no ci steps given")
    if args.jobs < 1:
        sys.exit("--jobs must be at least 1")

    known = set(args.steps)
    missing = sorted(set(args.early) - known)
    if missing:
        sys.exit("early steps that are not ci steps: " + " ".join(missing))

    # a step waits for the step before it in its chain
    after = {}
    for chain in args.chain:
        members = [step for step in chain.split(",") if step]
        unknown = sorted(set(members) - known)
        if unknown:
            sys.exit("chained steps that are not ci steps: " + " ".join(unknown))
        for before, step in zip(members, members[1:]):
            if step in after:
                sys.exit(f"step {step} is in two chains")
            after[step] = before

    slots = {}
    for item in args.slots:
        step, _, count = item.partition("=")
        if step not in known or not count.isdigit() or not 1 <= int(count) <= args.jobs:
            sys.exit(f"--slots {item}: expected a ci step and 1 to {args.jobs} slots")
        slots[step] = int(count)
    return args, after, slots


def main():
    args, after, slots = read_arguments()
    steps = args.steps
    listed = read_listed()
    unknown = sorted(set(listed) - set(steps))
    passed, failed, misses, fixed = [], [], [], []
    begin = time.time()
    os.makedirs("build/ci", exist_ok=True)

    # early steps start first, then the rest in ci order; every output is kept in a log and
    # shown, and judged, at the step's place in the order
    waiting = list(dict.fromkeys(args.early + steps))
    running = {}
    finished = {}

    def start_ready():
        free = args.jobs - sum(slots.get(step, 1) for step in running)
        for step in list(waiting):
            need = slots.get(step, 1)
            if step in after and after[step] not in finished:
                continue
            if need > free and running:
                continue
            log = open(f"build/ci/{step}.log", "w")
            process = subprocess.Popen(["make", "--no-print-directory", step],
                                       stdout=log, stderr=subprocess.STDOUT)
            running[step] = (process, log, time.time())
            waiting.remove(step)
            free -= need

    def collect():
        for step, (process, log, start) in list(running.items()):
            if process.poll() is not None:
                log.close()
                finished[step] = (process.returncode, time.time() - start)
                del running[step]

    for step in steps:
        while step not in finished:
            start_ready()
            time.sleep(0.2)
            collect()
        print(f"== {step}", flush=True)
        print(open(f"build/ci/{step}.log", errors="replace").read(), end="", flush=True)
        returncode, took = finished[step]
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
