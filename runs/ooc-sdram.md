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

## Cause

A fill had to be at the head of its crossing 6 cycles before its read slot
started. The head was latched, checked and acted on, the fill place was set,
and the candidates were registered twice before the slot choice saw it.
FILL_CRIT then waited 3 cycles in the answer queue and output pipeline, and a
FILL behind an EVICT or DRAIN of the same bank waited 10 more cycles while the
eight data words were copied out of the crossing head.

On grade 7 the answer strobes ran from `read_valid` through the queue push
into the output pick. After that was fixed, the next paths were the urgent
flag clear (a 48-way mux of urgent entries), the unregistered block RAM
output into the write data bank mux, and the slot boundary decode into the
choice registers.

## Fix

- A FILL at the head of its crossing, or placed in the last two cycles, is
  taken into the choice directly. The head fields are latched with the choice,
  so a head valid 2 cycles before a read slot starts is served by that slot.
- EVICT and DRAIN heads are copied into a hold register per bank and popped at
  once. A FILL behind them is seen in the next cycle and placed while the
  words are still being written.
- FILL_CRIT leaves with beat 1 in the capture register (slot position 10) and
  FILL_LINE with beat 7 (next slot, position 4), both taken straight from the
  capture register and the line store. They bypass the queue when their bank
  has nothing queued and its crossing had room the cycle before. Queue picks
  pause in the cycles before a bypass, so nothing queued meets it. Otherwise
  they are queued as before.
- Answer strobes, the slot boundary flags and the read core's candidates are
  registered a cycle ahead. The urgent flag is cleared per place. The block
  RAM output is registered before the bank mux, with each word read one cycle
  earlier.

The bank may rely on this order: the answers of one bank reach its crossing
in the order in which they were made, and FILL_CRIT comes before FILL_LINE of
the same fill. A fill may be placed ahead of an EVICT or DRAIN that came
before it in the same crossing. This is safe only because a bank never issues
a FILL for a line while an EVICT of that line has no EVICT_DONE, and merges
the bytes of a closed entry over a fill that read SDRAM before the entry was
drained. The slot side never made a write go to SDRAM before a later fill
read it, because the read slots of a frame come before its write slots.

## Results

| | Before | After |
|---|---|---|
| Grade 8 Fmax after routing | 139.2 MHz | 153.96 MHz |
| Grade 7 Fmax after routing | 116.2 MHz | 133.89 MHz |
| FILL head to FILL_CRIT written, best | 20 cycles | 13 cycles |
| FILL head to FILL_CRIT written, worst | 197 cycles | 190 cycles |
| Same, FILL behind an EVICT (from the EVICT's head), best / worst | 30 / 207 cycles | 14 / 191 cycles |
| Latest head for a read slot | 6 cycles before it starts | 2 cycles before it starts |

Latency counts the cycles from the first cycle the head is valid to the cycle
in which the answer is written into the crossing, both included.

| Answer | Written at slot position, before | After |
|---|---|---|
| FILL_CRIT | 13 of the read slot (next slot 1) | 10 of the read slot |
| FILL_LINE | 7 of the next slot | 4 of the next slot |
| EVICT_DONE, DRAIN_DONE | 11 of the write slot | 11 of the write slot |

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB | 4,894 | 5,926 |
| Flip-flops (fabric) | 1,775 | 3,405 |
| TRELLIS_RAMW | 144 | 172 |
| DP16KD | 4 | 4 |
| IOLOGIC | 57 | 57 |

The hold registers (four messages of 321 bits) account for most of the added
flip-flops.

```
grade 8: Max frequency for clock 'clk_sdram': 153.96 MHz (PASS at 133.00 MHz)
         1.48 ns logic, 5.02 ns routing
grade 7: Max frequency for clock 'clk_sdram': 133.89 MHz (PASS at 133.00 MHz)
         1.71 ns logic, 5.76 ns routing
```

## Not checked

The latency figures come from a simulation of `sdram_side` with the SDRAM
model, sweeping the head over the slot boundary, with one message ahead at
most. A FILL behind another FILL or an URGENT still waits the three-step
intake (3 cycles), which was not measured. Grade 7 passes with 0.05 ns of
margin on the static placer and the default seed only, so placement noise can
take it below 133 MHz. The bypass drives the crossing from the capture
register through a 2-to-1 mux. Out of context that path ends at a port and is
not timed, so it must be checked in the full image. The pin-cell timing
against the SDRAM (clock phase, READ_CAPTURE) is not part of this run. The
IOLOGIC count check has not yet been seen to fail.
