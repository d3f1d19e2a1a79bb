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

The record covers three builds: the first run, the hold register build and
the current fill crossing build.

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
