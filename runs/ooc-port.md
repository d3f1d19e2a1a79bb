# Core port out of context

One core port (`core_port`, both clock domains) was synthesized with `synth_ecp5 -nowidelut`
and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA554 --out-of-context
--placer static`, clk_core constrained to 67 MHz and clk_bank to 100 MHz, a third above
their clocks. The run is `make ooc-port`.

| Grade | clk_core Fmax | clk_bank Fmax | Result |
|---|---|---|---|
| 8 | 158.8 MHz | 129.5 MHz | pass |
| 7 | 136.0 MHz | 113.1 MHz | pass |

```
Info: Max frequency for clock 'clk_core': 158.76 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_bank': 129.52 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_core': 136.02 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_bank': 113.13 MHz (PASS at 100.00 MHz)
```

Synthesis gives 1,387 LUT4, 33 LUT RAM blocks (TRELLIS_DPR16X4, the two crossing FIFOs) and
638 flip-flops, and no EBR. After packing nextpnr counts 1,587 TRELLIS_COMB cells. That is well
above the architecture's estimate of 900 LUTs per port. Most of it is the store queue (four
entries kept in flip-flops so the load snapshot can read them all at once), the request
multiplexer and the four-way response select.

## Bank domain reset

The port lost its posted stores across a clk_bank domain reset. Its bank side was reset by
rst_bank, which emptied the store queue and load slot and set the sequence number back to 0, and
the port FIFO clears that the reset sequencer adds to a bank domain reset emptied the crossing as
well. After the reset only the load was sent again, and the next FENCE found no store to wait
for. With rst_bank alone the core side never saw a FIFO clear, so it kept waiting for a load the
bank side had dropped.

The port now tells its own reset apart from a reset of the banks behind it. Its own reset is
rst_core with the two-sided FIFO clear, as before, and the FIFO ends are cleared only while
rst_core is asserted. rst_bank only says that the banks are in reset. The bank side is reset
only when its FIFO end is cleared with the banks in reset, which happens at power-up. During a
bank domain reset the bank side holds req_valid low from the second clk_bank edge after rst_bank
rises, moves its send pointer back to the oldest store and returns a waiting load to issue.
After the reset it sends the load and then every unaccepted store from the oldest, with the
sequence numbers they had. A bank just out of reset has no refusal pending, so it takes a
port's first store whatever its sequence number. The core side holds cp_req_ready low while
rst_bank or rst_fifo_core is asserted. The core side's load resend after a FIFO clear can no
longer happen and was removed, together with its second load flag.

| | Before | After |
|---|---|---|
| `make sim-port` | 27 passed, 4 failed | 30 passed, 1 failed |
| tb_port_bank_reset, tb_port_random_bank_reset, seeds 1 and 2 | fail | pass |
| planted fault ready_in_reset | caught | not caught |
| `make long-port` (15 runs) | not run | 15 passed |
| LUT4, flip-flops | 1,437, 673 | 1,387, 638 |
| TRELLIS_COMB after packing | 1,637 | 1,587 |
| clk_core, clk_bank Fmax at grade 8 | 134.5, 135.9 MHz | 158.8, 129.5 MHz |
| clk_core, clk_bank Fmax at grade 7 | 121.5, 117.2 MHz | 136.0, 113.1 MHz |

The planted fault ready_in_reset (a bank model that keeps req_ready high in reset) was caught
before only because the test failed anyway. The port now sends again everything it sent before
the hold took effect, so the test cannot see the fault, and `make sim-port` fails on it until
the testbench plants a fault that a bank reset can expose. A bank domain reset without the FIFO
clears is not a testbench case. A local copy of the testbench with the clears left out passed
both bank reset tests on four seeds each, and the previous port hung in it. Overlapping
clk_core and clk_bank domain resets were not simulated.

## Critical paths

On clk_bank the worst path runs from the load slot's word address through the compare against
every queued store and the youngest-first byte select into the snapshot register (7.73 ns at
grade 8, 8.84 ns at grade 7). On clk_core it runs from the held-half word through the request
decode into the request FIFO write pointer (6.29 ns at grade 8) or write enable (7.36 ns at
grade 7).

The first placement kept the store queue as a ring with a head pointer. Its snapshot rotated
every entry through a four-way multiplexer before the compare, which gave ten logic levels.
The queue now shifts down as the oldest store is accepted, so entry 0 is always the oldest.

| Store queue (before the reset change) | clk_bank Fmax, grade 8 | TRELLIS_COMB |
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

The bank side now runs through a bank domain reset, so the asynchronous assertion of the banks'
reset reaches its flip-flops through req_ready and rsp_valid in the cycle it happens. A grant cut
at that edge is undone by the hold that follows. A load answer sampled at that edge, while the
bank clears its answer register, could be taken with wrong data, and no simulation here can show
it. cp_req_ready also falls combinationally with rst_fifo_core. Because a bank domain reset no
longer clears the FIFOs, a store cut at that edge is kept only if the core tile and the port
sample it alike.
