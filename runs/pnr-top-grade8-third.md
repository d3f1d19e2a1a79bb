# Third place and route of the whole image, grade 8

The image routes for the first time. The cache bank cut (write-buffer rows and fill lines in
block RAM, runs/ooc-bank.md) brought the image from 73,901 to 64,853 logic cells, and the reset
link now gives every bank and port a register copy of its reset. On seed 4 router1 completed
in 41 minutes. clk_core meets its 50 MHz, clk_bank and clk_sdram do not.

The netlist is `make synth` of commit 65b68bb, run through `make pnr SEEDS="1 2 3 4"
ROUTER=router1 PNR_JOBS=4`, which calls `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--placer static --router router1` on each seed, four side by side. Two more seeds (5 and 6)
were run with `PLACER=heap PLACER_OPTIONS="--placer-heap-beta 0.7"` to see whether a lower
placement density routes faster.

| Resource | Used | Device | Share | Second run (9df6f5e) |
|---|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 64,853 | 83,640 | 77.5 % | 73,901 |
| Flip-flops | 30,751 | 83,640 | 36.8 % | 30,392 |
| LUT RAM (TRELLIS_RAMW) | 909 | 10,455 | 8.7 % | 1,289 |
| DP16KD | 184 | 208 | 88.5 % | 152 |
| MULT18X18D | 24 | 156 | 15.4 % | 24 |
| IOLOGIC | 79 | 224 | 35.3 % | 79 |
| Global buffers (DCCA) | 10 | 56 | 17.9 % | 10 |

## Timing

Seed 4 placed in 11.5 minutes and routed in 2,474 s, and its placement is in
`pnr-top-grade8-third-seed4.png`. No other seed routed, see below.

| Clock | Constraint | Seed 4 after placement | Seed 4 routed | Result |
|---|---|---|---|---|
| clk_core | 50 MHz | 45.51 MHz | 55.79 MHz | met, 2.1 ns slack |
| clk_bank | 75 MHz | 47.73 MHz | 56.57 MHz | not met, 4.35 ns short |
| clk_sdram | 100 MHz | 74.23 MHz | 87.76 MHz | not met, 1.40 ns short |
| clk_ref | 25 MHz | 155.09 MHz | 183.86 MHz | met |
| qspi_sclk | 25 MHz | 237.25 MHz | 240.67 MHz | met |
| clk_tx, rgmii0_rxc, rgmii1_rxc | 125 MHz | | 1,282 to 1,416 MHz | met (a few registers, no MAC) |

```
Info: Max frequency for clock                 '$glbnet$clk_core': 55.79 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_sdram': 87.76 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_bank': 56.57 MHz (FAIL at 75.00 MHz)
```

The worst paths are all paths between units, and routing is 72 to 81 % of each.

| Clock | Delay | Logic, routing | Path |
|---|---|---|---|
| clk_bank | 17.68 ns | 3.28, 14.40 ns | bank 2 crossing: answer queue read pointer, header LUT RAM, then the bank's fill-line and attached-word decisions, the crossing's line store read and the fill answer rows into the response register |
| clk_sdram | 11.40 ns | 3.01, 8.39 ns | slot side place choice at (113,88), one net of 4.04 ns to bank 1's crossing at (17,74), its answer queue write pointer and room compare |
| clk_core | 17.92 ns | 3.81, 14.12 ns | core 5 request register through its port's forwarding and load start logic back into the core's fetch and decode advance, ending at its register file block RAM 57 tiles away |

Both failing paths are one-cycle paths through a crossing's clock side: the bank consumes the
answer queue head in the cycle it appears, and the slot side pushes an answer into a crossing
placed beside its bank, across the die. Registering the head in the crossing, or the push
and line write at the crossing's input, each cost a cycle of the fill path (13 ns or 10 ns
against the 20 ns margin of the attached miss, Controller image specification, Miss latency
bound). Neither change has been made.

Paths between clock domains are not constrained. nextpnr reports them, the largest being
10.01 ns from a bank crossing's held message register (clk_bank) into the slot side's intake
(clk_sdram), which the slot side reads only after the toggle has passed its two-flop
synchronizer, and 4.81 ns from clk_core to clk_bank. nextpnr-ecp5 gives no hold report.

## Seeds that did not route

| Seed, placer | Placement estimate clk_core / clk_bank / clk_sdram (MHz) | Wire length after placement | Router1 arcs left | Stopped at |
|---|---|---|---|---|
| 1, static | 48.59 / 44.87 / 83.45 | | 65,539 | still routing, see below |
| 2, static | 47.87 / 43.46 / 91.60 | | 89,421 | still routing, see below |
| 3, static | 46.03 / 47.72 / 84.95 | 554,721 | 215,453 | 43 min, a batch taking 340 s |
| 5, heap β 0.7 | 39.26 / 35.57 / 69.91 | 711,167 | 155,625 | 38 min |
| 6, heap β 0.7 | 39.74 / 35.09 / 79.88 | 704,104 | 116,705 | 40 min |

Spreading the placement with HeAP at a density of 0.7 made the wire length 27 % longer than
the static placer's and routed no faster, so the static placer stays. Seeds 3, 5 and 6 were
stopped to free the machine for the run of the final source.

## Final source

The netlist of commit 421dff4 (the stage 5 answer from the fill line: 65,380 logic cells,
30,759 flip-flops, 909 TRELLIS_RAMW, 192 DP16KD) went through the same command on seeds 1 to 4
in a clean build folder. Seed 4 routed in 3,574 s and gives the same picture: clk_core met,
clk_bank and clk_sdram not, with the worst paths on the same routes through the bank
crossings. Seed 1 routed in 4,101 s, and there only clk_bank fails. Seed 2 routed in 5,343 s,
with clk_sdram 0.03 ns short. Seed 3 was at 36,663 arcs left after 76 minutes of routing when
this record was written. Its placement is in `pnr-top-grade8-third-final-seed4.png`.

| Clock | Constraint | Seed 4 placed | Seed 4 routed | Seed 1 placed | Seed 1 routed | Seed 2 placed | Seed 2 routed |
|---|---|---|---|---|---|---|---|
| clk_core | 50 MHz | 40.64 MHz | 52.74 MHz, met | 44.34 MHz | 56.01 MHz, met | 43.04 MHz | 53.17 MHz, met |
| clk_bank | 75 MHz | 48.74 MHz | 56.07 MHz, 4.50 ns short | 41.53 MHz | 49.09 MHz, 7.04 ns short | 49.17 MHz | 58.73 MHz, 3.69 ns short |
| clk_sdram | 100 MHz | 90.30 MHz | 95.68 MHz, 0.45 ns short | 79.57 MHz | 102.99 MHz, met | 83.18 MHz | 99.72 MHz, 0.03 ns short |

```
Info: Max frequency for clock                 '$glbnet$clk_core': 52.74 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_sdram': 95.68 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_bank': 56.07 MHz (FAIL at 75.00 MHz)
Info: Router1 time 3573.88s
```

| Clock | Delay | Logic, routing | Path |
|---|---|---|---|
| clk_bank | 17.83 ns | 3.10, 14.74 ns | bank 1 crossing answer queue read pointer at (21,57), header, bank fill-line and attached-word decisions down to (24,7), line store read and fill answer rows into the response register at (35,39) |
| clk_sdram | 10.45 ns | 3.16, 7.29 ns | controller read valid, slot side intake of bank 3, one net of 3.26 ns into bank 3's crossing, answer queue write pointer and room compare |
| clk_core | 18.96 ns | 3.89, 15.07 ns | core 0 request register through its port's forwarding and load start logic into the core's fetch advance |
| clk_bank, seed 1 | 20.37 ns | 3.28, 17.10 ns | the same path as seed 4, in bank 1 |
| clk_bank, seed 2 | 17.03 ns | 3.40, 13.62 ns | bank 1 crossing answer queue read pointer into the bank's fill line block RAM write data |
| clk_sdram, seed 2 | 10.03 ns | 3.18, 6.84 ns | controller read valid into bank 1's crossing answer queue room compare, as on seed 4 |

The largest delays between clock domains were 7.43 ns (clk_bank to clk_sdram) and 4.67 ns
(clk_core to clk_bank) on seed 4, 8.77 ns and 4.95 ns on seed 1, and 6.77 ns and 4.74 ns on
seed 2. A run that misses a clock wrote its JSON report all the same, so `make
pnr` now keeps the report and the placement picture of such a run and leaves the verdict to its
summary, which fails it (`1 runs, 2 failures` on this report).

## Not checked

Seeds 4, 1 and 2 of the final source and seed 4 of commit 65b68bb routed, and clk_bank fails on
every one, so the sign-off rule of the committed seed and one of three others is not met. Hold, the crossing bounds on routed delays and grade 7
were not checked. The figures are from the nextpnr logs, because the `make pnr` of both runs stopped at the
timing failure before its summary.
