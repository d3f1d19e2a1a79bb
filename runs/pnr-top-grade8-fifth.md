# Fifth place and route of the image, grade 8

Three changes of this round reach the routed image. The core tile completes an SDRAM load in
the cycle in which the port's answer arrives (commit 604b451), so the port's answer register
now drives the core's completion and load data paths. The SDRAM controller drives BA and A low
outside ACTIVE, READ and WRITE (32b6c2c). Each bank crossing clears its ends only while both
sides' FIFO clears are high, with a two-flop copy of the far side's clear in each direction
(8439da6). The image was routed on commit 604b451 and again on 8439da6, whose RTL is that of
every later commit of this record, each on seeds 1 to 4 side by side with `make pnr` (router1,
static placer).

## Results

| Clock | Constraint | 604b451 seed 2 | 604b451 seed 3 | 8439da6 seed 1 | 8439da6 seed 2 | 8439da6 seed 3 | 8439da6 seed 4 |
|---|---|---|---|---|---|---|---|
| clk_core | 50 MHz | 61.00 MHz | 67.58 MHz | stopped | 66.88 MHz | 65.38 MHz | 69.36 MHz |
| clk_bank | 75 MHz | 66.38 MHz, fail | 60.97 MHz, fail | stopped | 60.31 MHz, fail | 63.69 MHz, fail | 59.33 MHz, fail |
| clk_sdram | 100 MHz | 112.04 MHz | 111.92 MHz | stopped | 100.34 MHz | 117.92 MHz | 116.27 MHz |
| hold | | 0 violations | 0 violations | | 0 violations | 0 violations | 0 violations |
| crossings within bound | | 3,964 of 3,964 | 3,964 of 3,964 | | 3,966 of 3,966 | 3,966 of 3,966 | 3,966 of 3,966 |
| placement estimate core / bank / sdram | | 53.0 / 56.3 / 87.3 | 58.2 / 49.3 / 75.0 | 51.6 / 49.5 / 80.3 | 50.9 / 46.1 / 66.5 | 52.3 / 50.5 / 96.8 | 54.6 / 46.7 / 100.4 |
| router1 time | | 5,280 s | 5,063 s | stopped at 9,226 s, 20,571 arcs left | 3,686 s | 8,980 s | 6,521 s |

```
Info: Max frequency for clock                 '$glbnet$clk_core': 66.88 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_sdram': 100.34 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_bank': 60.31 MHz (FAIL at 75.00 MHz)
```

Seeds 1 and 4 of 604b451 were stopped after about 9,700 s of routing with 16,865 and 29,929
arcs left, to give the machine to 8439da6, and seed 1 of 8439da6 after 9,226 s with 20,571
arcs left, to close this round. The utilization of 8439da6 is 65,066 logic cells
(77.8 %), 31,928 flip-flops, 192 of 208 DP16KD and 24 MULT18X18D, against 65,237 cells and
31,922 flip-flops for 604b451. The placement of 8439da6 seed 3 is in
`pnr-top-grade8-fifth-seed3.png`.

| Commit, routed seeds | clk_core | clk_bank | clk_sdram |
|---|---|---|---|
| 2ae6c11 (fourth round), 1 to 4 | 62.90 to 67.56 MHz | 58.06 to 63.02 MHz | 110.13 to 125.79 MHz |
| 604b451, 2 and 3 | 61.00 to 67.58 MHz | 60.97 to 66.38 MHz | 111.92 to 112.04 MHz |
| 8439da6, 2 to 4 | 65.38 to 69.36 MHz | 59.33 to 63.69 MHz | 100.34 to 117.92 MHz |

Seed 2 of 604b451 reaches 66.38 MHz on clk_bank, the best figure of any routed run so far
(63.02 MHz before), and seed 3 60.97 MHz. The bank's RTL did not change, so the spread is that
of placement.

## Worst paths

| Run | Clock | Delay | Routing | Path |
|---|---|---|---|---|
| 604b451 seed 2 | clk_bank | 15.06 ns | 12.15 ns | bank 0's stage 3 choice of the line's closed write-buffer entry into its stage 4 register, within the bank |
| 604b451 seed 3 | clk_bank | 16.40 ns | 13.49 ns | bank 1 crossing's answer register into the scrub index enable |
| 604b451 seed 2 | clk_core | 16.39 ns | 12.94 ns | core 4 port's synchronized freed count, the store queue room and the core's pipeline advance into the register file address |
| 8439da6 seed 2 | clk_bank | 16.58 ns | 13.67 ns | bank 1 crossing's answer register through the fill answer choice (attached word, fill pick, answer start) into the eviction buffer's read row enable |
| 8439da6 seed 2 | clk_core | 14.95 ns | 9.28 ns | core 0 scratchpad output into its register file |
| 8439da6 seed 2 | clk_sdram | 9.97 ns | 8.74 ns | the slot side's FIFO clear copy, bank 3's held message valid and the intake's take into its malformed check, from x 106 to 58 and back to 105 |
| 8439da6 seed 3 | clk_bank | 15.70 ns | 12.97 ns | bank 3's answered port register into port B's touched word register |
| 8439da6 seed 3 | clk_core | 15.29 ns | 12.07 ns | core 1's execute operand into its scratchpad write enable |
| 8439da6 seed 3 | clk_sdram | 8.48 ns | 6.28 ns | bank 1 fill crossing's read pointer into the slot side's bank choice |
| 8439da6 seed 4 | clk_bank | 16.85 ns | 14.12 ns | bank 0 crossing's answer register into the scrub index enable |
| 8439da6 seed 4 | clk_core | 14.41 ns | 11.37 ns | core 5's execute operand into its scratchpad write enable |
| 8439da6 seed 4 | clk_sdram | 8.60 ns | 6.41 ns | bank 1 fill crossing's read pointer into the intake's fill information |

The new load completion path (the port's answer register into the core's completion and
register write) is not among the worst clk_core paths of any routed seed. The clk_sdram path of
8439da6 seed 2 is new. The slot side now gates each intake by its own clear, because the
toggles no longer fall at the slot side's clear alone, and synthesis placed part of bank 3's
intake logic at x 58, 47 columns from the rest of the slot side.

## Paths between clock domains

The crossing check (`flow/check_crossings.py`, as `make release-crossings` runs it) on the
routed seeds gives 0 over and 0 unmapped on every seed after
one row was added to the crossing map. On 8439da6 seed 2 one endpoint first came out unmapped,
a register of core 2's port bank side that synthesis named after the port's bank running net
(`g_core[2].port.bank_running_LUT4_Z_D_TRELLIS_FF_Q`). It is the load slot's state register,
fed from the core side's posted count, a row of the port requests (4.46 ns against 13.3 ns),
and the map now names it so. The two new clear synchronizers of each bank crossing map to the
reset link row (3.02 ns against 10 ns).

| Row | Bound | 604b451 seeds 2 and 3 | 8439da6 seed 2 | 8439da6 seed 3 | 8439da6 seed 4 |
|---|---|---|---|---|---|
| held message register (EVICT, DRAIN, B2S_URGENT) | 10 ns | 7.76 ns | 9.99 ns | 6.79 ns | 8.65 ns |
| port requests and load answers | 13.3 ns | 4.77 ns | 4.77 ns | 5.12 ns | 4.55 ns |
| reset link | 10 ns | 2.12 ns | 3.02 ns | 3.06 ns | 1.61 ns |

The held register row of 8439da6 seed 2 is within its bound by 10 ps. Its worst endpoint is
the same intake logic as the clk_sdram path above.

## Not checked

clk_bank fails on every seed, so the release rule (the committed seed and one of three others)
is not met. Seed 1 of 8439da6 did not finish routing. Grade 7 was not run.
