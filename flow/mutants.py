#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

TREE = ["Makefile", "mk", "rtl", "constraints", "doc", "flow", "tests", "model"]
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def copy_tree(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for item in TREE:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(target, item))
        elif os.path.exists(item):
            shutil.copy2(item, target)


def has_target(tree, check):
    result = subprocess.run(["make", "-C", tree, "-n", check], capture_output=True, text=True)
    return "No rule to make target" not in result.stderr


def run_check(tree, check, log):
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", tree, "--no-print-directory", check],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    return result.returncode


# a compiler error, not a failing check, ends the run of a fault that does not build
def does_not_build(log):
    text = open(log, errors="replace").read()
    return re.search(r"^%Error|: error:|syntax error", text, flags=re.M) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--equivalent", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "mutants_equivalent.tsv"))
    args = parser.parse_args()

    # faults shown to be equivalent stay in the table, planted but not run
    equivalent = {}
    for line in open(args.equivalent).read().splitlines():
        if line and not line.startswith("#"):
            fields = line.split("\t")
            if len(fields) != 2 or not fields[1].strip():
                sys.exit(f"{args.equivalent}: expected 'id<TAB>reason': {line!r}")
            equivalent[fields[0]] = fields[1]
    unknown = sorted(set(equivalent) - {row[0] for row in
                     (line.split("\t") for line in open(args.table).read().splitlines()[1:] if line)})
    if unknown:
        sys.exit(f"{args.equivalent}: rows not in the table: {' '.join(unknown)}")

    rows = [line.split("\t") for line in open(args.table).read().splitlines()[1:] if line]
    os.makedirs(args.work, exist_ok=True)
    passed = failed = waiting = 0

    # plant every fault first; the clean checks and the planted runs then share the jobs,
    # each in its own copy of the tree
    planted = {}
    clean_runs = {}
    for number, path, operator, occurrence, check, text in rows:
        tree = os.path.join(args.work, number)
        copy_tree(tree)
        if not has_target(tree, check):
            planted[number] = ("waiting", None)
            continue
        if check not in clean_runs:
            clean = os.path.join(args.work, f"clean_{check}")
            copy_tree(clean)
            clean_runs[check] = (clean, os.path.join(args.work, f"clean_{check}.log"))
        try:
            faults.apply(os.path.join(tree, path), operator, text, int(occurrence), iodb=IODB)
        except faults.FaultError as problem:
            planted[number] = ("unplanted", problem)
            continue
        if number in equivalent:
            planted[number] = ("equivalent", None)
            continue
        planted[number] = ("run", (tree, os.path.join(args.work, f"{number}.log")))

    def timed_run(tree, check, log):
        try:
            return run_check(tree, check, log)
        except subprocess.TimeoutExpired:
            return "timeout"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean_status = {check: pool.submit(timed_run, tree, check, log)
                        for check, (tree, log) in clean_runs.items()}
        planted_status = {}
        for number, path, operator, occurrence, check, text in rows:
            state, detail = planted[number]
            if state == "run":
                planted_status[number] = pool.submit(timed_run, detail[0], check, detail[1])
        clean_status = {check: future.result() for check, future in clean_status.items()}
        planted_status = {number: future.result() for number, future in planted_status.items()}

    # judged in table order, and the check must pass on the clean tree, or a failure proves nothing
    for number, path, operator, occurrence, check, text in rows:
        state, detail = planted[number]
        if state == "waiting":
            waiting += 1
            print(f"{number}: {path} {operator}: not catchable yet, {check} does not exist")
            continue
        if clean_status[check] != 0:
            failed += 1
            print(f"{number}: {check} fails on the clean tree")
            continue
        if state == "unplanted":
            failed += 1
            print(f"{number}: {path} {operator}: cannot plant ({detail}), the row must be redrawn "
                  f"only if its logic was deleted")
            continue
        if state == "equivalent":
            print(f"{number}: {path} {operator}: equivalent, listed ({equivalent[number]})")
            continue
        status = planted_status[number]
        log = detail[1]
        if status == "timeout":
            failed += 1
            print(f"{number}: {check} timed out")
        elif status != 0 and does_not_build(log):
            failed += 1
            print(f"{number}: {path} {operator}: does not build, so {check} proves nothing")
        elif status != 0:
            passed += 1
            print(f"{number}: {path} {operator}: caught by {check}")
        else:
            failed += 1
            print(f"{number}: {path} {operator}: MISSED by {check} on '{text}'")

    print(f"mutants: {waiting} rows wait for their check")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
