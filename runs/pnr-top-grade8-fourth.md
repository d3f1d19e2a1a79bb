# Fourth place and route of the image, grade 8

The third run left clk_bank short on every seed, with its worst path from a bank crossing's
answer queue read pointer through two LUT RAM reads into the bank's fill answer, and clk_sdram
short on two seeds, with its worst path from the slot side's answer push into the answer
queue's room compare across the die. Both crossings were changed, and the image was routed
again. clk_core and clk_sdram now meet their clocks on every routed seed, and hold is checked
for the first time, with no violation. clk_bank still fails, at 55 to 63 MHz against 75 MHz.

The commands are those of `make pnr` (router1, static placer), which now also writes the
routed netlist and a report with detailed net timings. Commit d22de82 ran on seeds 1 to 4 side
by side, commit 7de0257 on seeds 1 and 2 in a second build folder, and the final source
(2ae6c11) on seeds 1 to 4 in a third.

## Causes and fixes

| Commit | Change | Path it removes |
|---|---|---|
| d22de82 | The crossing loads the answer queue head and its line store row into an output register on clk_bank, and the bank decides from that register. The answer room compares the write pointer before this cycle's push with the read pointer seen a cycle late, against a threshold one lower. | queue read pointer, header LUT RAM and line store LUT RAM in front of the bank's fill answer; slot side push into the room compare |
| cc1bef0 (in 7de0257) | Every bank takes its own register copy of the link's FIFO clear (rst_slot), and the slot side its own on the SDRAM side. | one clear register at the head of the longest clk_bank paths of all four banks, seen in a placed netlist of d22de82 |
| 9c8e99b (in 7de0257) | A core port's load is ready on a free load slot alone. | core request register through the held-half compare into the core's pipeline advance |
| 7de0257 | The crossing's output register is loaded only while empty. | the bank's take decision back into the queue pointer and both LUT RAM reads |

The output register costs every answer a clk_bank cycle, and the reload costs an answer behind
another one more. The miss bound becomes 2,437 ns for a direct miss and 2,493 ns for an
attached load (Controller image specification, Miss latency bound). The monitor maxima of
`sim-top` did not change (2,160 ns).

## Results

| Clock | Constraint | d22de82 seed 2 | d22de82 seed 4 | 7de0257 seed 1 | 7de0257 seed 2 | Third run, 421dff4 |
|---|---|---|---|---|---|---|
| clk_core | 50 MHz | 54.77 MHz | 54.48 MHz | 62.30 MHz | 65.88 MHz | 52.74 to 56.01 MHz |
| clk_bank | 75 MHz | 54.98 MHz, fail | 58.83 MHz, fail | 61.75 MHz, fail | 54.75 MHz, fail | 49.09 to 58.73 MHz |
| clk_sdram | 100 MHz | 112.30 MHz | 110.58 MHz | 114.90 MHz | 103.84 MHz | 95.68 to 102.99 MHz |
| hold | | 0 violations | 0 violations | 0 violations | 0 violations | not checked |
| placement estimate core / bank / sdram | | 42.9 / 44.5 / 95.3 | 45.1 / 46.8 / 82.3 | 46.6 / 52.4 / 88.0 | 54.4 / 41.0 / 69.6 | |
| router1 time | | 3,276 s | 6,189 s | 3,664 s | 7,347 s | 3,574 to 5,343 s |

```
Info: Max frequency for clock                 '$glbnet$clk_core': 62.30 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_sdram': 114.90 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_bank': 61.75 MHz (FAIL at 75.00 MHz)
Info: Router1 time 3664.11s
```

Seeds 1 and 3 of d22de82 were stopped after about 4,450 s of routing with 64,073 and 66,187 arcs
left, to free the machine. The utilization is 64,951 logic cells (77.7 %), 31,859 flip-flops, 909 TRELLIS_RAMW
and 192 of 208 DP16KD for d22de82, and 65,028 logic cells for 7de0257. The placement of
d22de82 seed 2 is in `pnr-top-grade8-fourth-seed2.png`.

nextpnr-ecp5 0.11.1 checks hold in its final timing analysis and prints violations only when
there are some. A design routed without global clocks was seen to print them and fail, so the
summary of `make pnr` counts a run as clean only when its log shows the router's end followed
by that analysis and no violation.

## Worst paths

| Run | Clock | Delay | Routing | Path |
|---|---|---|---|---|
| d22de82 seed 2 | clk_bank | 18.19 ns | 14.73 ns | bank 0 crossing's answer register at (118,75), the bank's take decision, port B's next job and start, into stage 5 logic and the scrub index |
| d22de82 seed 4 | clk_bank | 17.00 ns | 13.54 ns | bank 1 crossing's answer register into port B's dirty array update |
| 7de0257 seed 1 | clk_bank | 16.19 ns | 12.92 ns | core 5 port's scan flag, the store queue read (LUT RAM on the core side), the store's bank select, bank 0's stage 1 grant and issue |
| 7de0257 seed 1 | clk_core | 16.05 ns | 12.78 ns | register bus grant into the semaphore step |
| 7de0257 seed 1 | clk_sdram | 8.70 ns | 7.14 ns | controller read valid through the line store column decode into bank 3 crossing's LUT RAM write enable |
| 7de0257 seed 2 | clk_bank | 18.26 ns | 15.71 ns | bank 1 crossing's answer register into the answer flag LUT RAM of the fill answer |

The clk_bank result of 7de0257 is not one path. Its detailed net timings give 2,834 clk_bank
endpoints whose arrival exceeds 13.0 ns, in every bank: the response registers (2,213 endpoints
over 12 ns, worst 14.88 ns), the lookup pipeline (15.82 ns), the write-buffer entry pick
(15.98 ns), port B (15.82 ns), the fill line memory (14.68 ns) and the ports' bank sides
(15.40 ns). Each bank spreads over up to 77 columns (bank 0 of d22de82 seed 2 from x 12 to 89,
10th to 90th percentile). The clk_sdram path of 7de0257 is removed in a79a5d6, where the column
enables leave flip-flops.

## Floorplan tried

Regions that hold each bank in a quadrant of the die (`make pnr
FLOORPLAN=flow/floorplan_quadrants.tsv`, applied by the pre-place script `flow/floorplan.py`)
were placed on seed 1 of both netlists, once with the banks alone and once with their
crossings. The placement estimates of clk_bank did not improve, so no run was routed with them.

| Placement on seed 1 | clk_core | clk_bank | clk_sdram |
|---|---|---|---|
| d22de82, no regions | 46.46 MHz | 51.04 MHz | 90.76 MHz |
| d22de82, banks in quadrants | 53.76 MHz | 50.75 MHz | 81.35 MHz |
| d22de82, banks and crossings in quadrants | 48.46 MHz | 48.14 MHz | 90.47 MHz |
| 7de0257, no regions | 46.56 MHz | 52.38 MHz | 88.00 MHz |
| 7de0257, banks in quadrants | 51.69 MHz | 47.59 MHz | 89.57 MHz |
| 7de0257, banks and crossings in quadrants | 50.91 MHz | 52.04 MHz | 95.92 MHz |

## Paths between clock domains

`make release-crossings` maps every routed endpoint between clocks to a row of the
specification's crossing table. On each of the eight routed seeds it closes with
`3964 crossings within bound, 0 over, 0 unmapped`.

| Row | Bound | d22de82 seed 2 | d22de82 seed 4 | 7de0257 seed 1 |
|---|---|---|---|---|
| held message register (EVICT, DRAIN, B2S_URGENT) | 10 ns | 8.81 ns | 7.73 ns | 8.47 ns |
| port requests and load answers | 13.3 ns | 4.72 ns | 4.72 ns | 4.96 ns |
| answer headers | 10 ns | 1.87 ns | 1.39 ns | 1.38 ns |
| QSPI posted word (bounded from the pair's worst path) | 20 ns | at most 4.16 ns | at most 4.57 ns | at most 3.72 ns |

The held register path runs through about nine logic levels of the slot side's intake check,
which reads the register only after its toggle has passed two clk_sdram flops.

## Final source with the bank's third cut

Commit 2ae6c11 adds the slot side's line store enables decided a cycle ahead (a79a5d6) and the
bank's third timing cut (9,063 cells, 83.9 MHz alone on grade 8, runs/ooc-bank.md). Its RTL is
that of every later commit of this record. It ran on seeds 1 to 4 side by side (64,979 logic
cells, 31,922 flip-flops, 192 DP16KD), and all four routed. The placement of seed 3 is in
`pnr-top-grade8-fourth-final-seed3.png`.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 64.61 MHz | 62.90 MHz | 67.56 MHz | 64.62 MHz |
| clk_bank | 75 MHz | 58.06 MHz, fail | 62.99 MHz, fail | 63.02 MHz, fail | 58.11 MHz, fail |
| clk_sdram | 100 MHz | 114.56 MHz | 125.79 MHz | 124.02 MHz | 110.13 MHz |
| hold | | 0 violations | 0 violations | 0 violations | 0 violations |
| crossings within bound | | 3,964 of 3,964 | 3,964 of 3,964 | 3,964 of 3,964 | 3,964 of 3,964 |
| placement estimate core / bank / sdram | | 59.6 / 42.8 / 78.8 | 48.2 / 52.0 / 98.5 | 56.5 / 49.8 / 104.6 | 54.0 / 43.8 / 81.4 |
| router1 time | | 7,562 s | 5,573 s | 5,627 s | 6,665 s |

```
Info: Max frequency for clock                 '$glbnet$clk_core': 67.56 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_sdram': 124.02 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_bank': 63.02 MHz (FAIL at 75.00 MHz)
```

The clk_bank endpoints that arrive after 13.0 ns number 1,925 and 1,526 on seeds 2 and 3,
against 2,834 for 7de0257 seed 1, and 4,031 and 4,402 on seeds 1 and 4, whose worst paths
(17.22 and 17.21 ns) run from bank 1's stage 5 into its ECC error counter and from bank 0
crossing's answer register into port B's pseudo-LRU update. The worst clk_bank paths are 15.87 ns on both seeds, each from bank 2 crossing's answer
register (seed 2 into the crossing's held-message handshake through the bank's message choice,
seed 3 into the choice of the next attached load), followed within half a nanosecond by the
lookup pipeline, port B and the EVICT and DRAIN message logic. clk_sdram now ends at the fill
crossing's read pointer into the slot side intake (7.95 ns), and clk_core at a core's reset or
operand register into its register file or scratchpad block RAM.

## Not checked

clk_bank fails on every seed, so the release rule (the committed seed and one of three others)
is not met. Eight runs routed in full (two seeds of d22de82 and of 7de0257, four of the final source), and grade 7 was not run.
