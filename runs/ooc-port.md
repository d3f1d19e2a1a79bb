# Core port out of context

One core port (`core_port`, both clock domains) was synthesized with `synth_ecp5 -nowidelut`
and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA554 --out-of-context
--placer static`, clk_core constrained to 67 MHz and clk_bank to 100 MHz, a third above
their clocks. The run is `make ooc-port`.

| Grade | clk_core Fmax | clk_bank Fmax | Result |
|---|---|---|---|
| 8 | 134.5 MHz | 135.9 MHz | pass |
| 7 | 121.5 MHz | 117.2 MHz | pass |

```
Info: Max frequency for clock 'clk_core': 134.52 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_bank': 135.87 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_core': 121.52 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_bank': 117.21 MHz (PASS at 100.00 MHz)
```

Synthesis gives 1,437 LUT4, 33 LUT RAM blocks (TRELLIS_DPR16X4, the two crossing FIFOs) and
673 flip-flops, and no EBR. After packing nextpnr counts 1,637 TRELLIS_COMB cells. That is well
above the architecture's estimate of 900 LUTs per port. Most of it is the store queue (four entries kept in flip-flops so the load snapshot
can read them all at once), the request multiplexer and the four-way response select.

## Critical paths

On clk_bank the worst path runs from the load slot's word address through the compare against
every queued store and the youngest-first byte select into the snapshot register (7.36 ns at
grade 8, 8.53 ns at grade 7). On clk_core it runs from the settle and held-half state through
the request decode into the load request enable (7.43 ns and 8.23 ns).

The first placement kept the store queue as a ring with a head pointer. Its snapshot rotated
every entry through a four-way multiplexer before the compare, which gave ten logic levels.
The queue now shifts down as the oldest store is accepted, so entry 0 is always the oldest.

| Store queue | clk_bank Fmax, grade 8 | TRELLIS_COMB |
|---|---|---|
| ring with head pointer | 111.9 MHz | 1,946 |
| shifting, oldest at entry 0 | 135.9 MHz | 1,637 |

## Not covered

Out of context, nextpnr times only paths between registers of one clock. The paths from
`req_ready` (driven by the bank arbiter) through the grant to the snapshot and queue registers,
and from `cp_req` to `cp_req_ready`, are timed only in the full image. Paths between the two
clocks are not timed, and the routed delay of each gray bit (request and response pointers,
the two store counts) is left to the crossing check of the full image. The negative run at
400 MHz is seen to fail, which shows that a missed clock stops the target.
