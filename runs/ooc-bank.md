# Cache bank out of context

One cache bank (`cache_bank` with its lookup pipeline, port B sequencer, tag and data arrays)
was synthesized with `synth_ecp5 -nowidelut` and placed out of context with `nextpnr-ecp5
--85k --package CABGA554 --out-of-context --placer static --freq 100`, a third above clk_bank.
The run is `make ooc-bank`. Both grades miss the target by far, and the unit is more than
seven times its LUT estimate.

| Grade | clk_bank Fmax | Target | Result |
|---|---|---|---|
| 8 | 38.2 MHz after placement, not routed | 100 MHz | missed |
| 7 | 33.4 MHz after placement, not routed | 100 MHz | missed |

```
Info: Max frequency for clock 'clk_bank': 38.15 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock 'clk_bank': 33.38 MHz (FAIL at 100.00 MHz)
```

Routing did not finish. After 750 s the router still had 66,000 arcs to route on grade 8 and
was stopped, and the grade 7 run was stopped with it. The figures above are the estimates
that nextpnr prints after placement, not routed delays.

| Resource | Used | Estimate |
|---|---|---|
| LUT4 after synthesis | 25,423 | 3,200 |
| TRELLIS_COMB after packing | 27,137 | |
| Flip-flops | 6,935 | |
| LUT RAM | 224 DPR16X4 (dirty bits, pseudo-LRU, fill lines) | |
| Block RAM | 19 DP16KD (16 data, 3 tag) | 19 |
| CCU2C | 118 | |
| MULT18X18D | 2 | 0 |

## Causes

The write buffer (8 × 256 data bits), eviction buffer (6 × 256) and fill lines are read a
dword at a time by four separate readers: stage 4, the fill answer, the port B merge and
the message copy. Each reader selects a dword in every entry and then the entry, so it costs
about 1,200 LUTs, and a coarse count before mapping shows 172 multiplexers of 64 bits. The
per-entry compares of the line against every miss and eviction entry add 180 comparators
of 19 bits. The round-robin arbiter first used a modulo operator, which synthesized to
dividers; replacing it with one subtraction saved about 500 LUTs.

| Change | LUT4 |
|---|---|
| first build | 25,766 |
| write buffer and eviction buffer as flat vectors | 25,815 |
| arbiter without modulo | 25,272 |
| final build | 25,423 |

The datapath alone (arrays, bypass and stages 2 to 5 with registered inputs) was timed the
same way before the tables were added. It reached 125.7 MHz on grade 8 and 99.4 MHz on grade 7,
with the array output and the tag compare as the worst path, after the syndrome was moved
from stage 3 to stage 4 because the unregistered array output left no time for both.

| Datapath alone | Grade 8 | Grade 7 |
|---|---|---|
| syndrome in stage 3 | 105.1 MHz | not run |
| syndrome in stage 4, correction in stage 5 | 118.9 MHz | 101.8 MHz |
| tag bypass select after the compare | 125.7 MHz | 99.4 MHz |

## Not covered

The routed critical path of the whole bank is not known, because routing was stopped, and a
second run without routing (`--no-route --report`) lists no critical path. The two
multipliers come from a byte-mask shift by a variable dword index (`8 * word`) that
synthesis did not turn into a shift, and must be rewritten.
Paths from the ports (requests, slot-to-bank queue head) are not timed out of context, and
the fill answer is computed from the queue head in the cycle it appears, so its path through
the queue memory is timed only in the full image. The negative run of the target (the same
netlist at 400 MHz must fail) was not run, and neither was any run on another seed.
