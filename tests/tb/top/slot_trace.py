#!/usr/bin/env python3

import argparse
import bisect
import collections
import sys

JOBS = {0: "sweep", 1: "install", 2: "entry", 3: "scrub", 4: "inject", 5: "flush"}
READ_SLOT_NS = 120
HEAD_LEAD_NS = 20


# one event a line, time in ps, then a letter and its fields
#   T start|end phase         phase marker of the testbench
#   D slot read write core place bank
#                             slot decision, one cycle before the slot starts
#   F bank core               fill placed at the slot side, head of its crossing
#   W bank core place flush   write place filled, C bank core place  write place freed
#   B bank core               miss booked, R bank core  load returned to stage 1
#   N bank core               store refused
#   P bank kind index         port B job started, kind as port_b_kind_t
#   E bank                    port B idle again
#   I bank core               install done, V bank core  victim placed
#   M bank kind core          message to the slot side, A bank kind core  answer taken
#   L core address            bank load sent, Q core  answer, S core address  store posted
def read_trace(path):
    events = []
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) < 2:
                continue
            events.append((int(fields[0]) // 1000, fields[1], fields[2:]))
    return events


def phases(events):
    found = []
    start = None
    for time, kind, fields in events:
        if kind != "T":
            continue
        text = " ".join(fields[1:])
        if fields[0] == "start":
            start = (time, text)
        elif fields[0] == "end" and start is not None and start[1] == text:
            found.append((text, start[0], time))
            start = None
    return found


# port B cycles a frame of each bank by job kind, from each job's start to its end
def port_b_budget(window, frames, out):
    if len(frames) < 2:
        return
    cycle = 1000 / 75
    span = frames[-1] - frames[0]
    ordered = sorted(window, key=lambda e: (e[0], e[1] != "E"))
    busy = collections.defaultdict(collections.Counter)
    running = {}
    for t, k, f in ordered:
        if k == "P":
            running[f[0]] = (t - cycle, JOBS.get(int(f[1]), f[1]))
        elif k == "E" and f[0] in running:
            begin, job = running.pop(f[0])
            lo, hi = max(begin, frames[0]), min(t - cycle, frames[-1])
            if hi > lo:
                busy[f[0]][job] += hi - lo
    count = len(frames) - 1
    if running and not busy:
        print("  FAIL port B: the trace has job starts and no job ends, so no budget is given", file=out)
    for bank in sorted(busy):
        shown = ", ".join(f"{job} {used / cycle / count:.1f}" for job, used in sorted(busy[bank].items()))
        idle = (span - sum(busy[bank].values())) / cycle / count
        print(f"  port B of bank {bank}, clk_bank cycles a frame: {shown}, idle {idle:.1f}", file=out)


def summary(events, name, first, last, out):
    window = [e for e in events if first <= e[0] <= last]
    frames = [t + 10 for t, k, f in window if k == "D" and f[0] == "0"]
    carried = collections.defaultdict(dict)
    for t, k, f in window:
        if k == "D" and int(f[0]) < 6:
            index = bisect.bisect_right(frames, t + 10) - 1
            if index >= 0:
                carried[int(f[0])][index] = f[1] == "1"

    # each fill from its line answer to its install, with the port B job it waited behind
    fills = []
    open_fill = {}
    last_job = {}
    for t, k, f in window:
        if k == "A" and f[1] == "1":
            open_fill[(f[0], f[2])] = {"core": int(f[2]), "bank": int(f[0]), "line": t,
                                       "start": None, "behind": None, "replays": 0}
        elif k == "P":
            if f[1] == "1" and (f[0], f[2]) in open_fill:
                record = open_fill[(f[0], f[2])]
                record["start"] = t
                job = last_job.get(f[0])
                if job is not None and t - job[0] < 400:
                    record["behind"] = job[1:]
            last_job[f[0]] = (t, JOBS.get(int(f[1]), f[1]), int(f[2]))
        elif k == "R" and (f[0], f[1]) in open_fill:
            open_fill[(f[0], f[1])]["replays"] += 1
        elif k == "I" and (f[0], f[1]) in open_fill:
            record = open_fill.pop((f[0], f[1]))
            record["done"] = t
            fills.append(record)

    # fill placed at the slot side against the head deadline of the core's read slot
    slack = collections.defaultdict(collections.Counter)
    for t, k, f in window:
        if k != "F":
            continue
        core = int(f[1])
        index = bisect.bisect_right(frames, t) - 1
        for j in (index, index + 1):
            if 0 <= j < len(frames):
                deadline = frames[j] + READ_SLOT_NS * core - HEAD_LEAD_NS
                if deadline >= t:
                    slack[core][(deadline - t) // 20 * 20] += 1
                    break

    print(f"{name}: {len(frames)} frames", file=out)
    for core in range(6):
        slots = carried[core]
        used = [i for i in sorted(slots) if slots[i]]
        steady = [i for i in sorted(slots) if used and used[0] <= i <= used[-1]]
        idle = [i for i in steady if not slots[i]]
        own = [r for r in fills if r["core"] == core and r["start"] is not None]

        # an idle slot is charged to the fill before it when that install started late and
        # the core's first hit waited for it
        delayed = 0
        lines = [r["line"] for r in own]
        for i in idle:
            j = bisect.bisect_left(lines, frames[i]) - 1
            if j >= 0 and own[j]["start"] - own[j]["line"] >= 100 and own[j]["replays"] > 0:
                delayed += 1
        waits = collections.Counter(min((r["start"] - r["line"]) // 50 * 50, 300) for r in own)
        behind = collections.Counter(
            f"{r['behind'][0]} of core {r['behind'][1]}" for r in own
            if r["behind"] is not None and r["start"] - r["line"] >= 100)
        replayed = sum(1 for r in own if r["replays"] > 0)
        near = sum(n for s, n in slack[core].items() if s < 100)
        print(f"  core {core}: read slots {len(steady)}, idle {len(idle)} ({delayed} behind a "
              f"hit held for an install started 100 ns or more late), fills {len(own)}, "
              f"first hit returned to stage 1 in {replayed}, install waits (ns) "
              f"{dict(sorted(waits.items()))}, behind {dict(behind)}, "
              f"placed less than 100 ns before the head deadline {near}", file=out)
    port_b_budget(window, frames, out)


def main():
    parser = argparse.ArgumentParser(description="read slots and installs of each worst-case phase")
    parser.add_argument("trace")
    args = parser.parse_args()
    events = read_trace(args.trace)
    found = phases(events)
    if not found:
        print(f"FAIL {args.trace}: no phase markers, so no phase can be summarized")
        return 1
    for name, first, last in found:
        summary(events, name, first, last, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
