# Cache bank out of context

One cache bank (`cache_bank` with its lookup pipeline, port B sequencer, tag and data arrays)
was synthesized with `synth_ecp5 -nowidelut` and placed and routed out of context with
`nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static --freq 100`, a third
above clk_bank, on the default seed. The commands are those of `make ooc-bank`, run on each
version below in turn. The line data of the write
buffer, eviction buffer and fill lines now sits in LUT RAM, and the bank is less than half its
first size, but it is still 3.7 times its LUT estimate and misses 100 MHz on both grades.

| Resource | First build | Now | Estimate |
|---|---|---|---|
| LUT4 after synthesis | 25,423 | 11,834 | 3,200 |
| TRELLIS_COMB after packing (logic, LUT RAM, carry) | 27,137 | 14,766 | |
| Flip-flops | 6,935 | 3,770 | |
| TRELLIS_DPR16X4 | 224 | 448 | |
| DP16KD | 19 | 19 | 19 |
| MULT18X18D | 2 | 0 | 0 |
| clk_bank Fmax, grade 8 | 38.2 MHz placed, not routed | 69.3 MHz routed | 100 MHz |
| clk_bank Fmax, grade 7 | 33.4 MHz placed, not routed | 61.3 MHz routed | 100 MHz |

```
ERROR: Max frequency for clock 'clk_bank': 69.27 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk_bank': 61.33 MHz (FAIL at 100.00 MHz)
```

## Causes and fixes

The write buffer (8 × 256 bits), eviction buffer (6 × 256) and fill lines (6 × 256) were
flip-flops read a dword at a time by four readers, each selecting a dword in every entry and
then the entry. The line data is now in LUT RAM (`bank_line_ram`, one dword a row, rows
{entry, dword}), and byte masks, keys and states stay in flip-flops. Distributed RAM has one
read port, so every reader that must read in the same cycle has its own copy: the open and
the closed entry of stage 4, the open and the closed entry of the fill answer, and one port
shared by port B and the message copy. The copy reads only closed entries and eviction lines,
which do not change, so it waits while port B merges. The eviction buffer has a stage 4 copy
and a message copy, and each fill dword has its own memory because a fill line is written
whole. This alone took the bank from 25,423 to 14,747 LUT4.

The relations between entries and the miss table, the eviction buffer and a closed sibling
were found by 180 comparators of 19 bits. They are now kept per entry. They are set from the
stage 5 match vector when the entry opens, from the entry match vector when a fill is booked,
and from the victim compare when a victim is placed, and they are cleared when the miss or
eviction buffer is freed or the sibling retires. The remaining key compares are the stage 2
table compare, the match vector updates and the victim compare. Scaled part selects
(`8 * word`, `8 * way`, `12 * way`) were synthesized as multipliers and are now loops over
constant slices. The fill dword is selected once for both answers, and the stage 1 request is
an and-or of the one-hot grant.

The routed critical path then ran from the array output through port B's correction, merge
and encoder into the stage 4 bypass of the lookups and its syndrome (48.4 MHz). Port B now
registers its array read twice (array word, then corrected word) and writes the array a cycle
after it issues the write, so the bypass and the array write start from flip-flops. Port B
also decides from latched tags, dirty and pseudo-LRU bits, and the victim line, port B's next
job, the entry it merges and the first load attached to each fill are all chosen a cycle
ahead.

| Step | LUT4 | FF | Grade 8 routed |
|---|---|---|---|
| first build | 25,423 | 6,935 | not routed |
| line data in LUT RAM | 14,747 | 3,344 | |
| relations per entry, no multipliers | 11,931 | 3,453 | 48.4 MHz |
| one fill dword select, stage 1 and-or | 11,362 | 3,453 | |
| port B reads and writes registered | 11,428 | 3,753 | 47.7 MHz |
| eviction read and victim compare off the match path | 11,248 | 3,697 | 50.7 MHz |
| port B decides from latched state | 11,384 | 3,660 | 61.1 MHz |
| port B job and attached load chosen a cycle ahead | 11,759 | 3,766 | 65.4 MHz |
| port B merge entry found a cycle ahead | 11,834 | 3,770 | 69.3 MHz |

The worst path is now from port B's state through its tag write into the stage 4 hit of the
lookups, the way select and the stage 5 array word, 14.4 ns on grade 8, of which 11.5 ns is
routing. The grade 7 path has the same end points (16.3 ns).

## Behaviour changes

The lookup pipeline keeps its six stages, the stage 5 merge, the match vector updates and the
port B bypass. Port B operations take longer: a job may wait a cycle to start, the decision
takes one cycle more, the victim read two more, an injection one more and a partial drain
dword two more, or three when it follows a write. The array write of an install or drain
lands a cycle after it is issued, so a drained entry retires in the cycle of its last word
write. The message copy of a drain or an eviction waits while port B merges.

An entry whose DRAIN_DONE arrived in the cycle in which its line's install ended was marked to
wait for that install and never retired, so every later store of its line was refused. It now
retires at once. The first build has the same code, and `tb_bank_random:11:6000` of
`release-bank-long` fails on it with a store not accepted within 40,000 edges, the symptom of
this fault (that run was not traced).

## Tests

`make lint-bank` passes. `make sim-bank` passes all 30 tests and case replays (the 16 named
tests and 14 cases) and the 9 bad case files. The long runs of `release-bank-long` (8 × 6,000
and 4 × 4,000 operations) all pass. They also caught an intermediate version in which the
attached load chosen a cycle ahead defaulted to port 0 and was answered with port 0's previous
word, which the short runs did not. `make ooc-bank-negative` fails the netlist at 400 MHz as it
must. `make sim-bank-negative` fails as it did before, where its second fault changed no line.
The fault now applies (it switches off the refusal squash), but `tb_bank_r3_refusal_order`
passes with it, because the stage 5 drop of a refused port's stores alone keeps the order, as
the lookup pipeline model found.

## Not covered

The bank misses its LUT estimate and both clock targets. The five read copies of the entry
memory cost 160 DPR16X4. The stage 4 and fill answer copies could share two ports if a fill
answer waited for a cycle without a load in stage 4, which is not done. Paths from the ports
(requests, slot-to-bank queue head) are not timed out of context, and the fill answer is
computed from the queue head in the cycle it appears, so its path through the queue memory is
timed only in the full image. Only the default seed was run. Several planted faults of the bank
fault list edit lines that do not exist in the RTL (`scrub_dropped`, `fill_merged =`,
`whole_line =`, `attached_answer =`, `corrected_word =`, `.evict[c.evict_core] =`,
`dirty_set[8*way +: 8]`), so `release-bank-negative` reports them as missed until the list
follows the RTL. It was not run.
