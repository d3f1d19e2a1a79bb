# Worst-case traffic at the top level

The top-level testbench runs three worst-case phases on the real image before its other
phases, with refresh on: a summing loop and a streaming loop on sets shared by the six cores,
and the streaming loop on sets of each core's own. In the last one every line misses (checked
by counting fills on the SDRAM pins) and every fill evicts a dirty line of the same core. The
host clears and reads the latency monitors around each phase. `make sim-top` runs four passes
per phase, `make sim-top-worst` runs 100, and the rate is taken from the second pass on. The
runs below were made on the main line at commit 5dfa7ea with the testbench of this record.

| Phase, run | Monitor MAX | OVER | Words read per core | Fills per core |
|---|---|---|---|---|
| own sets, streaming, 4 passes | 1,480 to 2,160 ns | 0 | 17.43 MB/s | 17.30 to 17.56 MB/s |
| own sets, streaming, 100 passes | 2,120 to 2,160 ns | 0 | 15.98 MB/s | 15.98 MB/s |
| shared sets, streaming, 4 passes | 1,460 to 2,160 ns | 0 | 16.92 to 18.91 MB/s | 13.38 to 17.61 MB/s |
| shared sets, streaming, 100 passes | 2,140 to 2,160 ns | 0 | 15.53 to 15.59 MB/s | 15.46 to 15.56 MB/s |
| shared sets, summing, 4 passes | 200 to 2,120 ns | 0 | 11.04 to 19.91 MB/s | 0 to 8.99 MB/s |
| shared sets, summing, 100 passes | 2,080 to 2,140 ns | 0 | 9.15 to 10.48 MB/s | 7.89 to 8.99 MB/s |

The 2.5 µs bound holds in every phase of both runs. The rate does not hold over 100 passes.

## Lost read slots

A core that reads its lines in sequence sends its first hit on a new line before that line is
installed. Times from the start of the core's read slot, measured on an ordinary line:

| Event | ns |
|---|---|
| S2B_FILL_LINE taken by the bank | 200 |
| FILL_CRIT answer at the core side of the port | 200 |
| First hit sent by the port (after one load from the held half) | 360 |
| First hit in stage 5, install ends in the same cycle, load returned to stage 1 | 467 |
| First hit answered after the install | 600 |
| Second and third hits answered | 940, 1,260 |
| Store, then the next line's miss sent | 1,420, 1,480 |
| Next FILL placed at the head of the fill crossing | 1,630 |
| Head deadline of the next read slot (two cycles before it) | 1,760 |

The install starts 20 to 50 ns after the line is taken and lasts 240 ns, so it ends just as the
first hit reaches stage 5, and every first hit waits for it (3,000 to 3,200 of 3,200 fills per
core in the 100-pass run). The slack left at the fill crossing is 110 to 170 ns on an ordinary
line. The last line of each group of four also runs the loop's add, addi and bnez, which cost
100 ns, and leaves 20 to 60 ns.

The install starts later when port B is busy as the line arrives. Two jobs do this: the
port B drain of another core's store (the loop stores into each line it has read, and that
entry drains in the next frame, when another core may read the same bank), and the install of
the core whose read slot comes just before, in the same bank. The install then starts 120 to
170 ns after the line is taken instead of 20 to 50 ns, and the first hit waits with it. On the
last line of a group that is more than the slack, and the read slot is lost. Whether cores meet
in one bank depends on their phase against each other, which the frame does not fix. Over four
passes, and in a 24-pass run (CONFIG word 3100023f), the cores fell into an order in which 7 of
4,608 installs waited. In the 100-pass run
they fell into one in which a fifth of them did, and four of every 36 frames were lost, which
is 32 × 32 B / (36 × 1.78 µs) = 15.98 MB/s.

The trace of the 100-pass run (`make sim-top-worst TOP_TB_TRACE=build/tests/top/worst/trace.txt`,
summarized by `tests/tb/top/slot_trace.py`) shows it for every core. The figure in
parentheses charges an idle slot to the previous fill when that install started 100 ns or more
late and the first hit waited for it. About one idle slot a pass falls at the end of a pass
(below), where the install before it may also have been late.

```
own sets, streaming loop: 3653 frames
  core 0: read slots 3599, idle 399 (399 behind a hit held for an install started 100 ns or more late), fills 3200, first hit returned to stage 1 in 3000, install waits (ns) {0: 2101, 100: 1099}, behind {'entry of core 3': 1099}, placed less than 100 ns before the head deadline 1099
  core 3: read slots 3600, idle 400 (301 behind a hit held for an install started 100 ns or more late), fills 3200, first hit returned to stage 1 in 3200, install waits (ns) {0: 2799, 150: 401}, behind {'install of core 2': 401}, placed less than 100 ns before the head deadline 700
shared sets, streaming loop: 3748 frames
  core 1: read slots 3696, idle 496 (495 behind a hit held for an install started 100 ns or more late), fills 3200, first hit returned to stage 1 in 3200, install waits (ns) {0: 2111, 100: 991, 150: 98}, behind {'entry of core 5': 1, 'entry of core 0': 1, 'entry of core 4': 989, 'install of core 0': 98}, placed less than 100 ns before the head deadline 946
```

Neither the slot side nor the core port is involved. In the own-sets phase of that run each
of the 19,200 fills was carried by the first read slot whose head deadline it met, every
eviction was written within two frames (the core's next fill in the same bank comes four
frames later), and no store was refused.

## Fix

The fix is in the cache bank. A load whose line has a fill taken but not yet installed (miss
entry MISS_FILLED) is answered in stage 5 from the fill line memory, with the buffered bytes
merged over it as for an eviction buffer line, and is no longer returned to stage 1. Stage 3
reads the fill line's block RAM on a second copy, addressed by the owner of the matched fill
and the dword, and the word takes the path of an eviction buffer word to stage 5. The line is
written a dword a cycle over four cycles from its take, so a read made before the take or at
the edge of one of those writes is not used (Cache bank out of context, Loads of a taken fill
line).

The rule was first tried on a copy of the earlier bank outside the tree, with the fill line in
flip-flops, and gave the same rates as the bank now does. The runs below were made with the
same image and testbench on the main line at commit 65b68bb, before and after the change.

| Phase, 100 passes | Words read, before | Words read, after | Monitor MAX, before | Monitor MAX, after |
|---|---|---|---|---|
| own sets, streaming | 15.98 MB/s | 17.43 MB/s | 2,120 to 2,160 ns | 1,580 to 2,080 ns |
| shared sets, streaming | 15.53 to 15.59 MB/s | 17.43 to 17.44 MB/s | 2,140 to 2,160 ns | 1,580 to 2,060 ns |
| shared sets, summing | 9.15 to 10.48 MB/s | 9.52 to 12.03 MB/s | 2,080 to 2,140 ns | 2,140 to 2,160 ns |

```
NOTE worst case on own sets, streaming loop, cache bank, core 0: MAX 1580 ns, OVER 0, COUNT 25600, words read 17.43 MB/s, fills 3200 at 17.44 MB/s
NOTE worst case on shared sets, streaming loop, cache bank, core 1: MAX 2060 ns, OVER 0, COUNT 25600, words read 17.43 MB/s, fills 3200 at 17.44 MB/s
123 passed, 6 failed
```

| Run | Before | After |
|---|---|---|
| `make sim-top-worst` | 111 passed, 18 failed | 123 passed, 6 failed |
| `make sim-top` | 184 passed, 9 failed | 185 passed, 8 failed |

The trace of the run after the change shows no first hit returned to stage 1 on any core in
any phase, and 99 idle read slots per core in each streaming phase, one a pass (below).
Installs still start late, up to 300 ns behind the install of the core before, and cost no slot.
The traced run, whose testbench has one check more (the trace file), closed with `124 passed,
6 failed`.

```
own sets, streaming loop: 3351 frames
  core 5: read slots 3299, idle 99 (0 behind a hit held for an install started 100 ns or more late), fills 3200, first hit returned to stage 1 in 0, install waits (ns) {300: 3200}, behind {'install of core 4': 3200}, placed less than 100 ns before the head deadline 0
shared sets, streaming loop: 3351 frames
  core 5: read slots 3267, idle 99 (0 behind a hit held for an install started 100 ns or more late), fills 3168, first hit returned to stage 1 in 0, install waits (ns) {0: 11, 50: 6, 150: 392, 200: 2367, 300: 392}, behind {'install of core 4': 3151}, placed less than 100 ns before the head deadline 0
```

Every streaming check now passes over 100 passes, on own and shared sets, and the six summing
checks of `sim-top-worst` still fail. In `sim-top` the four summing checks still fail, and the
tail's measured traffic fails on four cores instead of five. Which cores miss in that tail
depends on how they line up, and core 3 fails there after the change where it passed before,
so the one check fewer is not a gain of the change. The fill answers, the slot frame and the
paths of the latency tables (Controller image specification, Miss latency bound) are unchanged,
so the bound stays at 2,410 ns for a direct miss and 2,480 ns for an attached load. The change
only shortens loads that the tables leave out.

One slot a pass is still lost, at the end of each pass, where the firmware returns from the
streaming routine, steps its pass loop and calls it again. From the store of a pass's last
line to the first load of the next pass takes 880 ns against 160 ns at the end of a group.
The 720 ns (36 core cycles) more exceed the 120 to 160 ns of slack that the end of a group
kept in the trial on the earlier bank, which was not measured again. That gives 32 × 32 B / (33 × 1.78 µs) = 17.43 MB/s, above 16 MB/s, and
is the cost of the test loop, not of the memory system.

## SDRAM comparison after the final flush

The comparison used to ask for more than 100 records, and a tail-only image (the worst-case
run) makes 48. It now counts the records that the cores made, read back from their
scratchpads, and requires that count to equal the number held by the reference model's
signatures, with every record equal in SDRAM. The predicted count must also reach a floor of
48 for a tail-only image and 101 for a full run, so a reference without records cannot pass.
A self-check of that rule against a count one off, a prediction below its floor and a
differing word runs at the start of every run. A CI run with one record offset cleared in
core 2's reference signature failed as it must:

```
FAIL core 2 sdram records read by the core equal the reference model (1 words differ)
FAIL sdram contents after the flush equal the reference model (133 records predicted, 134 made by the cores, at least 101, 0 words differ)
181 passed, 11 failed
```

| Run | Before | After |
|---|---|---|
| `make sim-top` | 183 passed, 9 failed | 184 passed, 9 failed |
| `make sim-top-worst` | 109 passed, 19 failed | 111 passed, 18 failed |
| comparison in `sim-top-worst` | 48 words, fails | 48 records predicted, 48 made by the cores, at least 48, passes |

Before the bank change, `sim-top` failed the nine rate checks of the summing loop, and
`sim-top-worst` its six summing checks and the twelve streaming checks. The worst-case run took
252 to 348 s of wall time against 60 to 83 s for the CI run, depending on the load of the
machine.

## Not checked

The rule of the bank change has not been added to the pipeline model. The four-pass result on
own sets depends on how the cores happen to line up. A firmware change that added two stores
after the worst-case phases, and with them moved the code that runs before, made the CI run
lose slots on own sets too (15.98 MB/s), so the CI figure of 17.43 MB/s on the main line is not
a margin. The rate with refresh off and any run
with the image's real timing were not made.

## Rerun after the crossing and bank timing changes

`make sim-top-worst` was run again on commit 155e128, which registers the answer head in every
bank crossing (a clk_bank cycle on every answer), decides the line store enables a cycle ahead
and carries the bank's third timing cut. It took 263 s and closed with `123 passed, 6 failed`,
the six failures being the summing loop's rate checks, as before.

| Phase, 100 passes | Largest monitor reading | OVER | Words read | Fills |
|---|---|---|---|---|
| shared sets, summing | 2,140 to 2,180 ns | 0 | 9.20 to 11.27 MB/s | 7.14 to 8.99 MB/s |
| shared sets, streaming | 1,440 to 1,880 ns | 0 | 17.43 to 17.48 MB/s | 17.42 to 17.44 MB/s |
| own sets, streaming | 1,580 to 2,100 ns | 0 | 17.43 MB/s | 17.44 MB/s |

The largest reading rose from 2,160 to 2,180 ns, still 320 ns inside 2.5 µs and below the
arithmetic of 2,437 and 2,493 ns. No run with the image's routed timing was made.

## Load completion in the answer cycle

The summing loop lost every second read slot because the core tile registered the port's
answer once more before the load completed, so every SDRAM load cost a core cycle beyond the
port's answer, eight per line of the loop. Commit 604b451 completes a port load in the cycle in
which cp_rsp_valid arrives, with cp_rsp.rdata as its data. A load from the held half now takes
three core cycles instead of four. The latency monitors count to cp_rsp_valid, so their
readings do not move.

Times from the start of core 0's read slot in the summing loop on shared sets, from the trace
of `make sim-top TOP_TB_TRACE=build/tests/top/ci/trace.txt` (93 frames, the two most common
timelines):

| Event | ns |
|---|---|
| FILL_CRIT answer at the core side of the port | 220 |
| Hits sent by the port | 340, 620 to 640, 940 to 960 |
| Hits answered | 500 to 520, 780 to 800, 1,100 to 1,120 |
| Store of the sum posted | 1,340 to 1,360 |
| Next line's miss sent | 1,480 to 1,500 |
| Next FILL at the head of the fill crossing | 1,630 to 1,650 |
| Head deadline of the next read slot | 1,760 |

The streaming loop on own sets sends its next miss at 1,240 to 1,260 ns and places its FILL at
1,390 to 1,410 ns, 350 to 370 ns ahead of the deadline, against 110 to 170 ns before.

| Phase, 100 passes (`make sim-top-worst`) | Words read, 155e128 | Words read, 604b451 | Largest monitor reading, 604b451 |
|---|---|---|---|
| shared sets, summing | 9.20 to 11.27 MB/s | 17.43 to 17.47 MB/s | 2,140 to 2,160 ns |
| shared sets, streaming | 17.43 to 17.48 MB/s | 17.43 to 17.45 MB/s | 1,460 to 2,140 ns |
| own sets, streaming | 17.43 MB/s | 17.43 MB/s | 1,740 to 2,120 ns |

```
NOTE worst case on shared sets, summing loop, cache bank, core 5: MAX 2160 ns, OVER 0, COUNT 25600, words read 17.43 MB/s, fills 3200 at 17.44 MB/s
NOTE worst case on own sets, streaming loop, cache bank, core 0: MAX 2120 ns, OVER 0, COUNT 25600, words read 17.43 MB/s, fills 3200 at 17.44 MB/s
129 passed, 0 failed
```

| Run | 155e128 | 604b451 |
|---|---|---|
| `make sim-top` | 185 passed, 8 failed | 193 passed, 0 failed |
| `make sim-top-worst` | 123 passed, 6 failed | 129 passed, 0 failed (212 s) |

Commit 8439da6, whose bank crossings clear their ends only while both sides are cleared, gives
the same rates and monitor readings in `make sim-top-worst` (129 passed, 0 failed, 231 s).

The summing loop still loses one slot a pass, where the firmware steps its pass loop. The worst
case of the specification's Sequential reading, with every hit behind five ports, leaves no
core cycle for any loop, and no run has produced that case. No run with the image's routed
timing was made.

## Long tail run

`make sim-top-long` on the final RTL (commit 8439da6's, run from the commit of this section)
runs the top-level testbench with CONFIG word 0006083f: no early phases, and a tail of 8
measured streaming passes on each core's own sets followed by 6 unmeasured ones (12 on core 5),
through the testbench's later phases (bank reset, receive clock loss, SDRAM side reset). It
simulated 6,157.6 µs in 66 s.

```
monitor 2 before the bank reset: max 2140 ns, count 827, over 0
monitor 1 during the rx clock loss: max 2160 ns, count 2756, over 0
core 1 words read in the short worst-case run: 18.03 MB/s (1792 words, 397.6 us)
core 3 words read in the short worst-case run: 17.47 MB/s (1792 words, 410.2 us)
115 passed, 0 failed
```

| Figure | Six monitors or cores |
|---|---|
| MAX before the bank reset | 1,960 to 2,140 ns, OVER 0 |
| MAX after the bank reset, tail traffic | 2,140 ns, OVER 0 |
| MAX during the receive clock loss | 2,140 to 2,160 ns, OVER 0 |
| Words read, 7 measured passes | 17.47 to 18.03 MB/s |

The run has 115 checks against 193 of `sim-top` because it leaves out the three early phases.

## Every core in one bank

A phase added to `sim-top-worst` (CONFIG bit 23) and run alone by `make release-top-one-bank`
(50 passes) loads with a stride of four lines, so that every miss of every core is in bank 0
and then in bank 3, after eight passes that make every line dirty, so every fill evicts a dirty
line. Each phase checks every monitor's MAX against 2,500 ns and OVER 0, the words-read rate
against 16 MB/s, one fill on the pins per line read, and one write in the core's own write slot
per fill. A bound lowered to 1,000 ns (`TOP_TB_RUN_ARGS=+plant_bound_ns=1000`) adds six failing
latency checks, as it must.

| Run | Bank | MAX (ns) / OVER, cores 0 to 5 | MB/s, cores 0 to 5 |
|---|---|---|---|
| bank of 8439da6, one-bank run | 0 | 2040/0, 2040/0, 2040/0, 2040/0, 2540/1, 4340/1 | 17.43, 17.43, 11.27, 9.27, 11.73, 9.34 |
| | 3 | 2180/0, 2040/0, 2040/0, 2040/0, 2480/0, 2480/0 | 17.43, 9.39, 7.14, 17.43, 12.37, 9.18 |
| reorganized bank (1841edb), one-bank run | 0 | 2220/0, 2260/0, 2260/0, 2640/4, 2640/8, 2640/7 | 12.94, 13.05, 12.91, 12.79, 12.85, 13.15 |
| | 3 | 2260/0, 2260/0, 2280/0, 2640/6, 2640/8, 2640/15 | 13.05, 13.06, 12.93, 12.81, 13.00, 12.76 |
| reorganized bank, `sim-top-worst` (100 passes) | 0 | 2240/0, 2240/0, 2520/1, 2540/6, 2640/26, 2640/26 | 13.09, 12.85, 13.00, 12.83, 12.87, 13.01 |
| | 3 | 2260/0, 2220/0, 2280/0, 2640/11, 2640/24, 2640/30 | 13.01, 13.14, 12.88, 12.95, 12.81, 12.90 |

Both banks break the 2.5 µs bound and the 16 MB/s rate in this case. The bank before the
reorganization fails as the review of the organization predicted (Controller image design
review, R41): an install waits in DECIDE for its core's eviction buffer while port B is held,
so a victim leaves a frame late and some cores get a fill every other frame. The reorganized
bank starts an install only while its core's eviction buffer is empty. A traced run shows that
its installs still run one after another on port B and spill into the next frame: more than
half wait over 300 ns behind other cores' installs, each core leaves about 26 % of its read
slots idle, and core 5's worst load (2,620 ns) was booked 40 ns after its read slot's decision.
The specification's figure for the end of the last install (1,846 ns into the frame) assumes
that an install waits only for its own eviction buffer, which the run contradicts.

The three earlier phases of `sim-top-worst` still pass on both banks. Only the reorganized
bank's run was traced, and one phase alignment was run on each. The one-write-per-fill check
came out 3 to 5 writes short of the fills on the earlier bank (1,596 for 1,600), not examined.

## Long tail run on the product

`make sim-top-long` on the product with the MACs, the DIO block and the reorganized bank (commit
fe22934, CONFIG 0006083f, tail only, 8 measured passes): 115 passed, 0 failed in 127 s. Every
monitor check reads MAX 1,160 to 2,220 ns with OVER 0, and every core reads 17.45 to 18.00 MB/s
of words. The tail spreads its misses over the banks, so it does not reach the one-bank case
above.

## Port B budget of the one-bank case

The phase of every core in one bank was traced again on commit 55120a1 (`make
release-top-one-bank TOP_TB_TRACE=...`, with an event at the end of each port B job), 2,212
frames a bank. Every port B job is one of two kinds:

| Job | clk_bank cycles |
|---|---|
| install over a dirty victim: 4 decision, 8 victim reads with their latency, 1 invalidate, 4 writes, 1 tag, 1 done | 19 |
| drain of the line's store: 4 decision, 4 dword steps, 3 read latency, 1 dirty write | 12 |

Six lines a frame need 6 × 31 = 186 of the frame's 136.5 cycles. Port B was busy 134.5 cycles
a frame (installs 82.4, drains 52.1) and waited 0.2 cycles on eviction buffers, so it served
4.34 lines a frame, about 12.7 MB/s a core, as measured. The specification's figure of 114
cycles counted the installs and left out the drains. A second eviction line per core would
not help, since the buffers cost nothing measurable.

The fix reads each victim dword in the cycle that writes its fill dword (port B of the data
array returns the old word in a write cycle), with one hold cycle for the victim key compares
made a cycle ahead, and a drain steps only over the dwords its entry wrote: 12 + 9 = 21 cycles
a line, 126 of 136.5. A load of a victim dword that has not yet reached the eviction buffer is
issued again, and the EVICT waits for the last dword; the pipeline model has both rules (runs
victim and progress_victim), and each is a planted bank fault caught by
tb_bank_eviction_placement.

| Run (commit b2b361d RTL) | MAX / OVER, cores 0 to 5 | MB/s, cores 0 to 5 |
|---|---|---|
| release-top-one-bank before, bank 0 | 2260/0, 2260/0, 2240/0, 2640/7, 2640/12, 2640/13 | 13.16, 13.13, 12.79, 12.76, 12.99, 12.92 |
| release-top-one-bank before, bank 3 | 2280/0, 2260/0, 2480/0, 2640/3, 2560/9, 2640/14 | 13.34, 12.78, 13.07, 12.82, 12.88, 13.04 |
| release-top-one-bank after, banks 0 and 3 | 1800/0 on every core | 17.05 on every core |

After the fix port B is busy 121.4 cycles a frame and waits 10.9 on eviction buffers.
release-top-one-bank closes with 123 passed, 0 failed, sim-top-worst with 201 passed, 0 failed
(every MAX at most 2,220 ns, 17.05 to 17.61 MB/s), against 183 passed, 18 failed on 55120a1.
sim-top-long: 115 passed, 0 failed.

Not checked: a loop that stores into several dwords of each line, whose longer drains neither
the arithmetic nor a run covers, and place and route with the change. The drains fit with
20 ns to spare when the installs queue behind a drain.
