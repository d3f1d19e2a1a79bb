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

## Entry memory in block RAM

The four banks took 62 % of the image's logic cells, and the image did not route at 88 % of the
device. This cut moves the write-buffer line data and the fill lines into block RAM, keeps each
byte mask beside its data, and reads keys by index from LUT RAM copies. One bank goes from 11,446
to 9,072 logic cells (21 % fewer) and from 192 to 97 TRELLIS_RAMW, with eight more DP16KD, and
both grades are faster than before. The 8,000-cell target is missed by 1,072 cells. Every step
was measured with `make ooc-bank` on the default seed, both grades side by side.

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB after packing | 11,446 | 9,072 |
| LUT4 after synthesis | 10,048 | 8,244 |
| TRELLIS_DPR16X4 (one TRELLIS_RAMW each) | 192 | 97 |
| Flip-flops | 4,073 | 4,145 |
| DP16KD | 21 | 29 |
| clk_bank Fmax, grade 8 | 74.02 MHz | 81.16 MHz |
| clk_bank Fmax, grade 7 | 62.77 MHz | 68.06 MHz |

```
Info: 	              DP16KD:      29/    208    13%
Info: 	          TRELLIS_FF:    4145/  83640     4%
Info: 	        TRELLIS_COMB:    9072/  83640    10%
Info: 	        TRELLIS_RAMW:      97/  10455     0%
ERROR: Max frequency for clock 'clk_bank': 81.16 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk_bank': 68.06 MHz (FAIL at 100.00 MHz)
```

The first frequency is that of grade 8, the second that of grade 7.

### Causes and fixes

The entry memory had four LUT RAM read copies of 32 rows, 128 DPR16X4 with their read
multiplexers, and the 32-bit byte mask of every entry sat in flip-flops. Each reader picked the
bytes of its dword out of every entry's mask: stage 4, the two fill answer reads, port B and the
message copy, besides the full-entry and victim checks. The mask of each dword is now kept as
eight flag bits beside its data, so a row is 72 bits wide. Stage 5 writes the whole row of a
store, its bytes over those of the line's open entry, which the lookup carries to stage 5 as
`open_mask`. A row counts only once it has been written since its entry opened (`wb_touched`),
and per-dword full bits and per-word used bits replace the rest of the mask.

The rows are held in three block RAM copies of two DP16KD each, with a registered read. Stage 3
names the line's open entry, else its closed one, on the first copy, and the closed one on the
second copy when the line has both. The store merged in the cycle of that read writes the open
entry's row, whose read is then undefined. That store's complete row is therefore kept in a
register (`last_data`, `last_flags`) and takes the open entry's place in stage 4 when its line
and dword match, while the store of the stage 4 cycle is merged as before. The third copy serves
port B and the drain copy. Port B names its next dword a cycle ahead (`source_word_next`), and
the drain copy reads in the cycles that port B leaves free. Both read closed entries only, which
are never written, so they need no bypass.

The fill answer read the line's open and closed entries at the queue head on two LUT RAM copies.
It now reads one LUT RAM row per fill owner and dword (`answer_ram`). A load that books or
attaches sets its row from its stage 5 copy of the buffered bytes, every later store to a line
with a fill in flight merges into the owner's row, and attached loads read the owner's row of
their own dword. A copy of each core's buffered dword in flip-flops was tried first and cost 791
LUT4 more than the two LUT RAM copies.

The fill lines moved from two LUT RAMs of 16 rows into one block RAM copy, written a dword a cycle
from a shift register and read by port B a cycle after it names the dword. Keys read by one index
(port B's next job, the fill request, the message line) come from small LUT RAM copies, and the
flip-flop keys serve only the compares. A drain or eviction copy reaches the message register
through one multiplexer, and port B's two injection decoders are one.

Port B first claimed the drain copy's read in every state that can lead to a merge, DECIDE
included. An install or flush waits in DECIDE for its eviction buffer, which is freed by an
EVICT that may sit behind the drain in the message register, so the bank could deadlock. Port B
now claims the read in DECIDE only for a drain. No test reached this case.

| Step | Change | Cells | LUT4 | DPR16X4 | FF | DP16KD | Grade 8 | Grade 7 |
|---|---|---|---|---|---|---|---|---|
| 0 | version above | 11,446 | 10,048 | 192 | 4,073 | 21 | 74.0 MHz | 62.8 MHz |
| 1 | entry rows with byte flags in three block RAM copies, fill answer on two 72-bit LUT RAM copies | 10,447 | 9,385 | 136 | 4,088 | 27 | 74.6 MHz | 60.4 MHz |
| 2 | fill answer rows per owner and dword | 10,089 | 9,219 | 104 | 4,088 | 27 | 77.4 MHz | 69.2 MHz |
| 3 | keys by index from LUT RAM, one copy multiplexer | 9,556 | 8,536 | 129 | 4,080 | 27 | 76.8 MHz | 70.2 MHz |
| 4 | fill lines in block RAM | 9,389 | 8,561 | 97 | 4,145 | 29 | 74.2 MHz | 63.5 MHz |
| 5 | one injection decoder, one miss key write | 9,588 | 8,760 | 97 | 4,145 | 29 | 76.1 MHz | 66.8 MHz |
| 6 | port B claims the drain copy's read in DECIDE only for a drain | 9,072 | 8,244 | 97 | 4,145 | 29 | 81.2 MHz | 68.1 MHz |

Synthesis moves by up to 500 LUT4 between equivalent forms of the same logic, so steps smaller
than that are not resolved by these figures. With the fill lines still in LUT RAM, the logic of
step 3 gave 8,599 LUT4. Writing the stage 1 request as an or of the replay fields gave 9,175,
and that or with the replay dwords in LUT RAM gave 8,958, so both were left as they were. In step 1 the grade 7 path ran
from the attached-load choice through the fill dword into the two fill answer copies. In step 4
it ran from the queue head through the FILL_LINE take, which loaded the 192-bit shift register.

The worst path of the final version is the same on both grades, from the write-buffer state
through the choice of port B's next entry (`entry_pick`) and the key read from its LUT RAM copy
into port B's queued command. It takes 12.32 ns on grade 8 (3.10 ns logic, 9.23 ns routing) and
14.69 ns on grade 7 (3.58 ns logic, 11.11 ns routing). nextpnr names cells after nearby nets, so
the start register is not certain.

### Behaviour changes

| Change | Rule and cycles |
|---|---|
| Byte masks | Kept per dword in the entry memory. Stage 5 writes the store's whole row, and the cycle counts at the ports are unchanged. |
| Stage 4 entry read | Named in stage 3 from the stage 3 match vector. The store merged in the cycle of the read is taken from its own copy of the row. |
| Port B and two-entry loads | Port B no longer waits for a stage 4 load whose line has an open and a closed entry. |
| DRAIN copy | A dword is read a cycle after its row is named, so the copy takes five cycles at least instead of four. It waits in every cycle in which port B may merge in the next one (DECIDE of a drain, INVALIDATE, WRITE, WAIT, MERGE of a job with an entry), and no longer for stage 4 two-entry loads. |
| Fill answer | Takes the buffered bytes from the row of its owner and dword, set when the load was booked or attached and merged by every store since. Bytes of an entry that retired meanwhile stay in the row, with the value that the entry drained. The answer leaves in the same cycle as before. |
| FILL_LINE intake | A line is written a dword a cycle, and the next S2B_FILL_LINE at the head waits up to three cycles after a take instead of one. |
| Register injection | An injection armed while a hook injection writes its word lands on the next data write instead of the same one. |
| Block RAM | 29 DP16KD per bank, 32 more in the image (184 of 208). |

The miss latency at the ports does not change: a request taken at edge E still reaches the fill
crossing at E + 5 (`tb_bank_r27_fill_behind_message`: take to fill crossing 5..5 edges, as
before), and S2B_FILL_CRIT is answered from the queue head in the cycle it is taken. Hits keep
their stage count, and the pipe latency check of `tb_bank_r2_back_to_back` passes. The directed
tests print the same load latencies as the version above (`tb_bank_r16_miss_race` 73 edges,
`tb_bank_core_reset_attached` 136), and the random tests differ only in their traffic.

### Tests

`make lint-bank` passes. `make sim-bank` passes its 35 tests and case replays, catches the 9 bad
case files and the slot model fault. `make sim-bank-negative` ends with `2 passed, 0 failed`
(`stage5_match_update` and `refused_seq_drop` caught, `refusal_squash` equivalent as listed).
`make release-bank-long` ends with `12 passed, 0 failed`. `make ooc-bank-negative` fails the
netlist at 400 MHz as it must. `make ooc-bank` stops with `make: *** [mk/bank.mk:60:
ooc-bank-7] Error 1` and the same line for `ooc-bank-8`, because nextpnr fails the 100 MHz
target on both grades, as it did before, so `ooc-bank-negative` was run on its own. The
`fill_merge` row of the bank fault list follows the rewritten fill answer line.

`make release-bank-negative` ends with `15 passed, 4 failed` and
`missed: port_b_data_bypass merge_byte_mask eviction_buffer_hit fill_answer_skid_chain`, with
`refusal_squash` equivalent as listed. The version above misses `eviction_buffer_hit` and
`fill_answer_skid_chain` as well (both were run on it), and `port_b_data_bypass` and
`merge_byte_mask` were already recorded as missed there. Five faults planted by hand in the new
logic, outside the list, were each caught: no bypass of the store written in the cycle of the
stage 4 read, stale flags taken as written, the drain copy reading in port B's cycles, no store
merge into the fill answer rows, and the open entry's flags left out of a store's row.

### Not covered

The bank misses the 8,000-cell target by 1,072 cells and 100 MHz on both grades. The remaining
LUT RAM is the fill answer rows (40 DPR16X4), the eviction buffer (32) and the key copies (25).
The largest logic left is the stage 1 request selection (six ways of 100 bits) and the six
response registers (two sources of 64 bits each), about 400 LUT4 each. The eviction buffer
could take the two DP16KD of the second stage 4 copy if stage 4 read a two-entry line on port
B's copy again, which was not tried. The deadlock case above has no test. Only the default seed
was placed, paths from the ports are not timed out of context, and the image synthesis, pack
and top-level testbench were not run with this bank. The specification still gives 21 EBR per
bank, the four-cycle DRAIN copy, port B waiting for two-entry loads and the one-cycle FILL_LINE
wait.

## Loads of a taken fill line

A load whose line has a fill taken but not yet installed (miss entry MISS_FILLED) is now
answered in stage 5 from the fill line memory, with the buffered bytes merged over it as for an
eviction buffer line. Such a load used to go back to stage 1 and wait for the install, and in
long runs a core reading its lines in sequence lost a read slot about once in nine frames
(Worst-case traffic at the top level, Lost read slots).

Stage 3 names the row {owner of the matched fill, dword} on a second read copy of `fill_ram`
(`early_fill` from the lookup, `early_owner`), so the word is there in stage 4 and takes the
path of the eviction buffer word (`evict_data`) to stage 5. The read is used only if the owner's
miss entry was already MISS_FILLED in the cycle of the read and no dword of the owner's line is
written at its edge (`fill_writing`), because the block RAM gives no defined result for a read
of the row written at the same edge. A load that fails either condition goes back to stage 1 and
waits for an install as before. Measured with `make ooc-bank` on the default seed:

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB after packing | 9,072 | 9,172 |
| LUT4 after synthesis | 8,244 | 8,344 |
| TRELLIS_DPR16X4 (one TRELLIS_RAMW each) | 97 | 97 |
| Flip-flops | 4,145 | 4,147 |
| DP16KD | 29 | 31 |
| clk_bank Fmax, grade 8 | 81.16 MHz | 79.96 MHz |
| clk_bank Fmax, grade 7 | 68.06 MHz | 68.05 MHz |

```
Info: 	              DP16KD:      31/    208    14%
Info: 	        TRELLIS_COMB:    9172/  83640    10%
Info: 	        TRELLIS_RAMW:      97/  10455     0%
ERROR: Max frequency for clock 'clk_bank': 79.96 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk_bank': 68.05 MHz (FAIL at 100.00 MHz)
```

The guard was first written as a compare of the writing core with the owner's index, which gave
8,804 LUT4, 9,632 cells and 74.44 MHz on grade 8 (68.58 MHz on grade 7). Written on the one-hot
fill match, as above, the same condition gives 8,344 LUT4. Both differences lie within the
synthesis variation noted in the section above. The worst grade 8 path now runs from the stage 4
tag bypass through the way hit into the stage 5 registers (12.51 ns, of which 9.95 ns routing),
and the grade 7 path from port B's way register through the dirty bits into the message
register (14.69 ns, 11.53 ns routing). Neither passes through the new logic.

### Behaviour changes

| Case | Rule |
|---|---|
| Load of a taken line, read usable | Answered in stage 5 and serialized there, as a hit is, five edges from its take. |
| Load of a taken line within an edge of the take | Goes back to stage 1, because its stage 3 read meets a write of the line. |
| Replayed load of a taken line | A load sent back to stage 1 that returns while its line is still taken is answered from the fill line. |
| Pseudo-LRU | A load answered from the fill line records no hit. The install makes the line most recently used. |
| Block RAM | 31 DP16KD per bank, 8 more in the image (192 of 208). |

The fill answers, the fill request and the paths of the miss latency tables are unchanged, so
the bound is unchanged. The change only shortens loads that the tables leave out.

### Tests

`tb_bank_taken_line_load` lets core 0's and core 1's fill answers go together, so that core 1's
line is taken while port B installs core 0's. Core 3 then loads a dword of core 1's line, over
core 2's partial store, one edge later in each of 96 rounds, from six edges before the take to
eighteen after it. Every load taken two edges or more after the take must be answered five
edges after it, and every load must return the reference model's bytes.

```
loads of a taken line answered in stage 5 before its install: 59, loads taken while the line was written: 9, loads that waited: 29
tb_bank_taken_line_load PASS
1 passed, 0 failed
```

Two rows of the bank fault list follow the new logic, and the test catches both. With the stage 5
branch disabled (`taken_line_answer`) a load taken two edges after the take waits 24 edges.
Without the write guard (`taken_line_write_guard`) a load taken an edge before the take reads a
row of core 1's previous line.

```
round 7: load taken 2 edges after its fill line, 16 before its install wrote dword 3, took 24 edges
port 3 load stale or wrong: dword 03c7c1 got c45dce973f607c85 mask ffffffffffffffff, serialized c5eece973f60479e at edge 3204, ...
```

| Check | Closing line |
|---|---|
| `make lint-bank` | passes (Verilator, Yosys and Icarus, and the negative copy) |
| `make sim-bank` | `35 passed, 0 failed`, then `12 passed, 0 failed` (bad cases) and `1 passed, 0 failed` (slot model fault) |
| `tb_bank_taken_line_load` through `tests/tb/bank/run.sh` | `1 passed, 0 failed` |
| both new fault rows through `tests/tb/bank/run.sh negative` | `2 passed, 0 failed` |
| `make sim-bank-negative` | `2 passed, 0 failed`, `refusal_squash` equivalent as listed |
| `make release-bank-long` | `12 passed, 0 failed` |
| `make ooc-bank` | fails the 100 MHz target on both grades, as before, and `ooc-bank-negative` passes |

### Not covered

`make sim-bank` does not run `tb_bank_taken_line_load`, because its test list is kept in the
bank testbench's make file, which this change did not touch. `make release-bank-negative` was
not run in full, only the two new rows. The rule is not in the pipeline model, and the
specification does not yet describe it. Only the default seed was placed.

## Clock out of context, third cut

The bank now reaches 83.9 MHz on grade 8 and 72.9 MHz on grade 7 on the default seed, against
80.0 MHz and 68.1 MHz before, with 9,063 logic cells instead of 9,172 and the same 31 DP16KD.
Neither grade reaches 100 MHz. Every step was measured with `make ooc-bank` (grades 8 and 7 side
by side, default seed), and the steps are cumulative. The critical path of each run was read from
the nextpnr log and report, and traced to the RTL through the nets that the report names.

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB after packing | 9,172 | 9,063 |
| LUT4 after synthesis | 8,344 | 8,235 |
| TRELLIS_DPR16X4 | 97 | 97 |
| Flip-flops | 4,147 | 4,167 |
| DP16KD | 31 | 31 |
| clk_bank Fmax, grade 8 | 79.96 MHz | 83.86 MHz |
| clk_bank Fmax, grade 7 | 68.05 MHz | 72.89 MHz |

```
Info: 	        TRELLIS_COMB:    9063/  83640    10%
ERROR: Max frequency for clock 'clk_bank': 83.86 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock 'clk_bank': 72.89 MHz (FAIL at 100.00 MHz)
```

Placement alone moves the figures by several percent, so both netlists were also placed on seeds
2 and 3 with the same nextpnr command and `--seed`.

| Seed | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
|---|---|---|---|---|
| default | 79.96 MHz | 83.86 MHz | 68.05 MHz | 72.89 MHz |
| 2 | 79.86 MHz | 82.03 MHz | 68.61 MHz | 71.14 MHz |
| 3 | 78.17 MHz | 86.27 MHz | 68.05 MHz | 68.57 MHz |

### Causes and fixes

The first path ran from the stage 4 set compare of port B's tag write through the way hit, the
way select and the data bypass into the stage 5 word (12.51 ns, 10 LUT levels). Port B's writes
land a cycle after they are issued, so port B now exports the writes it issues (`next_data_write`,
`next_tag_write` and their index, set, way and tags), and stage 3 makes the compares for the
stage 4 cycle. The stage 4 hit and the live data bypass flag (`write_live`) are registers.

The fill answer picked its dword through the head core's miss state and attach choices in one
chain into the answer rows. Each owner's answer, port and dword for a FILL_LINE at the head are
now worked out from registers (`line_answer`, `line_port`, `line_word`), and the head's core only
picks among them. The take of a FILL_LINE uses `has_attached`, which follows from the choices of
the cycle before, the answer then and the loads attached then (`attach_new`), instead of the 36
attach compares. A chosen load is still attached unless it was answered in the cycle before, so
a choice is checked against the port answered then (`answered_port`). Two assertions in
simulation compare both shortcuts with the compares they replace. The old flags of a store's
answer row are read at the fill owner's row, the only row a store merges into, which took the
stage 5 decision off that read.

The keys of install and entry jobs are read from their LUT RAM copies by the queued index as the
job starts, off the entry pick. The dirty victim test reached the EVICT copy step, which now waits
in every cycle in which port B may place a victim (`victim_cycle`). Stage 4 decodes the port of
the next stage 5 lookup and compares its sequence number with the port's refused one
(`s5_port_hot`, `s5_seq_differs`), since a refusal squashes the port's younger stores anyway.
Whether port B's merged dword is written, used and full is registered with the dword's name. The
choice between an injection and the queued job uses the liveness of a queued sweep or install,
which comes from registers. The round robin of stage 1 works from a registered mask of the ports
after the last grant (`after_last`), and a replayed load masks the grant after the round robin.
The merged load word and fill word are kept as nets, so that the six response registers share
them.

| Step | Change | Cells | LUT4 | FF | DP16KD | Grade 8 | Grade 7 |
|---|---|---|---|---|---|---|---|
| 0 | main line | 9,172 | 8,344 | 4,147 | 31 | 79.96 MHz | 68.05 MHz |
| 1 | stage 4 bypass compares made in stage 3 | 9,708 | 8,880 | 4,150 | 31 | 78.38 MHz | 68.38 MHz |
| 2 | fill answer per owner from registers | 9,278 | 8,450 | 4,150 | 31 | 77.10 MHz | 65.79 MHz |
| 3 | stage 5 load counts as a fill for port B (taken out at step 13) | 9,262 | 8,434 | 4,150 | 31 | 78.20 MHz | 70.78 MHz |
| 4 | old answer flags at the owner's row | 9,157 | 8,329 | 4,150 | 31 | 80.86 MHz | 72.62 MHz |
| 5 | job keys read as the job starts | 9,332 | 8,504 | 4,150 | 31 | 82.80 MHz | 70.93 MHz |
| 6 | FILL_LINE take from the choices of the cycle before | 9,212 | 8,384 | 4,156 | 31 | 86.23 MHz | 75.80 MHz |
| 7 | EVICT copy waits in every victim cycle | 9,232 | 8,404 | 4,156 | 31 | 88.72 MHz | 76.63 MHz |
| 8 | chosen load checked against the port answered | 9,172 | 8,344 | 4,159 | 31 | 84.20 MHz | 71.49 MHz |
| 9 | stage 5 port and sequence compare a cycle ahead | 9,207 | 8,379 | 4,166 | 31 | 85.40 MHz | 73.51 MHz |
| 10 | port B dword flags registered | 9,290 | 8,462 | 4,165 | 31 | 85.51 MHz | 72.93 MHz |
| 11 | injection choice, round robin mask, kept nets | 9,124 | 8,296 | 4,167 | 31 | 85.25 MHz | 72.98 MHz |
| 12 | stage 4 hit written as a vector | 9,107 | 8,279 | 4,167 | 31 | 82.76 MHz | 72.58 MHz |
| 13 | step 3 taken out (final) | 9,063 | 8,235 | 4,167 | 31 | 83.86 MHz | 72.89 MHz |

Steps 1 to 3 raised neither figure on their own, because the next chain of about the same length
then set the clock, and placement moves the result by a few percent. The same logic also moves by
up to 500 LUT4 between equivalent forms, as noted in the sections above. Writing the stage 4 hit
of step 12 with an index into the stage register, which Icarus rejects, gave 8,739 LUT4, 9,567
cells and 80.48 MHz on grade 8.

Step 3 counted a load of the line in stage 5 as a fill for port B starts and DRAIN messages,
which kept the stage 5 decision off port B's start at the cost of a cycle of delay. With it,
`tb_bank_random:16:6000` of `release-bank-long` fails with a stale load, and the failure follows
the change alone (the same run with the EVICT and port B flag changes undone fails the same way,
and passes with step 3 undone).

```
edge 82476: port 0 load stale or wrong: dword 005082 got ab713ab77f51710e mask ffffffffffffffff, serialized e5299bf47f51710e at edge 82475
```

The change only delays a job start or a DRAIN by a cycle, so it either breaks an assumption that
was not found or reaches a hazard that other timing could reach as well. Its cause was not found
in the time of this work, and the change was taken out.

Three more changes were measured and taken out. Picking the fill answer port as a one-hot vector
gave 9,730 cells (86.28 and 71.33 MHz). Counting a victim line as evicted in every victim cycle for
port B starts gave 9,645 cells (86.41 and 68.79 MHz). Registering port B's merged dword and
encoding it in the cycle of the write removes the path from the block RAM outputs through the
merge and the encoder. The lookups' bypass then needs the syndrome of the word written, which is
not zero when an injection inverts bits, and every form tried cost 180 to 340 LUT4 more for it.
The best forms gave 9,387 cells (87.34 and 77.09 MHz) and 9,410 cells (85.62 and 80.50 MHz), at or
over the 9,400-cell budget with nothing left for synthesis variation, and the others gave 9,305 to
9,649 cells at 66.5 to 86.2 MHz.

The worst path on grade 8 now runs from the attach choices through the fill answer dword, the
answer row read and the fill merge into a response register (11.92 ns, 1.98 ns logic, 9.55 ns
routing, 11 LUT levels). On grade 7 it runs from the fill line block RAM (5.05 ns clock to output)
through port B's merge and encoder into `write_data` (13.72 ns, 1.87 ns logic, 6.80 ns routing, 9
LUT levels), and seeds 2 and 3 end on that path on both grades but one (seed 3, grade 8, the fill
answer). Both are the next targets, together with the stage 5 decision into the table updates.

### Behaviour changes

| Change | Rule and cycles |
|---|---|
| EVICT copy | A dword copy waits in the invalidate cycle of every install and the clean cycle of every flush job, whether or not a dirty victim is placed. Before, it waited only when one was. |

Every other change keeps the cycles at the ports. The fill answers, the take of S2B_FILL_LINE, the
stage 1 grant, the stage 5 decisions, port B's job order and its cycle counts are as before, so
an install still takes at least 11 port B cycles. A request taken at edge E is in the fill
crossing at E + 5 (`tb_bank_r27_fill_behind_message`: take to fill crossing 5..5 edges), and
S2B_FILL_CRIT and the attached loads are answered from the head in the cycle in which they are
taken, so the miss latency tables are unchanged. Every log of `make sim-bank`, the random runs
included, is the same as on the main line apart from the simulator's own lines
(`tb_bank_r16_miss_race` 73 edges, `tb_bank_core_reset_attached` 136).

The `attached_fill_answer` row of the bank fault list follows the rewritten line of the first
attached choice (`line_answer[o] = attach_valid[o];`), and `tb_bank_core_reset_attached` catches
it (`caught attached_fill_answer by tb_bank_core_reset_attached`). The assertion on port B's
registered dword flags first checked every cycle of a job and fired in the tag read cycle of an
entry job in `tb_bank_random:15:6000`, where the flags still name the previous job's entry and
are not read. It now checks the cycles in which port B names dwords.

### Tests

| Check | Closing line |
|---|---|
| `make lint-bank` | passes (Verilator, Yosys and Icarus, and the negative copy) |
| `make sim-bank` | `36 passed, 0 failed`, then `12 passed, 0 failed` (bad cases) and `1 passed, 0 failed` (slot model fault) |
| `make sim-bank-negative` | `2 passed, 0 failed`, `refusal_squash` equivalent as listed |
| `make sim-top` | `185 passed, 8 failed`, the listed read rates of the summing loop and of the short worst-case run, and the log is the main line's apart from the wall time |
| `make release-bank-long` | `12 passed, 0 failed` |
| `tests/tb/bank/run.sh negative` on the `attached_fill_answer` row | `1 passed, 0 failed` |
| `make ooc-bank` | fails the 100 MHz target on both grades, and `ooc-bank-negative` passes |

The largest monitor reading of the worst-case phases of `make sim-top` stays at 2,160 ns, and the
monitor after the bank reset and during the RX clock loss reads 2,180 ns, as on the main line.

### Not covered

The bank misses 100 MHz on both grades, by 16 % on grade 8 and 27 % on grade 7 on the default
seed. The stale load with step 3 was traced afterwards to the bank testbench, which dated a
store by its RSP_ACCEPT. The skid rule delays that answer by a cycle when it meets a fill answer
of its port, while a load one cycle behind has already taken the store's bytes, as the lookup
pipeline rule says. The testbench now dates a store by the edge after its stage 5 cycle, and
tb_bank_skid_load_behind_store makes the case on the main line. Step 3 was not put back. `make release-bank-negative` was not run in
full, only the changed row (the full list was run afterwards, 25 of 26 caught with
refusal_squash equivalent). Paths from the ports are not timed out of context, and the image was not
synthesized or placed with this bank.

## Organization for 75 MHz

The bank was reorganized (Controller image specification, Organization for 75 MHz, RTL of
1841edb). A replayed load takes its port's turn, the fill request is written into the fill
crossing at the booking edge, fill answers are decided in one cycle and merged into the
response register in the next (the answer stage), port B registers the merged dword and
encodes it in the write cycle, and the match update compares are made a cycle ahead. Moving
eleven of the bank's EBR into LUT RAM was built first (6883b59) and measured at 10,729 cells,
because a DPR16X4 packs into six cells, with no gain in speed, so the memories went back to
block RAM. `make ooc-bank-unit` times the bank together with its crossing (`flow/bank_unit.sv`).

| Run | 8439da6 | 1841edb default seed | seed 2 | seed 3 |
|---|---|---|---|---|
| bank alone, grade 8 | 83.86 MHz | 92.53 MHz | 91.37 MHz | 92.46 MHz |
| bank alone, grade 7 | 72.89 MHz | 79.76 MHz | 76.68 MHz | 78.40 MHz |
| bank with crossing, clk_bank, grade 8 / 7 | | 86.54 / 75.48 MHz | | |
| bank with crossing, clk_sdram, grade 8 / 7 | | 238.2 / 208.1 MHz | | |
| cells, flip-flops, DP16KD | 9,063, 31 | 9,538, 4,536, 31 | | |

    ERROR: Max frequency for clock 'clk_bank': 92.53 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock 'clk_bank': 79.76 MHz (FAIL at 100.00 MHz)

The remaining worst paths start at block RAM outputs, whose clock-to-output time is 4.1 ns on
grade 8 and 5.05 ns on grade 7: the tag array into the stage 3 hit, and the stage 5 decision
into the table updates and the response registers. A register on the block RAM outputs would add
a lookup stage, which the attached miss (20 ns of margin) cannot pay for.

### Not covered

The bank misses 100 MHz alone on both grades. In the image it places lower than the bank
before it (runs/pnr-top-grade8-sixth.md), and no routed image with it exists. The related-clock
crossings and register copies named by the earlier routed runs were not built.
