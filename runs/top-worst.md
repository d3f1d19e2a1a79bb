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

The fix belongs in the cache bank. A load whose line has a fill taken but not yet installed
(miss entry MISS_FILLED) is answered in stage 5 from the fill line memory, with the buffered
bytes merged over it as for an eviction buffer line, and is no longer returned to stage 1. The
fill line memory needs a second read copy for stage 4, addressed by the owner of the matched
fill and the dword, and its word can take the path that carries an eviction buffer word to
stage 5. Its upper half is written one cycle after the line is taken, so a stage 4 read in
that cycle must not be used. The change was applied to a copy of the cache bank outside the
tree, with the fill line held in flip-flops, and run with the same image and testbench.

| Phase, 100 passes | Words read, main | Words read, bank change | Monitor MAX, main | Monitor MAX, bank change |
|---|---|---|---|---|
| own sets, streaming | 15.98 MB/s | 17.43 MB/s | 2,120 to 2,160 ns | 1,580 to 2,080 ns |
| shared sets, streaming | 15.53 to 15.59 MB/s | 17.43 to 17.44 MB/s | 2,140 to 2,160 ns | 1,580 to 2,060 ns |
| shared sets, summing | 9.15 to 10.48 MB/s | 9.52 to 12.03 MB/s | 2,080 to 2,140 ns | 2,140 to 2,160 ns |

With the change no first hit waits for an install, and installs that still start late (up to
300 ns behind the install of the core before) cost no slot. The CI run with the change passed
every check except the summing loop's rates. The fill answers, the slot frame and the paths of
the latency tables (Controller image specification, Miss latency bound) are unchanged, so the
bound stays at 2,410 ns for a direct miss and 2,480 ns for an attached load. The change only
shortens loads that the tables leave out.

One slot a pass is still lost, at the end of each pass, where the firmware returns from the
streaming routine, steps its pass loop and calls it again. From the store of a pass's last
line to the first load of the next pass takes 880 ns against 160 ns at the end of a group.
The 720 ns (36 core cycles) more exceed the 120 to 160 ns of slack that the end of a group
keeps with the change. That gives 32 × 32 B / (33 × 1.78 µs) = 17.43 MB/s, above 16 MB/s, and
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

`sim-top` still fails the nine rate checks of the summing loop, and `sim-top-worst` its six
summing checks and the twelve streaming checks, until the bank change lands. The worst-case
run took 252 to 322 s of wall time against 60 to 83 s for the CI run, depending on the load
of the machine.

## Not checked

The bank change has not been synthesized, and its cell count and its effect on the bank's
clock are not known. Its rule has not been added to the pipeline model. The four-pass result on
own sets depends on how the cores happen to line up. A firmware change that added two stores
after the worst-case phases, and with them moved the code that runs before, made the CI run
lose slots on own sets too (15.98 MB/s), so the CI figure of 17.43 MB/s on the main line is not
a margin. The rate with refresh off and any run
with the image's real timing were not made.
