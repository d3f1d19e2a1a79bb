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
