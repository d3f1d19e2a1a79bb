# Core port out of context

One core port (`core_port`, both clock domains) was synthesized with `synth_ecp5 -nowidelut`
and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA554 --out-of-context
--placer static`, clk_core constrained to 67 MHz and clk_bank to 100 MHz, a third above
their clocks, on the default seed. The run is `make ooc-port`.

| Grade | clk_core Fmax | clk_bank Fmax | Result |
|---|---|---|---|
| 8 | 171.6 MHz | 172.1 MHz | pass |
| 7 | 161.3 MHz | 137.4 MHz | pass |

```
Info: 	          TRELLIS_FF:     241/  83640     0%
Info: 	        TRELLIS_COMB:     585/  83640     0%
Info: 	        TRELLIS_RAMW:      15/  10455     0%
Info: Max frequency for clock 'clk_core': 171.56 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_bank': 172.06 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_core': 161.29 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_bank': 137.44 MHz (PASS at 100.00 MHz)
```

Synthesis gives 493 LUT4, 15 LUT RAM blocks (TRELLIS_DPR16X4, the store queue) and 241
flip-flops, with no EBR and no carry cells. After packing nextpnr counts 585 TRELLIS_COMB
cells against a budget of 800 per port.

## Cell cut

The port needed 1,587 cells. The store queue was held twice, once in the request FIFO
(16 DPR16X4) and once in flip-flops on the bank side, where every bit had a shift multiplexer.
The bank side then selected the store to send out of four entries, and the forwarding snapshot
compared the load with all four entries at once and picked each of the eight bytes from the
youngest match. A second FIFO of 17 DPR16X4 carried a single load answer back. Synthesized
alone, the bank side took 1,218 LUT4 and the core side 191.

The store queue is now one LUT RAM of four 60-bit entries (dword, half, byte enables, data).
The core side writes an entry when it takes a store, and the bank side reads it at its send
index after the posted count has passed a 3-bit gray synchronizer. The core side reuses an
entry only after the accepted count has come back, so no entry changes while the bank side
may read it. Sequence numbers follow from the accepted count. The request FIFO and the
bank-side queue are gone.

A load crosses as a phase bit, and its address stays in the core side's register, which does
not change while the load is outstanding. The bank side takes the load once the posted count
it sees equals the core side's, so every older store is visible to it. The answer crosses back
as a phase bit, and the core side reads the bank side's answer register directly. That
register holds still until the next bank load, so the held half is read from it as well and
has no register of its own.

Forwarding is a scan. When a bank grants the load, the bank side reads the stores queued in
that cycle through the same RAM port, one per clk_bank cycle from the oldest, and writes the
bytes of every store that overlaps the load's word into the answer register. These are the
stores that the earlier snapshot held, and a load sent again after a bank reset is scanned
again. The bank's word fills only the bytes
that no store has written, and a store found after the bank's answer overwrites its bytes, so
the youngest store wins in either order. Stores are not sent while the scan runs. The
compare is registered before the bytes are decoded. The send index is a register of its own,
a store is counted as sent from the ready of its own bank, and the held half compare was taken
out of the paths to the held half and FENCE flags. The scan registers and cp_rsp load only
while their source holds still, which also saved eleven cells.

| | Before | After |
|---|---|---|
| LUT4 after synthesis | 1,387 | 493 |
| TRELLIS_DPR16X4 | 33 | 15 |
| Flip-flops | 638 | 241 |
| TRELLIS_COMB after packing | 1,587 | 585 |
| DP16KD | 0 | 0 |
| clk_core Fmax, grade 8 | 158.8 MHz | 171.6 MHz |
| clk_bank Fmax, grade 8 | 129.5 MHz | 172.1 MHz |
| clk_core Fmax, grade 7 | 136.0 MHz | 161.3 MHz |
| clk_bank Fmax, grade 7 | 113.1 MHz | 137.4 MHz |
| `make lint-port` | pass | pass |
| `make sim-port` | 31 passed, 0 failed | 31 passed, 0 failed |
| `make long-port` | not run | 15 passed, 0 failed |

The static placer moves Fmax by up to 11 % between seeds, so both netlists were also placed
and routed by hand with `--seed 1`, `2` and `3` and the same constraints.

| Seeds 1 to 3 | Before | After |
|---|---|---|
| clk_core, grade 8 | 148.0 to 164.7 MHz | 176.2 to 177.3 MHz |
| clk_bank, grade 8 | 126.2 to 131.7 MHz | 158.2 to 165.6 MHz |
| clk_core, grade 7 | 134.4 to 138.9 MHz | 152.0 to 160.1 MHz |
| clk_bank, grade 7 | 105.9 to 114.6 MHz | 139.9 to 142.5 MHz |

The first version of the scan shared the RAM port with the load's address and compared
inside the write of the answer register. It routed at 99.4 MHz on clk_bank at grade 8 and
failed. Reading the load's address from the core side's register and registering the compare
fixed it.

`make pack` of the whole image with this port gives 98,538 TRELLIS_COMB (117 % of the
device) against the 104,496 recorded before, and after synthesis 73,894 LUT4 and 2,979
DPR16X4 against 79,216 and 3,087. The difference of 5,958 cells is 993 per port, close to
the 1,002 found out of context. The target still fails its utilization check, as it did
before, because the image is still over the device.

```
Info: 	        TRELLIS_COMB:   98538/  83640   117%
Info: 	        TRELLIS_RAMW:    2979/  10455    28%
check_utilization: TRELLIS_COMB: 98538 used, the device has 83640 (117 %)
```

### Behaviour changes

Cycle counts are edges after the one named in the first column. E is the clk_bank edge at
which a bank grants the load, and the port samples the bank's answer at E + 5 or later.

| Case | Before | After |
|---|---|---|
| Core takes a load, first clk_bank edge that can grant it | 4th clk_bank edge | 4th clk_bank edge |
| Load behind an older request in the crossing | up to 1 clk_bank cycle | none (the posted count changes a clk_core cycle before the load phase, so it arrives no later) |
| Port samples the bank's answer, cp_rsp_valid | 1 clk_bank and 3 clk_core edges | 3 clk_core edges |
| Core posts a store, first clk_bank edge that can grant it | 4th clk_bank edge | 3rd clk_bank edge |
| A bank grants a load with k stores queued (k at most 4) | stores keep going | stores wait k cycles |
| Answer sampled at E + m, k stores queued at E | passed on at once | waits max(0, k + 1 − m) cycles |
| Port reset with stores posted | those still in the request FIFO are lost | every posted store is kept and accepted afterwards |
| req.wdata of a store, of a load | word in its half and zeros, zeros | word in both halves (be selects), undefined |

No cycle is added to the load path. The scan of four stores writes its last store at E + 5,
the earliest edge at which the port samples the bank's answer, and the answer is passed on at
that edge, so the scan never delays it. The answer then reaches the core one clk_bank cycle
earlier than before. In the port testbench the bank model can answer at E + 2, and there the
answer waits up to three cycles. The +trace output of `tb_port_r20_held_half` (seeds 1 to 3,
378 bank loads each way) shows the unchanged request path and the shorter answer path.

| tb_port_r20_held_half | Before | After |
|---|---|---|
| core take to bank take | 40 to 54 ns | 40 to 54 ns |
| answer sampled to cp_rsp_valid | 74 to 94 ns | 60 to 81 ns |

In the miss latency table of the Controller image specification (Miss latency bound), the
row for a load behind an older request in the crossing (13 ns) no longer applies. The answer
crossing now takes exactly the one clk_bank and three clk_core cycles that the table counts.
Before, the answer FIFO's write added a clk_bank cycle that the table did not count. The
specification's Core ports section and its clk_core domain reset row still describe the
request and answer FIFOs. No store is lost at a port reset any more, which that row allows.

## Critical paths

On clk_bank the worst path runs from the send index or the bank of the stores in flight
through the read of the store queue, the compare of the two banks and the ready of the
store's bank into the send counters (5.81 ns at grade 8, 7.28 ns at grade 7, seven and eight
logic levels). On clk_core it runs from the load address through the held half compare into
cp_rsp_valid (5.83 ns at grade 8, 6.20 ns at grade 7, eight logic levels).

The first placement of the earlier design kept the store queue as a ring with a head pointer.
Its snapshot rotated every entry through a four-way multiplexer before the compare, which gave
ten logic levels, and the queue was changed to shift down as the oldest store was accepted.
The scan reads one entry a cycle, so the ring is cheap again and the queue is a ring.

| Store queue of the earlier design (before the reset change) | clk_bank Fmax, grade 8 | TRELLIS_COMB |
|---|---|---|
| ring with head pointer | 111.9 MHz | 1,946 |
| shifting, oldest at entry 0 | 135.9 MHz | 1,637 |

## Bank domain reset

The port lost its posted stores across a clk_bank domain reset. Its bank side was reset by
rst_bank, which emptied the store queue and load slot and set the sequence number back to 0, and
the port FIFO clears that the reset sequencer adds to a bank domain reset emptied the crossing as
well. After the reset only the load was sent again, and the next FENCE found no store to wait
for. With rst_bank alone the core side never saw a FIFO clear, so it kept waiting for a load the
bank side had dropped.

The port now tells its own reset apart from a reset of the banks behind it. Its own reset is
rst_core with the two-sided clear of the crossing, and the crossing ends are cleared only while
rst_core is asserted. rst_bank only says that the banks are in reset. The bank side and the
posted count are reset only when the bank end is cleared with the banks in reset, which happens
at power-up. During a bank domain reset the bank side holds req_valid low from the second
clk_bank edge after rst_bank rises, moves its send index back to the oldest store and returns a
waiting load to issue. After the reset it sends the load and then every unaccepted store from
the oldest, with the sequence numbers they had. A bank just out of reset has no refusal pending,
so it takes a port's first store whatever its sequence number. The core side holds cp_req_ready
low while rst_bank or rst_fifo_core is asserted.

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
before only because the test failed anyway. The port sends again everything it sent before the
hold took effect, so the test cannot see the fault, and it is listed as equivalent in
`make sim-port`. A bank domain reset without the crossing clears is not a testbench case. A
local copy of the testbench with the clears left out passed both bank reset tests on four seeds
each, and the port before this change hung in it. Overlapping clk_core and clk_bank domain
resets were not simulated.

## Not covered

Out of context, nextpnr times only paths between registers of one clock. The paths from
`req_ready` and `rsp` (driven by the banks) into the send counters and the answer register, and
from `cp_req` to `cp_req_ready`, are timed only in the full image. Paths between the two clocks
are not timed. The bank side reads the store queue, the load address and the posted count
straight from clk_core, and the core side reads the answer register straight from clk_bank.
Each value is stable for at least two destination cycles before it is used, as with the memory
of a gray-pointer FIFO, but the routed delays of these reads and of the gray bits are left to
the crossing check of the full image. The negative run at 400 MHz is seen to fail, which shows
that a missed clock stops the target.

No test of `make sim-port` posts a store before a clk_core domain reset. A local copy of the
testbench posted one to four stores over the word of the load cut by each reset of
tb_port_core_domain_reset, kept them in its model across the reset, and then loaded both
halves of that word and fenced. It passed on eight seeds, and on four seeds with the earlier
design, whose stores had reached its bank-side queue before the reset. The loss of a store
still in the request FIFO was therefore never shown, and the copy is not part of the test
suite. In that copy a load cut by the reset can still be scanning when the next load is granted,
and the grant restarts the scan and drops the compare in flight, but no check looks at that
cycle. The port
testbench was run under Verilator only.

The bank side runs through a bank domain reset, so the asynchronous assertion of the banks'
reset reaches its flip-flops through req_ready and rsp_valid in the cycle it happens. A grant cut
at that edge is undone by the hold that follows. A load answer sampled at that edge, while the
bank clears its answer register, could be taken with wrong data, and no simulation here can show
it. cp_req_ready also falls combinationally with rst_fifo_core, so a store cut at that edge is
kept only if the core tile and the port sample it alike.
