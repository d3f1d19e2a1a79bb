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

## Fill channel and second area cut

The version above needs 14,766 logic cells, and four banks take 59,064 of the device's 83,640,
so the image cannot be placed. The image budget gives one bank 9,500 cells. The bank also sent
every B2S_FILL through its one message register, where a fill could wait behind an EVICT, DRAIN
or B2S_URGENT (R27 of the Controller image design review). This rewrite gives fills a channel of
their own and cuts the bank to 11,106 cells, 1,606 over the budget. Both grades are faster than
before, and neither reaches 100 MHz. Every step was measured with `make ooc-bank` on a copy of
the sources, on the default seed.

| Resource | Before | After | Budget |
|---|---|---|---|
| LUT4 after synthesis | 11,834 | 9,720 | |
| TRELLIS_DPR16X4 | 448 | 192 | |
| DP16KD | 19 | 21 | 23 (four more) |
| Flip-flops | 3,770 | 3,984 | |
| TRELLIS_COMB after packing | 14,766 | 11,106 | 9,500 |
| clk_bank Fmax, grade 8 | 69.3 MHz | 76.0 MHz | 100 MHz |
| clk_bank Fmax, grade 7 | 61.3 MHz | 64.7 MHz | 100 MHz |

```
Info: 	        TRELLIS_COMB:   11106/  83640    13%
Info: 	              DP16KD:      21/    208    10%
ERROR: Max frequency for clock 'clk_bank': 75.95 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk_bank': 64.67 MHz (FAIL at 100.00 MHz)
```

### Causes and fixes

Fills now leave on `fill_valid`, `fill_ready` and `fill` (`b2s_fill_t`), with a register of
their own. A miss booked while that register is free is loaded in its booking cycle, and
otherwise the lowest-numbered core's unsent miss is loaded when the register frees. The message
register carries only EVICT, B2S_URGENT and DRAIN. Because the fill crossing is faster than the
b2s crossing, a DRAIN that has not yet been taken by its crossing is withdrawn when a load of its
line books a fill, and it is issued again after the install, as any drain of a line with a fill
in flight. Without this the slot side could see a fill that the bank booked after the drain
ahead of it.

Most of the cells were LUT RAM and its read multiplexers. The dirty bits (256 × 32, 128
DPR16X4) now sit in one DP16KD that port B reads with the tags and writes with the new tag from
its latched copy. The pseudo-LRU bits (two LUT RAM copies) sit in one DP16KD, read by stage 4
and written back by stage 5, with a bypass from the last write because the block RAM gives no
defined result for a read of the set that its other port writes. The eviction buffer has one
read copy, shared by stage 4 and the EVICT copy. The fill lines sit in two memories of 16 rows,
the low dwords written when S2B_FILL_LINE is taken and the high dwords a cycle later. The
write-buffer memory has four read copies instead of five. Stage 4 reads the open entry, else the
closed one, on its own copy, and a load whose line has both reads the closed entry on the copy
shared by port B and the message copy.

The logic was cut as follows.

- Port B's command no longer carries the 32-bit byte mask. A drain takes the mask of its current
  dword from the merge input, which shows its entry.
- A lookup carries one bypass word from stage 3 to stage 4 instead of four bypassed way words,
  and the bypass is applied after the way select. Port B writes a given word at most once in
  five cycles, so one word covers stages 2 to 4.
- The byte masks of the stage 4 and fill answer entries are picked by an and-or over the
  entries.
- The line and mask of an EVICT or DRAIN are taken from the tables as the message leaves,
  eviction masks are kept per 32-bit word, and the message data is no longer cleared.
- Port B reads its word as an or of the data array's output registers, those of the other ways
  being cleared by the read.
- The scrub write shares the merge encoder, and a double-bit injection sets the next bit of the
  same decoder.

The timing was recovered as follows. Port B's tag writes land a cycle after they are issued, so
the tag bypass of the lookups starts from registers. Port B enables the array in every drain
write state, which keeps the entry mask off the path to the block RAM enables. The EVICT copy
yields to stage 4 on registered signals. The fill answer takes its dword from the attached load
chosen a cycle ahead. The bank index is taken from the requests, and the two-entry case of stage
4 from the match vector alone. Every port is held in stage 1 until the reset sweep ends, which
keeps the sweep flag off the grant and off the message head.

| Step | Change | Cells | LUT4 | FF | Grade 8 | Grade 7 |
|---|---|---|---|---|---|---|
| 0 | version above | 14,766 | 11,834 | 3,770 | 69.3 MHz | 61.3 MHz |
| 1 | fill channel, seven eviction buffers | 14,888 | 11,956 | 3,834 | 65.8 MHz | 58.5 MHz |
| 2 | dirty bits in block RAM, one eviction copy, fill lines in two memories, drain masks from the merge input, one bypass word, masks by and-or | 11,974 | 10,194 | 3,970 | 67.2 MHz | 59.6 MHz |
| 3 | message line and mask from the tables, four entry copies, LRU bits in block RAM | 11,339 | 9,953 | 3,928 | 69.1 MHz | 60.5 MHz |
| 4 | port B tag writes registered, fill dword from the registered choice | 11,276 | 9,890 | 3,985 | 68.5 MHz | 62.5 MHz |
| 5 | port B word as an or, array enable off the mask path | 11,253 | 9,867 | 3,983 | 73.1 MHz | 63.0 MHz |
| 6 | one-hot picks for the port B key and the message | 11,255 | 9,869 | 4,004 | 70.8 MHz | 63.2 MHz |
| 7 | bank index from the requests | 11,209 | 9,823 | 3,984 | 71.9 MHz | 62.2 MHz |
| 8 | two-entry case from the match vector | 11,066 | 9,680 | 3,984 | 70.7 MHz | 61.0 MHz |
| 9 | sweep flag off the grant and the message head | 11,106 | 9,720 | 3,984 | 76.0 MHz | 64.7 MHz |

Two further changes were tried after step 9 and taken out again. A one-level byte select of the
two stage 4 entries gave 11,156 cells, 76.2 MHz and 63.4 MHz. The eviction buffer in two DP16KD,
read in stage 3 for stage 4 and a cycle ahead for the EVICT copy, saved 32 DPR16X4 but added
193 LUT4, giving 11,107 cells with 23 DP16KD, 66.9 MHz and 61.8 MHz.

The worst path on grade 8 runs from the replay flags through the stage 1 grant into the stage 2
register (13.17 ns, 2.56 ns logic and 10.61 ns routing). On grade 7 it runs from the stage 4
match vector through the row select of the shared entry copy into port B's merge and encoder
(15.46 ns, 3.16 ns logic and 12.30 ns routing). Port B is held whenever that row is the closed
entry of stage 4, so the grade 7 path is not used, but it is timed.

### Behaviour changes

| Change | Rule and cycles |
|---|---|
| B2S_FILL leaves on the fill channel | A request taken at edge E books its miss at E + 4 and, with the fill register free and no earlier miss unsent, is in the fill register from E + 4 and in the fill crossing at E + 5, one cycle earlier than before. It waits only for the fill crossing and for unsent misses of lower-numbered cores. |
| Message register order | EVICT, then B2S_URGENT, then DRAIN. |
| DRAIN withdrawn | A DRAIN in the message register that its crossing has not taken is dropped in the cycle in which a load of its line books a fill, and issued again after that fill's install. |
| EVICT copy | Each dword waits for every cycle in which stage 4 holds a load whose line is in an eviction buffer, or port B places a victim. It no longer waits for port B merges. |
| DRAIN copy | As before it waits while port B merges, and also for every cycle in which stage 4 holds a load whose line has an open and a closed entry. |
| Port B merge | A WRITE or MERGE step waits one cycle for every cycle in which stage 4 holds a load whose line has an open and a closed entry. Each core has one load in flight, so these waits are bounded by the loads of six cores. |
| Install and allocation | The new tag lands a cycle after it is issued and the job ends in that cycle, so an install takes seven port B cycles instead of six. The miss is freed, the loads waiting for the install are released and the entries waiting on it retire one cycle later. Drains of resident lines are unchanged. |
| Reset sweep | The bank takes its first request two cycles later (the last tag write, then the stage 1 hold). |
| S2B_FILL_LINE intake | An S2B_FILL_LINE at the head in the cycle after another S2B_FILL_LINE was taken is taken one cycle later, and so is every message behind it. |
| Pseudo-LRU | A hit in the cycle in which port B reads the set's state is not recorded, as already for hits in the cycles in which an install or allocation writes it. |
| B2S_URGENT | Carries a zero mask and the data of the message before it. |
| Eviction buffers | Seven, one per core and one for the flush write-back (index FLUSH_CORE), which is not used yet. |

For the miss bound this gives the following. A direct miss gains one cycle (13 ns) when the
fill register is free, and the wait behind the message register (up to about 190 ns) is gone. A
load that waits for an install (a replayed load) waits one cycle more, and one more for every
stage 4 cycle that holds port B during the install. An S2B_FILL_CRIT behind two S2B_FILL_LINE
messages at the head is answered one cycle later.

### Tests

`make lint-bank` passes. `make sim-bank` passes all 30 tests and case replays and the 9 bad case
files. `make release-bank-long` passes all 12 long runs (8 × 6,000 and 4 × 4,000 operations).
`make sim-bank-negative` passes, catching `stage5_match_update` and `refused_seq_drop`, with
`refusal_squash` passing as listed equivalent. `make release-bank-negative` catches three of
the thirteen listed faults and reports `refusal_squash` as equivalent. Of the nine it misses,
`port_b_data_bypass` and `merge_byte_mask` pass their tests with the fault planted, which the
version above does as well (both were run on it), and the seven others edit lines that no longer
exist, as under Not covered above. `make ooc-bank-negative` fails the netlist at 400 MHz as it
must.

The bank testbench reaches the fill channel through `bank_dut` and `bank_slot_model`, which find
each other by instance name. The slot model reports a B2S_FILL on b2s as an error, and it places
fills and other messages in the order of their handshakes at the bank.

An instrumented copy of the bank, not kept, counted how often the new rules acted.

| Case | sim-bank | release-bank-long |
|---|---|---|
| DRAIN withdrawn | 13 | 516 |
| EVICT copy waiting for stage 4 | 14 | 838 |
| stage 4 load with two entries | 200 | 7,979 |
| of which port B held | 62 | 1,975 |
| fill loaded in its booking cycle | 1,542 | 43,152 |
| S2B_FILL_LINE held by a pending high half | 0 | 0 |

The last rule has not run in simulation.

### Not covered

The bank misses its 9,500-cell budget by 1,606 cells and 100 MHz on both grades. With the test
hooks left open, as the image leaves them, synthesis gives 9,419 LUT4 and `--pack-only` gives
10,805 cells, which was not placed. The image top does not yet connect the fill channel, so
the image synthesis, pack and top-level testbench have not run with this bank. No test shows the
R27 case. Only the default seed was placed, and paths from the ports are not timed out of
context. The specification's latency tables, the message order and the port B cycle counts
still describe the version above.

## Flush write-back, answer skid and attached answers

The version above was extended without a change of its structure. A flush now drains the
entries present at its start and then sweeps the sets through port B, writing each dirty line
back through the seventh eviction buffer. A store answer of stage 5 that meets a fill answer of
its port waits in a one-entry skid register per port instead of the fill answer waiting for
stage 5, and the requests of a port are no longer held for it. The next attached load is chosen
together with the one after it, so attached loads are answered one a cycle instead of one every
second cycle. An open entry behind a closed sibling is no longer a close candidate. The figures
below are from `make ooc-bank` on the main line after these changes, default seed.

| | Version above | Now |
|---|---|---|
| LUT4 after synthesis | 9,720 | 10,048 |
| TRELLIS_DPR16X4 | 192 | 192 |
| DP16KD | 21 | 21 |
| Flip-flops | 3,984 | 4,073 |
| TRELLIS_COMB after packing | 11,106 | 11,446 |
| clk_bank Fmax, grade 8 | 75.95 MHz | 74.02 MHz |
| clk_bank Fmax, grade 7 | 64.67 MHz | 62.77 MHz |

```
ERROR: Max frequency for clock 'clk_bank': 74.02 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk_bank': 62.77 MHz (FAIL at 100.00 MHz)
Info: 	        TRELLIS_COMB:   11446/  83640    13%
```

The bank now misses 75 MHz itself on grade 8 by 1.3 %, besides the 100 MHz target. `make
sim-bank` passes 34 tests with the flush and close tests, and `make release-bank-long` passes
its 12 runs on this version. The paths of the new logic were not examined one by one, and no
other seed was placed.
