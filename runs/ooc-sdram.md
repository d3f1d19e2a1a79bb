# Out-of-context run of the SDRAM side

The unit is `sdram_side`: slot table, slot clients, drain scheduler, answer
queues, command sequencer and the pin cells (`sdram_phy`). It was synthesized
with `synth_ecp5 -nowidelut -noiopad` and placed and routed out of context
with the static placer at 133 MHz, one third above clk_sdram, on grades 8
and 7 (`make ooc-sdram`). The SDRAM pin sites come from the constraint file.
Out of context the fabric ports are not pins, yet nextpnr checks them against
the pin file, so the run needs `--lpf-allow-unconstrained`. The target checks
instead that all 57 SDRAM pins were placed from the file and that 57 IOLOGIC
cells were used.

The record covers four builds: the first run, the hold register build, the
fill crossing build and the crossing and area build at the end, which also
brings in the bank crossing (`bank_crossing`, `make ooc-sdram-crossing`).

## Cause

In the first run a fill had to be at the head of its crossing 6 cycles before
its read slot started. The head was latched, checked and acted on, the fill
place was set, and the candidates were registered twice before the slot
choice saw it. FILL_CRIT then waited 3 cycles in the answer queue and output
pipeline, and a FILL behind an EVICT or DRAIN of the same bank waited 10 more
cycles while the eight data words were copied out of the crossing head. On
grade 7 the answer strobes ran from `read_valid` through the queue push into
the output pick, followed by the urgent flag clear (a 48-way mux), the
unregistered block RAM output into the write data bank mux, and the slot
boundary decode into the choice registers.

In the hold register build a FILL still shared its bank's crossing with EVICT,
DRAIN and URGENT. The intake takes an EVICT or DRAIN only every 10 cycles
while the hold register is busy, and a bank can write a message every
13.3 ns. A FILL behind two or three data messages of its bank therefore
reached the head 20 or 30 cycles late, and a direct miss took about 2.55 to
2.65 µs, above the 2.5 µs bound. Deeper hold registers would only move the
limit, because a bank can have an evict place and two drain places per core
outstanding.

## Fix

First run to hold register build:

- A FILL at the head of its crossing, or placed in the last two cycles, is
  taken into the choice directly, with its fields latched with the choice.
- EVICT and DRAIN heads are copied into a hold register per bank and popped
  at once.
- FILL_CRIT leaves with beat 1 in the capture register (slot position 10) and
  FILL_LINE with beat 7 (next slot, position 4). Both bypass the answer queue
  when their bank has nothing queued and its crossing had room the cycle
  before, and are queued otherwise.
- Answer strobes, the slot boundary flags and the read core's candidates are
  registered a cycle ahead. The urgent flag is cleared per place. The block
  RAM output is registered before the bank mux.

Hold register build to fill crossing build:

- FILL has a crossing of its own per bank (`fill_valid`, `fill_ready`,
  `fill_data` of type `fill_msg_t` with core, line and dword). The intake
  takes one message a cycle, checks the place and sets it in the same cycle.
  A head is taken into the slot choice as before, so FILL_CRIT timing is
  unchanged. EVICT, DRAIN and URGENT stay on the b2s crossing.
- Answers to a fill from the fill crossing carry entry 0 and shared 0.
- The parameter `FILLS_ON_B2S` decides what a FILL on the b2s crossing does.
  At 0 it is malformed and sets the protocol error. At 1, the default, it is
  taken in the three-step intake in a cycle without a fill crossing message,
  without the head path, and keeps its entry and shared bits. The unit
  testbench drives b2s only and relies on the default. The image sets 0.
- The intake gate after a bank reset and the protocol error are registered,
  which takes them off the fill intake path.
- Each bank's read descriptor (the head, or the fill place of the read core)
  is registered with the choice. The first grade 7 run of this build reached
  131.65 MHz on the path from the choice registers through the three-way
  descriptor mux into the command address, and that mux is now two-way.

The bank may rely on this order: the answers of one bank reach its crossing
in the order in which they were made, and FILL_CRIT comes before FILL_LINE of
the same fill. A fill may be placed ahead of any EVICT or DRAIN that its bank
wrote before it. This is safe only because a bank never issues a FILL for a
line while an EVICT of that line has no EVICT_DONE, and merges the bytes of a
closed entry over a fill that read SDRAM before the entry was drained. The
slot side never makes a write go to SDRAM before a later fill reads it,
because the read slots of a frame come before its write slots.

## Results

| | First run | Hold register | Fill crossing |
|---|---|---|---|
| Grade 8 Fmax after routing | 139.2 MHz | 153.96 MHz | 150.90 MHz |
| Grade 7 Fmax after routing | 116.2 MHz | 133.89 MHz | 138.47 MHz |
| FILL head to FILL_CRIT written, best / worst | 20 / 197 cycles | 13 / 190 cycles | 13 / 190 cycles |
| Same, with 1 EVICT or DRAIN of the bank written at once | 30 / 207 cycles | 14 / 191 cycles | 13 / 190 cycles |
| Same, with 2 | | 24 / 201 cycles | 13 / 190 cycles |
| Same, with 3 | | 34 / 211 cycles | 13 / 190 cycles |
| Same, with 4 (hold register and three places of the b2s FIFO) | | 44 / 221 cycles | 13 / 190 cycles |
| Latest head for a read slot | 6 cycles before it starts | 2 cycles before it starts | 2 cycles before it starts |
| Fills taken from one crossing in consecutive cycles | | one per 3 cycles | one per cycle |

Latency counts the cycles from the first cycle the head is valid to the cycle
in which FILL_CRIT is written into the crossing, both included. With data
messages ahead it counts from the first of them at the head, every message
written in the same cycle. A bank writes one message per 1.33 clk_sdram
cycles, so the hold register figures overstate by up to 1.33 cycles per
message ahead. The fill crossing figures count from the FILL at the head of
its own crossing and were the same for every head position swept (1 to 40
cycles before the read slot) and every count of data messages, with
`FILLS_ON_B2S` at 0 and at 1.

| Answer | Written at slot position |
|---|---|
| FILL_CRIT | 10 of the read slot |
| FILL_LINE | 4 of the next slot |
| EVICT_DONE, DRAIN_DONE | 11 of the write slot |

| Resource | First run | Hold register | Fill crossing |
|---|---|---|---|
| TRELLIS_COMB | 4,894 | 5,926 | 6,121 |
| Flip-flops (fabric) | 1,775 | 3,405 | 3,402 |
| TRELLIS_RAMW | 144 | 172 | 172 |
| DP16KD | 4 | 4 | 4 |
| IOLOGIC | 57 | 57 | 57 |

```
grade 8: Max frequency for clock 'clk_sdram': 150.90 MHz (PASS at 133.00 MHz)
         1.65 ns logic, 4.97 ns routing
grade 7: Max frequency for clock 'clk_sdram': 138.47 MHz (PASS at 133.00 MHz)
         1.50 ns logic, 5.72 ns routing
```

The grade 7 critical path now runs from `init_done` through `decide` and the
data memory read address of a write slot, which this build did not change.

## Not checked

`make ooc-sdram` builds the default `FILLS_ON_B2S = 1`, so the b2s FILL path
is still in the timed netlist, and the image's setting of 0 was placed only in
a separate run. The fill and b2s crossings enter at fabric ports, and out of
context the paths from them are not timed. In that separate run every
crossing port was registered in front of the unit, standing in for the FIFO
ends. It reached 151.93 MHz on grade 8 and 135.76 MHz on grade 7, with the
same critical path as above. The fill intake paths were not critical there.
An earlier run of that kind, before the read descriptor was registered, reached
128.25 MHz on grade 7 with 6.1 of 7.8 ns in routing, so the margin on grade 7
is mostly placement.

`make sim-sdram` drives FILLs on b2s only, so it covers the default path and
not the fill crossing. The fill crossing, the one-a-cycle intake, the FILL on
b2s at both settings and a fill into a full place were checked only by a smoke
simulation of the unit outside the test suite, whose check that the fill
latency does not depend on the data messages failed on the hold register
build as it must. The testbench leaves the fill
ports unconnected, which Verilator ties low. Under Icarus they would float.

An URGENT still waits behind EVICT and DRAIN messages of its bank in the b2s
crossing, up to about 30 cycles, which was not measured. Grade 7 passes on the
static placer and the default seed only. The bypass drives the crossing from
the capture register through a 2-to-1 mux, and that path ends at a port, so it
must be checked in the full image. The pin-cell timing against the SDRAM
(clock phase, READ_CAPTURE) is not part of this run. The IOLOGIC count check
has not yet been seen to fail.

## Crossing and area build

### Cause

The image did not fit the device. Out of context the three crossing FIFOs of
one bank took 982 logic cells, 147 of their 155 LUT RAM slices in the two wide
FIFOs (320-bit `b2s_msg_t` and 265-bit `s2b_msg_t`, four entries each, so three
quarters of every 16-deep LUT RAM lay unused). The SDRAM side took 6,108 cells
in the image's setting (`FILLS_ON_B2S` at 0). Its answer path held each line
three times over: a line store of eight 256-bit rows, a 265-bit stage register
behind a three-way data mux, and a 256-bit bypass mux with a 265-bit output
mux in front of the crossing. The descriptors of the write places took 56 LUT
RAM slices, and yosys built a read-during-write bypass around each of the four
data memories (about 260 cells) because they carried no `no_rw_check`.

### Fix

The three FIFOs of a bank became one module, `bank_crossing`, instantiated per
bank in `ctrl_top`:

- Fill requests keep a gray-pointer FIFO of four entries (`async_fifo`). Its
  input is `b2s_fill_t`, fed from the split of b2s until the bank has a fill
  output of its own.
- EVICT, DRAIN and B2S_URGENT are held in one register on clk_bank and read by
  the slot side in place, under a toggle handshake.
- Answers cross as an 11-bit `answer_t` in a gray-pointer queue of 64 entries
  (`answer_queue`, now dual clock). Line data go into a line store of 16 rows of
  256 bits in LUT RAM, one row per core and one critical row per core for a
  critical dword other than dword 0. The slot side writes it beat by beat on
  clk_sdram, and the bank reads the row named by the answer at the head of the
  queue. A FILL_CRIT finds its dword in `data[63:0]`. The rest of `data` is not
  zeroed any more, for FILL_CRIT and for the DONE answers.

In the slot side:

- The answer queues, stage register, bypass, line store and `line_busy` were
  removed, and every answer is written into its crossing in the cycle it is
  made.
- The `FILLS_ON_B2S` path was removed, so a FILL on b2s is malformed. The fill,
  evict and drain counters were removed. `frame_count` stays.
- A write place's line, entry and shared bit are written into the upper half of
  its bank's data memory as a ninth word, so the place descriptor RAM is gone.
  That word is read two cycles before the slot decision, so a write or drain
  slot is now chosen four cycles before it starts, two cycles ahead of a read
  slot. To keep the drain turn current for that earlier choice, a written place
  is freed at slot position 6, while its answer is still written at position
  11, after the last beat has left the pins.
- The data memories carry `no_rw_check`. A place is written only while no slot
  reads it.
- The fetched word is zeroed in every bank but the addressed one, and the four
  are ORed, in place of two 4-to-1 muxes.
- One flush place per bank was added (below).

With the earlier choice and the place freed at position 7, the drain slot was
chosen from a turn that still showed the place just written in W5, and the new
assertion that a write slot is taken only for a full place stopped the
testbench. A build that also answered at position 6 failed the SDRAM side
testbench, which compared a line with the model before its last beat had
arrived there. The answer therefore stays at position 11 and only the place is
freed at position 6.

### Latency and throughput

The frame makes, per bank and frame, at most 6 fills (one per read slot), 7
writes of an EVICT, DRAIN or flush place (six write slots and the drain slot)
and 19 answers (two per read slot, one per write slot).

A fill request crosses in the same FIFO as before, one a cycle, so its path is
unchanged. FILL_CRIT is written into the answer queue at slot position 10 with
beat 1 in the capture register, FILL_LINE at position 4 of the next slot with
beat 7, and EVICT_DONE and DRAIN_DONE at position 11. Before, these were the
earliest positions, reached only when the bank's queue was empty and the FIFO
had room, and a queued answer left later. The queue crosses with the same
two-flop gray pointer as the FIFO it replaces, so the bank sees an answer 1
SDRAM and 3 bank cycles after it is written and a message ahead costs one bank
cycle, as in the miss latency table. No FILL_CRIT or FILL_LINE reaches the bank
later than before.

A slot for a bank is chosen only while that bank's queue counts at most 60
answers. The count uses the read pointer as seen in clk_sdram, so it is never
low. Four entries cover the answers of the chosen slot and of the slot before
it, which may still come after the count was taken. Before, the gate closed at
27 queued answers with up to 4 more in the FIFO, so the new gate closes only at
a larger backlog and holds no fill that was not held before. A core's next read
slot no longer waits for its previous FILL_LINE to leave the slot side.

The held register takes the next message once the slot side has taken the last
and the bank has seen that through two flops. The round trip is at most 1 bank
cycle to write, 3 SDRAM cycles to see, 1 SDRAM cycle to take and 3 bank cycles
to see the take, 93 ns. The intake of an EVICT or DRAIN is busy for 11 SDRAM
cycles (take, check, eight words and the place word), so the round trip hides
behind it and the stream runs at one message per 11 cycles, 16 per frame
against the 7 the frame writes. Before, it ran at one per 10 cycles. A
B2S_URGENT is taken in 3 cycles and the next message follows within about 12.
The answer queue takes one answer a cycle and the bank reads one a bank cycle,
against 19 per frame.

Until the bank has a fill output of its own, a FILL that the bank books while
an EVICT or DRAIN sits in its message register leaves only after that message.
The message now waits for the held register, which is free again at most one
intake and one round trip after its last write, so the FILL waits up to about
150 ns. Before, it waited up to about 70 ns while the FIFO had room and about
190 ns when the FIFO was full. This wait is outside the miss latency table in
both builds, and the fill output removes it.

For the store bounds, each EVICT, DRAIN or URGENT ahead of a B2S_URGENT now
costs up to 110 ns instead of 100 ns, and a place must be full two cycles
earlier than before to be seen by a write or drain slot (five cycles before the
slot starts for an eviction, six for a drain).

### Clock crossings without a FIFO

Held message. The bank writes the register only in a cycle in which its toggle
equals the slot side's toggle as seen through two clk_bank flops, and flips its
toggle in that cycle. The slot side reads the register only while the two
toggles differ as seen through two clk_sdram flops, and flips its own toggle
when it takes the message. A write therefore reaches the register at least two
clk_sdram edges before the slot side can use it, and the register does not
change until two clk_bank edges after the slot side has taken it. Every path
from the register to the slot side must route within 10 ns, the bound of the
gray pointers between these clocks. The crossing asserts in simulation that
the bank never writes the register while the slot side still owes a take, and
that the register does not change while the slot side sees it.

Line store. A row is written by the clk_sdram edge that writes its answer into
the queue, or earlier, and the answer's pointer reaches the bank through two
clk_bank flops. A row is written again only by the next fill of its (core,
bank) place, which the bank sends only after it has taken FILL_LINE, and a
critical row only by the first two beats of that fill. The read path from the
rows to the bank's registers must route within 10 ns like the FIFO memory it
replaces. The crossing asserts in simulation that no column is written while a
queued FILL_LINE, or a queued FILL_CRIT for columns 0 and 1, reads its row.

`make negative-sdram-crossing` plants a fault for each assertion in a copy of
the source and requires the SDRAM side testbench to stop on it: the bank side's
ready tied high (held), and FILL_LINE queued a beat early with the capture
kept valid (row). Both stopped on their assertions. The build of each takes
about two minutes, so the target is outside CI.

### Flush place

A B2S_EVICT with core FLUSH_CORE goes to its bank's flush place, and its words
to the evict rows of core 6 in the data memory. Any other message with core 6,
or a flush into a full flush place, is malformed. A write slot of core c
carries, in this order, an eviction of core c, a drain of core c, or a flush
place. The flush place is taken only when core c has no full evict or drain
place in any bank, whatever the answer room, in the place state of the fifth
cycle before the slot starts. The core's own choice sees its evictions in the
same cycle and its drains a cycle earlier, so a flush never takes a slot that
its core could have used. The drain slot carries the turn's drain, or the next core's, and a flush place
only when no drain place of any core is full. Flush places are served in bank
rotation, and a bank whose answer queue has no room is skipped. The answer is
S2B_EVICT_DONE with core FLUSH_CORE at position 11. A reset of either domain
empties the flush places with the others.

### Results

| Slot side (`sdram_side`) | Fill crossing build, recorded | Same, `FILLS_ON_B2S` 0 | This build |
|---|---|---|---|
| TRELLIS_COMB | 6,121 | 6,108 | 3,311 |
| TRELLIS_RAMW | 172 | 172 | 24 |
| Flip-flops (fabric) | 3,402 | 3,402 | 2,549 |
| DP16KD | 4 | 4 | 4 |
| Grade 8 Fmax after routing | 150.90 MHz | 145.07 MHz | 157.04 MHz |
| Grade 7 Fmax after routing | 138.47 MHz | 130.55 MHz | 144.45 MHz |

| Crossing of one bank | Three FIFOs in `ctrl_top` | `bank_crossing` |
|---|---|---|
| TRELLIS_COMB | 982 | 632 |
| TRELLIS_RAMW | 155 | 83 |
| Flip-flops | 66 | 404 |
| DP16KD | 0 | 0 |
| clk_bank Fmax, grade 8 / 7 | 289.10 / 257.80 MHz | 201.57 / 180.02 MHz |
| clk_sdram Fmax, grade 8 / 7 | 268.67 / 243.07 MHz | 183.65 / 149.63 MHz |

The four crossings and the slot side came to 10,036 cells out of context and
now come to 5,839. The TRELLIS_COMB figures include the two cells of each RAMW
slice. The three FIFOs were timed with a wrapper of the `ctrl_top` block.

The whole image was synthesized and packed (`make synth`, `make pack`) from
this source and from the unchanged source. It fell by 3,199 cells, less than
the 4,197 that the out-of-context figures promise, and still does not fit.

| Image after packing | Unchanged source | This build |
|---|---|---|
| TRELLIS_COMB | 104,496 (124 %) | 101,297 (121 %) |
| TRELLIS_RAMW | 3,087 | 2,651 |
| Flip-flops | 31,467 | 32,082 |
| DP16KD | 128 | 128 |

Counted by cell name, the crossings fell from 1,517 to 1,059 cells a bank and
the SDRAM side from 4,928 to 3,171, while the banks rose from 56,584 to 57,147.
A LUT that abc merges across the crossing takes the name of either side, so
these figures are rough. Of the 1,059, about 460 carry names of the queue head
and about 290 of the toggle synchronizers, although out of context the whole
crossing takes 632.

```
sdram_side, grade 8:
Info:         TRELLIS_COMB:    3311/  83640     3%
Info: Max frequency for clock 'clk_sdram': 157.04 MHz (PASS at 133.00 MHz)
sdram_side, grade 7:
Info: Max frequency for clock 'clk_sdram': 144.45 MHz (PASS at 133.00 MHz)
bank_crossing, grade 7:
Info:         TRELLIS_COMB:     632/  83640     0%
Info: Max frequency for clock  'clk_bank': 180.02 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_sdram': 149.63 MHz (PASS at 133.01 MHz)
```

`make lint-sdram`, `make lint-top` and `make sim-sdram` pass (26 passed, 0
failed, the negative run fails as it must). `make sim-top` gives 44 passed and
5 failed, the flush failures already listed, exactly as a run of the unchanged
source. The six latency monitors read 101, 101, 104, 108, 108 and 109 cycles
before the bank reset, against 101, 101, 104, 109, 108 and 109 from the
unchanged source. A copy of the SDRAM side testbench outside the suite
wrote 24 flush places beside core evictions and drains: 18 in write slots, 6 in
the drain slot, none while its core or a drain had waited more than 30 cycles,
and the contents matched.

### Not checked

The image was packed but not placed, so nothing of its timing is known, and the
gap between the packed and the out-of-context savings is not explained. The
paths from the held register to the slot side
and from the line store to the bank end at ports out of context and were not
timed. In the image the bank's s2b data now pass two LUT RAM reads (queue head,
then line store) before the bank's logic, one more than before, and the bank
misses 100 MHz out of context already. The flush place has no test in the suite
yet. The room gate of the answer queue was not seen to close in any run. Rows of
the line store that were never written are unknown in a four-state simulation,
and DONE answers carry them as data. Grade 7 was placed with the static placer
on the default seed only.

## Rerun after the line store enables and the answer room change

`make ooc-sdram` on commit b209186, where the slot side decides the line store column enables a
cycle ahead and the answer queue's room leaves out the push, on the default seed.

| Figure | Before (runs above) | Now |
|---|---|---|
| Logic cells | 3,311 | 3,328 |
| Flip-flops | | 2,586 |
| Grade 8 Fmax after routing | 157.04 MHz | 168.95 MHz |
| Grade 7 Fmax after routing | 144.45 MHz | 140.19 MHz |

```
Info: Max frequency for clock 'clk_sdram': 168.95 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk_sdram': 140.19 MHz (PASS at 133.00 MHz)
```

Both grades stay above 133 MHz. The crossings alone (`make ooc-sdram-crossing`) were not rerun.

## Rerun on the final RTL, and the IOLOGIC count check

`make ooc-sdram SDRAM_IOLOGIC=56` on the commit of this section, whose RTL is that of 8439da6 (BA and A
driven low outside ACTIVE, READ and WRITE; each bank crossing clears only while both sides'
clears are high), default seed. The wrong expected count makes the IOLOGIC check fail on both
grades, as it must, and the run gives the figures of the final RTL, since the count enters no
step but the check.

```
FAIL ooc-sdram: grade 8 uses other than 56 IOLOGIC
Info: 	             IOLOGIC:      57/    224    25%
Info: Max frequency for clock 'clk_sdram': 173.70 MHz (PASS at 133.00 MHz)
FAIL ooc-sdram: grade 7 uses other than 56 IOLOGIC
ERROR: Max frequency for clock 'clk_sdram': 130.99 MHz (FAIL at 133.00 MHz)
```

| Figure | b209186 | 8439da6 |
|---|---|---|
| Logic cells | 3,328 | 3,342 TRELLIS_COMB |
| Flip-flops | 2,586 | 2,586 |
| Grade 8 Fmax after routing | 168.95 MHz | 173.70 MHz |
| Grade 7 Fmax after routing | 140.19 MHz | 130.99 MHz, 2.0 MHz below 133 MHz |

The grade 7 path runs from the slot side's write take register through the answer choice and
bank 2's malformed intake check into the answer queue's push enable, 7.63 ns with 5.93 ns in
routing. It still leaves 31 % over clk_sdram at 100 MHz, but not the third asked of a unit on
its own. Grade 7 belongs to the second release, and its image was not routed. Seeds other than
the default were not run.
