# Six-core real-time controller

A production FPGA image for an LFE5U-85F in the CABGA554 package. Six RV32IM cores with private
16 KB scratchpads share 64 MB of SDR SDRAM through a 128 KB write-back cache of four banks,
which promises each core 16 MB/s and a worst-case miss of 2.5 µs. Two gigabit Ethernet ports
(RGMII), 64 digital I/O lines and a QSPI host port complete it. The SDRAM runs a fixed slot frame
at 100 MHz, the cores at 50 MHz and the cache banks at 75 MHz. Release 1.0 is to be closed on
speed grade 8, release 2.0 on grade 7 with the same pins.

The top level `ctrl_top` contains the two PLLs and the reset sequencer (`clock_reset`), six core
tiles each with its core port, four cache banks, the SDRAM side (slot table, slot clients, drain
scheduler, controller and pin cells) and the host side (QSPI target and bridge, register bus,
system control, machine timer, semaphores, cache control and the latency monitors). Each bank
reaches the SDRAM side through a crossing of its own (`bank_crossing`): fill requests in a FIFO,
evictions, drains and urgent marks in a held register under a toggle handshake, and answers as
headers in a queue beside a line store.

The design is specified in "Controller image specification", the ports and registers in
"Controller image interface", and the faults found in the plan in "Controller image design
review". The pin and bank plan, the clock table and the SDRAM interface budget are in the
specification's section "Pins and clocks", and the constraints in `constraints/ctrl_top.lpf`.

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database, Verilator,
Icarus Verilog, Python 3, Rumur and Debian's riscv64-unknown-elf GCC. The test command is

    make ci

`.ci/run` installs the Debian packages that the base machine lacks and then runs the same
command. Build outputs go to `build/`, which is never committed.

| Target | Content |
|---|---|
| `make lint` | Verilator `-Wall`, `read_slang` and Icarus elaboration of `ctrl_top` and of every area's unit, a check that no RTL file defines a device cell, the constraint check against the pin table, the clock table and the device database, the SDRAM timing budget, the CI judge, the place-and-route summary, the crossing bound check and the line coverage report (on hand-written coverage data), each with its negative test |
| `make sim` | every unit testbench (`sim-core`, `sim-port`, `sim-bank`, `sim-bank-negative`, `sim-sdram`, `sim-sdram-model`, `sim-qspi`, `sim-reset`) and the top-level testbench `sim-top` |
| `make synth` | `synth_ecp5 -nowidelut` of `ctrl_top` from every RTL file, redone when the content of an input changes |
| `make pack` | nextpnr `--pack-only` with the constraints, a check that every SDRAM pin uses its I/O logic registers and a check that the design fits the device, each with its negative test |
| `make mutants` | the planted faults of `flow/mutants.tsv`, each of which must be caught by its check |
| `make ci` | lint, sim, synth, pack and mutants, judged against the listed misses |
| `make model` | the two Murphi models (outside CI) |
| `make ooc` | out-of-context timing of each unit at a third above its clock, grades 8 and 7 |
| `make pnr` | placement and routing on `SEEDS` (default 1 2 3 4) at grade `SPEED` (default 8) with `PLACER` (default static, `PLACER_OPTIONS` added) and `ROUTER` (default router1), with a summary of every clock, hold from each run's log and the utilization; `FLOORPLAN` names a table of placement regions |
| `make release` | `pnr`, the crossing bound check on every routed seed, the long top-level and bank runs, every planted bank fault, the four-state run (`release-four-state`), the netlist smoke test (`release-netlist-smoke`) and the line coverage of the top-level testbench (`release-coverage`, at least 90 % of the RTL lines) |

Synthesis reads the ECP5 cell port lists from Yosys's installed library, and Icarus uses the
same files. Verilator cannot read that library, so its lint takes the port lists from the
testbench cell models in `tests/models/ecp5_prims.sv`. The four-state run reads the same library
through a copy of `common_sim.vh` in which the pad enable of TRELLIS_IO is an `always_comb`,
because Icarus never runs the library's `always @(*)` for an output buffer, whose enable is
open. Its DDR cells come from `tests/models/ecp5_prims.sv` and its PLL from
`tests/tb/fourstate/pll_model.sv`. The netlist smoke test reads the netlist of `make synth`
through the same library copy. Yosys's library declares DP16KD and MULT18X18D without
behaviour, so `tests/tb/netlist/` has models of both that cover only what synth_ecp5 writes.

`make ci` runs every step, prints the time of each and closes with a line `N passed, N failed`.
A step that fails passes CI only while `flow/listed_misses.tsv` lists it with its reason. A
listed step that passes, and a listed step that is not a CI step, fail CI, so a fixed miss must
leave the list. Each listed miss is also a known issue below.

## State

Timing and resource figures come from the run records in `runs/`, each of which names its run.
Test results are those of the specification's section Results.

| Item | State |
|---|---|
| Six RV32IM cores with scratchpads | built, `sim-core` 31 passed, 0 failed, 2,670 cells and 92.8 MHz (grade 8) and 77.5 MHz (grade 7) out of context |
| Core ports | built, `sim-port` 51 passed, 0 failed, 585 cells |
| Cache banks | built, `sim-bank` 39 passed, 0 failed (with 13 malformed cases and 1 slot-model fault caught), 9,063 cells and 31 DP16KD, 83.9 MHz (grade 8) and 72.9 MHz (grade 7) out of context against 75 MHz and the 100 MHz target; `sim-bank-cases` 0 passed, 7 failed, listed miss |
| SDRAM side, controller and bank crossings | built, `sim-sdram` passes (model 16, slot side 26, flush place 15 checks, bank crossing 92 checks in each of four synchronizer skew settings), 3,342 cells and 173.7 MHz (grade 8) and 131.0 MHz (grade 7, below the 133 MHz asked of a unit alone) out of context |
| QSPI host port, register bus, timer, semaphores, monitors | built, `sim-qspi` 86 passed, 0 failed, 3,867 cells |
| Clocks and reset sequencer | built, `sim-reset` 47 passed, 0 failed |
| Top level with every built unit | `sim-top` 193 passed, 0 failed; `sim-top-long` (outside CI) 115 passed, 0 failed, monitor MAX at most 2,160 ns (`runs/top-worst.md`) |
| Ethernet MACs, DIO | not built |
| 16 MB/s per core | met in measurement, 17.43 to 17.47 MB/s of words read on every core over 100 passes by the summing loop on shared sets and by the streaming loop on own and shared sets, in which every line misses and every fill evicts a dirty line (`sim-top-worst`, commits 604b451 and 8439da6, `runs/top-worst.md`); the worst-case arithmetic of a sequential reader leaves no cycle (Known issues) |
| 2.5 µs worst-case miss | 2,437 ns direct and 2,493 ns attached by the arithmetic; largest measured 2,160 ns in `sim-top-worst` (commits 604b451 and 8439da6), OVER 0 in every monitor check |
| Flush | writes back every line dirty at its start, `sim-top` compares SDRAM with the reference model after it |
| Protocol models | both pass with the bank's current rules (`make model`, 2 message and 7 pipeline runs, and each of 16 negative runs finds its counterexample, 1,047 s) |
| Planted faults | `make mutants` 7 passed, 0 failed; `release-bank-negative` (outside CI) 25 of the 26 bank faults caught and `refusal_squash` listed equivalent, on commit 155e128 (49 min) |
| Pins and I/O standards | constraint check 162 pins, 10 clocks, 0 errors |
| Fit in the LFE5U-85F | met, 65,066 logic cells of 83,640 (78 %), 31,928 flip-flops, 192 of 208 DP16KD (commit 8439da6) |
| Timing on grade 8, every clock and hold, four seeds | not met. On the final RTL (commit 8439da6) clk_bank reaches 60.31, 63.69 and 59.33 MHz on seeds 2, 3 and 4 against 75 MHz, while clk_core (65.38 to 69.36 MHz) and clk_sdram (100.34 to 117.92 MHz) meet their clocks, hold has no violation and every crossing is within its bound (`runs/pnr-top-grade8-fifth.md`); seed 1 was stopped after 154 minutes of routing. The best clk_bank figure of any routed run is 66.38 MHz (commit 604b451, seed 2) |
| Line coverage of the top-level testbench | met, 96.06 % of 3,104 RTL lines against 90 % (`release-coverage`, commit 8439da6, `runs/top-coverage.md`); continuous assignments and package functions carry no line point and are not measured |
| Four-state run after reset | passes, 257 passed, 0 failed, no unknown on the 246 output and pad enable bits to 31.8 µs past the SDRAM initialization (commits 32b6c2c and 8439da6, `runs/four-state.md`); before the SDRAM controller drove BA and A low outside its commands, both were unknown in every NOP and refresh cycle |
| Netlist smoke test | passes, 12 passed, 0 failed on the RTL and on the synthesized netlist with the same values at the same times: the ID after reset, scratchpad words written and read back over QSPI, and a program on core 3 with mul and mulhu storing to the mailboxes. Planted faults fail the ID check on each (commits b7fc561 and 50ecee8, `runs/netlist-smoke.md`) |
| Release 2.0 (grade 7, way locking) | not started |

## Known issues

| Item | State |
|---|---|
| Sequential reading in the worst case | A core reading its lines word by word needs 1,796 ns per line before any other instruction when every hit waits behind five ports and every crossing takes three destination cycles, 16 ns more than the frame (Controller image specification, Sequential reading). Its rate of one line per frame is shown by measurement (110 to 130 ns left per line of the summing loop, 350 to 370 ns of the streaming loop) and not by the arithmetic. |
| `sim-bank-cases` (listed miss) | Seven of the 14 replayed model cases (bank_model_evict_drain, bank_model_install_open, bank_pipe_close_order, bank_pipe_drain_bypass, bank_pipe_install_tag, bank_pipe_refuse_pass, bank_pipe_scrub_drop) do not make their collision at the bank's timing, which their collision checks show. Retimed copies of six of them do and run in `sim-bank`. The collision of bank_model_evict_drain cannot be made in a bank that follows the message model's rule 2, because the victim then has no dirty word and no EVICT is sent (argued from the rules, not shown in simulation). |
| Miss bound margin | The arithmetic gives 2,437 ns for a direct miss and 2,493 ns for the fifth load attached to one fill behind four replayed loads, 7 ns inside 2.5 µs. The bank crossing's registered answer head costs 13 ns of the attached case and 27 ns of the direct one. No simulation has produced either case; the largest latency measured is 2,200 ns (2,160 ns in `sim-top` and `sim-top-worst` of commit 604b451), with OVER 0 in every monitor check. |
| Cache bank area and timing | One bank is 9,063 logic cells against an estimate of 3,200 LUTs, and routes out of context at 83.9 MHz (grade 8) and 72.9 MHz (grade 7) on the default seed (82.0 and 86.3 MHz, 71.1 and 68.6 MHz on seeds 2 and 3), below the 100 MHz target on both grades and below its 75 MHz clock on grade 7 (`runs/ooc-bank.md`). |
| Image size | The image needs 65,066 logic cells of 83,640 (78 %) and 192 of 208 DP16KD, against the requirements' figure of about 48,000 LUTs. |
| Place and route | clk_bank misses 75 MHz on every routed seed of every commit. Four different attempts aimed at it have missed: the registered answer head of the bank crossings (d22de82, 54.98 and 58.83 MHz), the per-bank reset copies and the crossing's reload rule (7de0257, 54.75 and 61.75 MHz), the bank's third timing cut (2ae6c11, 58.06 to 63.02 MHz on four seeds) and placement regions for the banks (placed only, no better estimate). The later commits leave the bank unchanged and reach 66.38 and 60.97 MHz (604b451) and 59.33 to 63.69 MHz on three seeds (8439da6, the final RTL). The target therefore stays listed as not met, with 66.38 MHz as its best figure. Its cause is spread over every bank: the worst paths run from the crossings' answer registers into the bank's choices (fill answer, scrub index, port B), from the lookup pipeline and from the message logic, with 12 to 14 ns of the 15 to 17 ns in routing, because each bank's 31 block RAMs and its logic spread over up to 77 columns. The bank alone reaches 83.9 MHz, so closing 75 MHz in the image needs a deeper restructuring of the bank. clk_core and clk_sdram meet their clocks on every routed seed, though clk_sdram of 8439da6 seed 2 by only 0.34 MHz, on a path through the slot side's intake that synthesis spread across the die, and hold has no violation. The bank crossings' answer registers cost 13 ns of the attached miss's margin. |
| Load behind a fill line | A load that reaches stage 5 while its line's S2B_FILL_LINE holds the head of the answer queue, or while the fill line memory is written, waits for the whole install (11 to 19 cycles or more) instead of being answered from the fill line. It costs rate, not order. |
| Port B claim in DECIDE | An install or flush job waiting in DECIDE for its eviction buffer while a DRAIN copy holds the message register would deadlock the bank if port B claimed the entry memory read there. Port B claims it in DECIDE only for a drain, which rests on review; no test reaches the case. |
| Store bound | With urgent drains first, a core that keeps being refused can hold back its closed entry, and the store of another core behind it on the same line then has no bound. The store and FENCE figures leave out the port B decision of a closed entry whose line is absent. |
| Model cases in the bank | Seven of the 14 replayed cases do not make their collision at the bank's timing (`sim-bank-cases` above); retimed copies make six of them. The models leave out some of the bank's details (stage 4 syndrome with stage 5 correction, attached loads chosen a cycle ahead, the fill answer skid, the fill channel and DRAIN withdrawal, B2S_URGENT, pseudo-LRU, flush and resets), listed in the specification's Bank rules against the models. |
| Bank crossing clears | A bank crossing clears its pointers and toggles only while both sides' FIFO clears are high (found by reading, shown in `bank_crossing_tb` and fixed, Controller image design review R33). This relies on each side staying in reset longer than the clears take (16 cycles against about 6), and a reset that begins within a few cycles of the previous release is not simulated. The testbench models the bank and the slot side, so their reactions to a stale message come from reading the RTL. `s2b_valid` is still cleared asynchronously by the bank side's clear, which can cut a register just loaded into a glitch in the cycle in which `rst_slot` gates it. |
| Crossing bounds | `make release-crossings` checks every routed endpoint between clocks against the specification's crossing table. On the final RTL (commit 8439da6) it gives 3,966 within bound, 0 over, 0 unmapped on seeds 2, 3 and 4, after one row was added for a port register that synthesis named after another net, and 3,964 on each of the earlier routed seeds (commits d22de82, 7de0257, 2ae6c11 and 604b451). The tightest is the bank crossing's held message register into the slot side's intake, 9.99 ns against 10 ns on 8439da6 seed 2 (6.79 and 8.65 ns on seeds 3 and 4, at most 8.81 ns before), so that row has 10 ps of margin on one seed. Data held in LUT RAM (store queues, fill requests, answer headers, line store) crosses inside the RAM, which nextpnr does not time, and the check does not examine how a synchronizer is built. The map finds endpoints by cell name, so a register that synthesis names after an unexpected net comes out unmapped and fails the check until the map names it. |
| Core port at a bank reset edge | A load answer sampled at the edge at which the bank's reset clears its answer register could be taken with wrong data. No simulation can show it, and the port rebuild has not been examined for it. |
| Latency monitor loss | The shared monitor engine loses no load while no core finishes three loads within 12 cycles, which the ports cannot do by argument. A simulation assertion in the monitor reports a lost load (seen to fire in `sim-qspi` under a flood of finished loads); it has not fired in `sim-top`. The argument itself is not proven. |
| Core cycle counts | Shifts take three cycles and a taken branch or jump three, so the kernels test program runs 12 % slower than before the area cut. An SDRAM load completes in the cycle of its port answer (commit 604b451); its path from the port's answer register into the core is timed only in the image's place and route. |
| Coverage gaps of the top-level testbench | The top-level testbench takes no trap or interrupt, injects no ECC error, never pulses the reset pin during its run and never answers a load wholly from the write buffer. Those lines are reached only by the unit testbenches, whose coverage is not measured. Continuous assignments and package functions carry no line point, so the coverage figure says nothing about them. |
| Netlist smoke test without SDRAM | The netlist run makes no SDRAM traffic, because the SDRAM initialization alone would take about 16 minutes at 0.21 µs of simulated time per second, so the cache banks, the slot side and the SDRAM controller are not checked on the netlist, and no delay is. The DP16KD and MULT18X18D models follow Yosys's mapping, not the device documentation, and the 18-bit DP16KD mode of the bank arrays is not exercised. The top-level testbench itself does not run on the netlist, as the specification's test plan once intended. |
| Four-state run without traffic | The cores stay held in the four-state run, so no fill, eviction or drain reaches the SDRAM pins, and the MAC and DIO pins are constants. Icarus resolves an unknown select of an if or case optimistically, so an unknown can reach a pin as a known value. |
| SDRAM side on grade 7 | Out of context the SDRAM side routes at 131.0 MHz on grade 7, 2 MHz short of the third above clk_sdram asked of a unit alone, on a path from the slot side's write take through bank 2's malformed intake check into the answer queue (`runs/ooc-sdram.md`, final RTL). Grade 8 gives 173.7 MHz. Grade 7 belongs to the second release. |
| CI time | `make ci` from a clean clone of commit 49353b9 with an empty HOME took 20.5 min (1,232 s), beside two out-of-context and top-level runs. Synthesis (1,048 s, beside the other steps) is the longest step, then `sim-bank-negative` (415 s), `sim-sdram` (171 s), `sim-top` (152 s) and `mutants` (144 s). It closed with 31 passed, 0 failed and one listed miss. |
| Ethernet MACs, DIO | Not built. Their windows answer with a bus error, the RGMII transmit pins are idle, both PHYs are held in reset and every DIO line is an input. |
| External interrupt | Every core's external interrupt input is tied low, because no interrupt source (DIO edges, MACs) is built. |
| Host interrupt | `host_irq_n` is held high until its source is defined. |
| SDRAM slot counters | The slot side keeps only a frame counter, which reaches no register. |
| SDRAM interface budget | Based on assumed SDRAM and FPGA figures, with a read window of about ±0.45 ns. |

Figures: commit 49353b9, the source of the last clean-clone CI run (31 passed, 0 failed, one listed miss, 20.5 min), unless a run record names another. Its RTL equals that of 8439da6, with which the image was placed and routed and the worst-case, long tail, four-state, coverage and SDRAM side out-of-context runs were made; the netlist smoke test ran on b7fc561 and again on 50ecee8, and the commits after 49353b9 change documents, run records and check messages only.
