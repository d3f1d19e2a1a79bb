# Out-of-context timing of the host block

The unit is `host`: the QSPI target and bridge, the register bus, sysctl, the machine timer,
semaphores and mailboxes, cache control and six latency monitors. It was synthesized with
`synth_ecp5 -nowidelut` and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA554
--out-of-context --placer static`, default seed, clk_core at 67 MHz and qspi_sclk at 33 MHz
(a third above 50 and 25 MHz). Both runs are `make ooc-host`.

## Results

| Run | Grade | clk_core Fmax (MHz) | qspi_sclk Fmax (MHz) | Result |
|---|---|---|---|---|
| decode after the grant | 8 | 79.12 | 256.61 | pass |
| decode after the grant | 7 | 67.18 | 198.18 | pass, 0.04 ns slack |
| decode before the grant | 8 | 85.05 | 235.52 | pass |
| decode before the grant | 7 | 76.47 | 204.67 | pass |

Resources of the final netlist: 4,842 LUT4, 733 CCU2C, 113 TRELLIS_DPR16X4, 2,292 flip-flops,
no block RAM (nextpnr: 7,200 TRELLIS_COMB, 2,292 TRELLIS_FF, 113 TRELLIS_RAMW). The histograms
and the bridge queue are LUT RAM.

## Critical path

In the first run the clk_core path went from the round-robin pointer through the grant, the
bridge's ready and its queue read (LUT RAM) to the address decode of the granted request and the
registered decode. Grade 7 met 67 MHz by 0.04 ns.

    Info: Max frequency for clock  'clk_core': 67.18 MHz (PASS at 67.00 MHz)

Every master's request is now decoded in parallel and the grant selects one of seven decodes, so
the decode left the arbitration path. The grade 8 path is now the read of msip through the
timer's read multiplexer and the bus answer multiplexer into the response register, and grade 7
keeps the grant, the bridge queue read and the capture of the request.

    grade 8  Info: 2.56 ns logic, 9.20 ns routing   (clk_core, 11.76 ns)
    grade 7  Info: 2.75 ns logic, 10.33 ns routing  (clk_core, 13.08 ns)

## Crossings

nextpnr reports but does not constrain the two crossings. The longest routed path from the
qspi_sclk word register into the bridge queue is 4.10 ns at grade 8 (4.95 ns at grade 7), against
at least 320 ns during which the word register is stable. The answer tag reaches its qspi_sclk
synchronizer in 1.37 ns (1.87 ns at grade 7), and the answer data is sampled one SCLK period after
the tag has been seen.

## Not checked

One seed only. Hold time is not reported separately in the log. The QSPI pins, their I/O
registers and the SCLK insertion delay are outside this run and belong to the top-level budget.
The resource figure is above the estimate for this scope (1,200 LUTs for the bridge, bus, timer
and semaphores plus 3,600 for the monitors): the timer's six 64-bit comparators, the bus answer
multiplexer and the semaphore and mailbox registers account for most of the difference.

## Area reduction

The host block packed into 7,838 logic cells (TRELLIS_COMB) against a share of 4,000 in the
image. Both figures below come from `make ooc-host` on this source, default seed, before and
after the change.

### Cause

Every latency monitor was a full copy of its registers and arithmetic: a 20-bit latency count,
three 32-bit saturating counters with their own incrementers, a maximum comparator, a 16-bin
histogram in LUT RAM held twice for its two read addresses, and a read multiplexer over 21
registers. One monitor packed alone into 685 cells, the six into about 4,100. In the timer, byte
writes into the compare values were merged through a six-way 64-bit multiplexer, and every
semaphore carried its own release on core reset. Writes at a variable index into packed arrays
(the compare halves, the cache control injection registers) were built as shifters.

### Fix

One update engine now serves the six monitors. Each core keeps its own latency count and a queue
of two finished loads. The engine picks a core round-robin, reads its words in the next cycle and
writes them back in the cycle after, one load per cycle. It never picks a core twice in a row, so
a read never meets the write of the same word. The histogram bins and OVER, kept as a seventeenth
bin, are in block RAM, one copy for the engine and one for register reads. The register copy is
read in the grant cycle, and a word written in that cycle comes from a bypass. COUNT and LOCAL are
in block RAM for the engine and in LUT RAM for reads, MAX and a valid bit per bin in LUT RAM. A
clear marks the core as fresh instead of sweeping its words, and its first update starts from
zero. A load over the limit holds the update a second cycle to count OVER.

The timer writes its compare values with byte enables and reads them from a LUT RAM copy, where a
byte not written since reset reads as all ones. A core reset releases semaphores through an epoch
per core, a six-bit LFSR that steps when the core is reset after taking a semaphore, and a walk
over the semaphores clears stale ones in cycles without a semaphore access. The mailboxes are in
LUT RAM. The register bus decodes only the route, because address bits [18:16] give the target or
the core, and it selects the request and the answer by AND-OR. System control and cache control
use byte and bank enables instead of indexed writes. A QSPI read word carries its address in its
unused data field, which saves a multiplexer.

A first run with the engine in two steps failed grade 8 at 66.57 MHz. Its path ran from the load
in the update step through the OVER compare, the pick, the picked load and its bin to the reset of
the histogram read. The OVER compare was registered and the pick was given a step of its own.

### Results

| Figure | Before | After |
|---|---|---|
| LUT4 | 5,256 | 2,573 |
| CCU2C | 833 | 379 |
| TRELLIS_DPR16X4 | 113 | 75 |
| Flip-flops | 2,491 | 1,996 |
| DP16KD | 0 | 4 |
| Packed logic cells (TRELLIS_COMB) | 7,838 | 3,867 |
| clk_core Fmax, grade 8 (MHz) | 77.59 | 80.38 |
| clk_core Fmax, grade 7 (MHz) | 71.16 | 72.71 |
| qspi_sclk Fmax, grades 8 and 7 (MHz) | 239.52, 180.86 | 261.92, 213.49 |

Each unit packed alone gives the split below. The sums exceed the block, because logic behind
unused ports is kept.

| Unit | Before | After |
|---|---|---|
| Latency monitors (six) | 4,110 | 1,284 |
| regbus | 1,205 | 824 |
| timer | 1,189 | 853 |
| semaphores and mailboxes | 734 | 378 |
| cache_control | 315 | 230 |
| qspi_target | 252 | 217 |
| qspi_bridge | 168 | 168 |
| sysctl | 176 | 114 |

    Info:               DP16KD:       4/    208     1%
    Info:           TRELLIS_FF:    1996/  83640     2%
    Info:         TRELLIS_COMB:    3867/  83640     4%
    Info:         TRELLIS_RAMW:      75/  10455     0%
    grade 8  Info: Max frequency for clock  'clk_core': 80.38 MHz (PASS at 67.00 MHz)
    grade 7  Info: Max frequency for clock  'clk_core': 72.71 MHz (PASS at 67.00 MHz)

On grade 8 the worst path runs from the captured request through the semaphore lookup in LUT RAM,
the epoch compare and the take decision into the semaphore flip-flops (12.44 ns, 9.71 ns of it
routing). Grade 7 keeps the grant, the bridge queue and the request selection, which now end at
the address of the monitors' histogram read in the grant cycle (13.75 ns).

### Behaviour changes

The register bus timing is unchanged. Every register answers in its access cycle as before, so the
QSPI dummy count of 22 stands. Outside the monitor registers and the points in the table, the
block behaves as before cycle by cycle. A load is answered in cycle d when the core takes its
answer in that cycle.

| Change | Before | After |
|---|---|---|
| First register read that counts a load answered in cycle d | access cycle d + 1 | access cycle d + 4 |
| Latest such read, with the loads of other cores ahead in the engine | d + 1 | d + 15, and one cycle more for each load over the limit counted in between |
| OVER for a load over 125 cycles, against COUNT, MAX and its bin | same cycle | one cycle later |
| Write data of a QSPI read on the register bus and at the scratchpad port | zero | the read address, which no target or scratchpad uses |

A load is lost if its core answers a third load while two of its loads wait for the engine. The
monitor testbench holds every core to three answers in 13 cycles, also with five cores answering
loads over the limit together, and loses none. It loses loads when every core answers one load
per cycle. The ports keep three answers at least 13 cycles apart, because a load from the held
half follows a bank answer, the core requests again no earlier than two cycles after an answer,
and a bank load, with two crossings and the six-stage lookup, takes at least eight cycles. In the
top-level testbench the shortest span of three answers of one core was 17 cycles and no load was
lost.

### Tests

| Test | Result |
|---|---|
| make lint-host, make lint-top | pass |
| make sim-qspi | 86 passed, 0 failed, and the negative run fails |
| make sim-top | 44 passed, 5 failed, the listed miss (flush write-back, then the run ends at 12,000 µs). Every check and note line, monitor MAX 101 to 109 cycles and COUNT included, is the same as in a run with the block before the change |
| Mutant m04 (the record condition inverted) | caught by sim-qspi |
| Monitor testbench, the engine against the six monitors before the change | 127,814 passed, 0 failed, 35,681 loads, every register compared exactly at rest and against recent values during traffic (largest lag 12 cycles). Seeds 2, 3 and 4 also pass |
| The same with one answer per cycle on every core | fails, loads lost |
| Host testbench, the block against the block before the change, cycle by cycle | 1,919,359 passed, 0 failed, 218,000 cycles of random traffic from six cores and the host with core resets, and 126 reset steps of one core against a stale semaphore |
| The same, semaphore-heavy traffic, seeds 1, 2, 3 and 5 | pass |

Faults planted one at a time each made one of the two testbenches fail: the grant-cycle bypass,
the rule against picking a core twice in a row, the drop of a load after a clear, the queue's
second entry, the OVER cycle, the timer's byte flags and half counting, a decode bound, the
semaphore release and the epoch walk. The two testbenches are not yet in tests/, so no make target
runs them.

### Not checked

One seed per grade, and hold time is not reported separately. Counter saturation at 2^32 was not
simulated, only the 20-bit latency limit. No four-state run was made. After reset the block RAM
and LUT RAM hold unknown values until written, and the fresh flags, the byte flags and the taken
bits keep them from being read. The walk's bound, that a stale semaphore is cleared before its
owner's epoch comes round again, rests on the argument in semaphores.sv and one directed
sequence. The top-level testbench ends at the bank domain reset, so the monitors after
it, a core reset and the rates did not run with the new engine. The mutant row m05 names a line
of timer.sv that the byte-wise MTIME write replaced, so it no longer applies. "Controller image
specification", sections Latency monitors and Resources, still describe six separate monitors
and the earlier figures.
