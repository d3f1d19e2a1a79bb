# Six-core real-time controller

A production FPGA image for an LFE5U-85F in the CABGA554 package. Six RV32IM cores with private
16 KB scratchpads share 64 MB of SDR SDRAM through a 128 KB write-back cache of four banks,
which promises each core 16 MB/s and a worst-case miss of 2.5 µs. Two gigabit Ethernet ports
(RGMII), 64 digital I/O lines and a QSPI host port complete it. The SDRAM runs a fixed slot frame
at 100 MHz, the cores at 50 MHz and the cache banks at 75 MHz. Release 1.0 is to be closed on
speed grade 8, release 2.0 on grade 7 with the same pins.

The top level `ctrl_top` contains the two PLLs and the reset sequencer (`clock_reset`), six core
tiles each with its core port, four cache banks, the SDRAM side (slot table, slot clients, drain
scheduler, controller and pin cells), the host side (QSPI target and bridge, register bus,
system control, machine timer, semaphores, cache control and the latency monitors), two
Ethernet MACs (`eth_mac`, served by cores 4 and 5) and the DIO block (`dio`). Each bank
reaches the SDRAM side through a crossing of its own (`bank_crossing`): fill requests in a FIFO,
evictions, drains and urgent marks in a held register under a toggle handshake, and answers as
headers in a queue beside a line store.

The design is specified in "Controller image specification", the ports and registers in
"Controller image interface", and the faults found in the plan in "Controller image design
review". The pin and bank plan, the clock table and the SDRAM, RGMII and QSPI interface budgets are in the
specification's section "Pins and clocks", and the constraints in `constraints/ctrl_top.lpf`.

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database, Verilator,
Icarus Verilog, Python 3, Rumur and Debian's riscv64-unknown-elf GCC. The test command is

    make ci

`.ci/run` installs the Debian packages that the base machine lacks and then runs the same
command. Build outputs go to `build/`, which is never committed.

| Target | Content |
|---|---|
| `make lint` | Verilator `-Wall`, `read_slang` and Icarus elaboration of `ctrl_top` and of every area's unit, a check that no RTL file defines a device cell, the constraint check against the pin table, the clock table and the device database, the SDRAM, RGMII and QSPI timing budgets, the check that every synchronizer samples a register, the CI judge, the place-and-route summary, the crossing bound check, the line coverage report (on hand-written coverage data), the proof of the bank's restore decodes and the table of out-of-context seeds, each with its negative test |
| `make sim` | every unit testbench (`sim-core`, `sim-port`, `sim-bank`, `sim-bank-negative`, `sim-sdram`, `sim-sdram-model`, `sim-qspi`, `sim-reset`, `sim-eth`, `sim-dio`) and the top-level testbench `sim-top` |
| `make synth` | `synth_ecp5 -nowidelut` of `ctrl_top` from every RTL file, with each repeated unit (cache bank, core tile per parameter set, core port, MAC) mapped once as a module of its own and constants carried across its ports, redone when the content of an input changes |
| `make pack` | nextpnr `--pack-only` with the constraints, a check that every SDRAM pin uses its I/O logic registers and a check that the design fits the device, each with its negative test |
| `make mutants` | the planted faults of `flow/mutants.tsv`, each of which must be caught by its check, except those shown equivalent in `flow/mutants_equivalent.tsv`, which are planted and not run |
| `make ci` | lint, sim, synth, pack and mutants side by side on `CI_JOBS` slots (default 8, the planted faults on `MUTANT_JOBS`, default 4), each step's output shown whole in a fixed order and judged against the listed misses |
| `make model` | the two Murphi models (outside CI) |
| `make ooc` | out-of-context timing of each unit at a third above its clock, grades 8 and 7, and of the cache bank on the default seed and seeds 1 to 5 of both grades side by side (`ooc-bank-seeds`, `OOC_SEED_JOBS` slots, default 12) |
| `make pnr` | placement and routing on `SEEDS` (default 1 2 3 4) at grade `SPEED` (default 8) with `PLACER` (default static, `PLACER_OPTIONS` added) and `ROUTER` (default router1), with a summary of every clock, hold from each run's log and the utilization, and a picture of the placement by unit; `FLOORPLAN` names a table of placement regions |
| `make release` | `pnr`, the crossing bound check on every routed seed, the long top-level and bank runs, the one-bank worst case (`release-top-one-bank`), both Ethernet ports at line rate (`release-top-eth`), every planted bank fault, the four-state run (`release-four-state`), the netlist smoke test (`release-netlist-smoke`) and the line coverage of the top-level testbench (`release-coverage`, at least 90 % of the RTL lines) |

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
| Six RV32IM cores with scratchpads | built, `sim-core` 31 passed, 0 failed, 2,425 cells and 90.19 MHz (grade 8) and 81.09 MHz (grade 7) out of context (`runs/area-cut.md`) |
| Core ports | built, `sim-port` 54 passed, 0 failed, 577 cells |
| Cache banks | built and reorganized for 75 MHz (specification, Organization for 75 MHz), `sim-bank` 43 passed, 0 failed (with 13 malformed cases and 1 slot-model fault caught), 9,527 cells and 31 DP16KD, out of context over six placements (default seed, seeds 1 to 5) 89.14 to 91.08 MHz on grade 8 (mean 90.0) and 75.65 to 80.17 MHz on grade 7 (mean 78.8) against the 100 MHz target (commit 5f7edcf, `runs/bank-restore-cost.md`); `sim-bank-cases` 0 passed, 7 failed, listed miss |
| SDRAM side, controller and bank crossings | built, frame of 182 cycles, `sim-sdram` passes (model 16, slot side 26, flush place 15, bank crossing 153 checks in each of four synchronizer skew settings and 78 in Icarus), 3,342 cells and 173.7 MHz (grade 8) and 131.0 MHz (grade 7) out of context |
| QSPI host port, register bus, timer, semaphores, monitors | built, `sim-qspi` 406 passed, 0 failed, 4,169 cells out of context before the READ repeat (5,358 synthesized cells with it, 95 more) |
| Clocks and reset sequencer | built, `sim-reset` 47 passed, 0 failed |
| Ethernet MACs | built, `sim-eth` 56 passed, 0 failed against the RGMII PHY and frame models (with 9 model and 2 environment checks, 30 planted faults caught), 2,113 cells and 6 DP16KD each with the rated RX clock presence, clk_tx 180.4 MHz, RX clock 207.1 MHz and clk_core 130.7 MHz (grade 8), 167.7, 179.4 and 107.1 MHz (grade 7) out of context on one run (`runs/port-defects.md`) |
| Digital I/O | built, `sim-dio` 35 passed, 0 failed (31 planted faults caught), 1,587 cells alone |
| Interrupts | DIO edges routed to any core, MAC events to cores 4 and 5, host_irq_n low while MAILBOX 7 is not zero |
| Top level with every unit | `sim-top` 600 passed, 0 failed: every core's program, traps against the ISS, timer and software interrupts, ECC injection, uncorrectable dwords stored again by words and by bytes, a load wholly from the write buffer, each domain reset in mid-traffic and the reset pin, DIO pins and edge interrupts, both Ethernet ports in both directions with errors, a full ring, RX clock loss, a 2.5 MHz receive clock, MAC domain resets, MDIO, and semaphore READs made late by bus errors to a core in reset; `release-top-eth` (outside CI) 152 passed, 0 failed (`runs/top-eth.md`); `sim-top-long` (outside CI) 115 passed, 0 failed, monitor MAX at most 2,220 ns, OVER 0 (`runs/top-worst.md`) |
| 16 MB/s per core | met only for a loop with at most 20 ns of work per line (see known issues); met by the arithmetic for the specification's worst sequential reader (20 ns to spare in the frame of 182 cycles) and for six cores missing in one bank (port B 126 of 136.5 cycles a frame), and in measurement: 17.05 to 17.61 MB/s with the misses spread over the banks and 17.05 MB/s on every core with every miss in one bank (`sim-top-worst` 201 passed, 0 failed; `release-top-one-bank` 123 passed, 0 failed; `runs/top-worst.md`) |
| 2.5 µs worst-case miss | 2,410 ns direct and 2,480 ns attached by the arithmetic; in the one-bank case the last install of a frame ends by 1,973 ns and the next miss reaches its fill crossing by about 2,137 ns, before its read slot's deadline (2,400 ns); largest measured 2,220 ns with the misses spread over the banks and 1,800 ns with every miss in one bank, OVER 0 (`runs/top-worst.md`) |
| Store and FENCE bounds | every store has a bound with every write slot evicting: 102.0 µs for a store blocked by its reserved entry, 305.1 µs for one whose reserved entry is open behind a closed entry of the same line of any core, and 1,220.6 µs for a FENCE; `tb_bank_store_behind_refused_entry` shows 4.25 µs, and `tb_bank_urgent_shared_place` the urgent mark sent again at a DRAIN of the owner's other shared entry |
| Flush | writes back every line dirty at its start, `sim-top` compares SDRAM with the reference model after it |
| Protocol models | the pipeline model has the replay turn, the answer stage and the victim read by the fill writes, 9 runs pass and 14 planted counterexamples are found; the message model has the urgent mark (named blocking entry, sent again at retirement and at a shared DRAIN, urgent places first), 4 runs pass and 7 counterexamples are found (`runs/model-checking.md`) |
| Planted faults | `make mutants` 11 caught and m12 listed equivalent; `release-bank-negative` on the bank with the one-bank fix (commit a529700): 30 of 32 rows caught, `refusal_squash` and `port_b_install_claim` listed equivalent (`port_b_install_claim` shown unreachable because an install starts only with its eviction buffer empty) |
| Pins and I/O standards | constraint check 162 pins, 10 clocks, 0 errors; RGMII budget 0.58 ns receive and 0.20 ns transmit margin on assumed figures; QSPI budget at least 0.15 ns (grade 8) and 0.10 ns (grade 7) on assumed figures and 5 ns routed pin bounds; `lint-sync-inputs` finds every synchronizer's first flop fed by a register, constant or pin (564 bits, 6 listed) |
| Fit in the LFE5U-85F | met, 71,117 logic cells of 83,640 (85.0 %), 37,736 flip-flops, 205 of 208 DP16KD, 24 MULT18X18D (commit 5f7edcf); 68,619 cells (82.0 %) at 55120a1, the area cut of `runs/area-cut.md`, which was placed and routed |
| Timing on grade 8, every clock and hold, four seeds | NOT MET. No run of the product finished routing. After the area cut (commit 55120a1, 68,619 logic cells, 82.0 %) four seeds were stopped after 166 to 179 minutes of routing with 34,031 to 110,971 arcs left; their placement estimates were 44.1 to 47.1 MHz for clk_core, 37.2 to 49.9 MHz for clk_bank and 84.6 to 128.9 MHz for clk_sdram. With the bank regions of `flow/floorplan_banks.tsv` the placement legalized but routed worse (`runs/pnr-top-grade8-seventh.md`). The last routed image, without the MACs and DIO (8439da6), met clk_core and clk_sdram and missed clk_bank at 59.3 to 63.7 MHz |
| Line coverage of the top-level testbench | met, 98.25 % of 3,729 RTL lines against 90 % (`release-coverage`, commit fe22934, `runs/top-coverage.md`); continuous assignments and package functions carry no line point and are not measured |
| Four-state run after reset | passes, 257 passed, 0 failed (commit e5c10e5, whose RTL is that of 55120a1) |
| Netlist smoke test | passes, 12 passed on the RTL and on the netlist of the hierarchical synthesis (commit e5c10e5) |
| Release 2.0 (grade 7, way locking) | not started; way locking is planned in the specification (Way locking); one grade 7 diagnostic place and route of 55120a1 was stopped after 178 minutes of routing with 176,161 arcs left (placement estimate 39.8 MHz for clk_bank, `runs/pnr-top-grade8-seventh.md`) |

## Known issues

| Item | State |
|---|---|
| Place and route of the product | The product does not route on grade 8. The area cut of `runs/area-cut.md` brought it from 74,153 to 68,619 logic cells (82.0 %), and four seeds were stopped after about three hours of routing with 34,031 to 110,971 arcs left (`runs/pnr-top-grade8-seventh.md`). The image routed at 65,066 cells and was at the edge of router1 there, so it needed about 4,000 cells more off; the product is now 71,117 cells (5f7edcf), so about 6,100 must go. A router2 heat map puts a third of the overuse in the central ninth of the die and over half in the banks' own nets; the most congested single nets are the ports' choices between the four banks' answers and the line write bus. The bank is 9,527 cells against the specification's estimate of 3,200; at 55120a1 its per-port answer registers and fill answer path took about 1,760 cells of it. clk_core is estimated below 50 MHz on every seed of the denser image. The one-bank fix (594 cells) came after these runs. |
| clk_bank at 75 MHz | Not met. The bank alone reaches 89.14 to 91.08 MHz on grade 8 and 75.65 to 80.17 MHz on grade 7 over six placements (commit 5f7edcf), below the 100 MHz asked of a unit alone, and its lowest grade 7 placement is 0.65 MHz above clk_bank. Its worst paths run from the stage 5 decision and port B's victim placement into the start of port B's next job and into the message register (`runs/bank-restore-cost.md`). In the product the placement estimates of 55120a1 were 37.2 to 49.9 MHz, and 44.2 and 46.2 MHz with the bank regions of `flow/floorplan_banks.tsv`. The last routed image, without the MACs and DIO (8439da6), reached 59.3 to 63.7 MHz. |
| One-bank case after its fix | Six drains fit the frame with 20 ns to spare when the installs queue behind a drain, and a loop that stores into several dwords of each line is not covered. The image has not been placed and routed with the fix. |
| `sim-bank-cases` (listed miss) | Seven of the 14 replayed model cases (bank_model_evict_drain, bank_model_install_open, bank_pipe_close_order, bank_pipe_drain_bypass, bank_pipe_install_tag, bank_pipe_refuse_pass, bank_pipe_scrub_drop) do not make their collision at the bank's timing, which their collision checks show. Retimed copies of six of them do and run in `sim-bank`. The collision of bank_model_evict_drain cannot be made in a bank that follows the message model's rule 2 (argued from the rules, not shown in simulation). |
| 16 MB/s for a loop with more work per line | Not met. A core gets a line per frame only when its next miss reaches the head of its fill crossing two cycles before its next read slot, and the specification's worst sequential reader leaves 20 ns of the 1,820 ns frame for the loop's own instructions. A loop that spends more misses that slot and is served every second frame, 32 B per 3.56 µs, 8.99 MB/s of fills (specification, Read rate of a loop with more work per line). Such a loop is ordinary. The summing loop of the top-level testbench, whose misses are spread over the banks, reads 17.58 MB/s of fills (`runs/top-worst.md`); a summing loop with every miss in one bank and every fill evicting a dirty line is not measured. |
| Restore marks of an uncorrectable dword | A dword stored again in part after an uncorrectable error is written with the mask of its stored bytes in its other bytes and a restore mark in its check bits (specification, SECDED and scrub). A real double-bit error whose syndrome is a mark (101 of the 2,556 column pairs) and whose data pass the consistency check (about 0.4 % of random data) is taken for stored bytes, about 1.6 × 10⁻⁴ of double-bit errors, and the dword can then be written clean with bytes never stored again. A single upset of a marked dword is miscorrected in 35 % of cases, against 58 of 72 with the earlier single mark. The bank with the marks is 9,527 cells against 9,019 before them, and the product 71,117 (85.0 %), which the unrouted product can ill afford. Both decodes, port B's stored bytes and stage 5's test of whether the buffered bytes complete the dword, are proved equal to the rule of the marks for every input (`lint-bank-restore`). An eviction still carries the dword to SDRAM without its mark, counted in UNCORRECTABLE. |
| QSPI READ repeat | A READ of the address of a read whose answer was not delivered returns that answer, so a WRITE between a READ and its repeat does not change what the repeat returns, and a read answered before a clk_core reset returns its answer to a repeat after the reset although the reset has released every semaphore (both stated in the interface). The 32-bit address compare lies on the path from the qspi_io pins at the last address nibble, which no routed run has timed. A dropped read that the host gives up moves the answer tag two gray steps at once, argued safe and not proven. |
| QSPI interface budget | No margin is negative, but command bit 7 setup (0.15 ns on grade 8, 0.10 ns on grade 7) and read data valid at the host (0.99 and 0.66 ns) rest on assumed host, board and flop figures and on 5 ns routed pin bounds that no routed image has checked (`release-io-budget`). A host that drives command bit 7 before qspi_cs_n falls, or reads below 25 MHz, gains margin. |
| RX clock presence | Presence needs 32 toggle changes in 64 clk_core cycles, so a receive clock between 98.4 and 104.8 MHz can read either way. After a slow rather than a stopped clock, RX can leave reset 1,012 cycles after the 125 MHz clock starts. |
| Synchronizer inputs | `lint-sync-inputs` checks the D input of every synchronizer's first flop (flops that drive a net named `meta`), not its reset input, and finds no hand-written synchronizer of another form. One input is listed: the port's FIFO clear, an AND of two asynchronously asserted clk_bank resets ahead of a clk_bank synchronizer, which crosses no clock. |
| Miss bound margin | The arithmetic gives 2,410 ns direct and 2,480 ns attached, 20 ns inside 2.5 µs, and the sequential reader 1,800 ns in a frame of 1,820 ns. The bounds assume a port's path to a bank within 13.3 ns in the image, which no routed run of the product has checked. An INVALIDATE suspends the bound while it runs (3.4 µs). |
| Store bound | Every store has a bound, but the figures are loose (up to 305.1 µs for a store and 1,220.6 µs for a FENCE), and stale urgent flags can leave up to eight places urgent per core. No test measures the wait of a closed entry behind its owner's other shared entry. |
| Port B claim in DECIDE | An install or flush starts only while its eviction buffer is empty, so no job waits in DECIDE and the claim of the entry memory read there cannot deadlock the bank. `tb_bank_install_waits_behind_drain` holds an install behind its full buffer while two DRAINs wait, and the planted claim for installs (`port_b_install_claim`) passes it, so it is listed as equivalent. A bank without the start rule and with the claim fails the test (run by hand, not in the fault list). |
| Load behind a fill line | A load that reaches stage 5 while its line's S2B_FILL_LINE holds the head of the answer queue, or while the fill line memory is written, waits for the whole install instead of being answered from the fill line. It costs rate, not order. |
| Model cases and models | The models leave out some of the bank's details (stage 4 syndrome with stage 5 correction, the fill answer skid, the fill channel and DRAIN withdrawal, pseudo-LRU, flush and resets), listed in the specification's Bank rules against the models. The message model carries the urgent mark only in a one-way run and a run of two shared entries without loads, with two places per core and no frame, so it does not show the time bound. |
| Crossing bounds | `make release-crossings` checks every routed endpoint between clocks against the specification's crossing table. It was last run on the image without the MACs and DIO (8439da6: 3,966 within bound, 0 over, 0 unmapped, tightest 9.99 of 10 ns). The MAC and DIO crossings are in the table and the map, and the map traced on the packed product left 0 endpoints unmapped, but no routed product exists to check their delays. Data held in LUT RAM or EBR crosses inside the memory, which nextpnr does not time. |
| Bank crossing clears | A bank crossing clears its pointers and toggles only while both sides' FIFO clears are high (R33), and s2b_valid is cleared on clk_bank (R34). A reset that begins within a few cycles of the previous release is not simulated, and the testbench models the bank and the slot side. |
| Core port at a bank reset edge | Fixed (R35): `tb_port_answer_at_bank_reset` cuts answer, grant and accept edges. A split inside the bank is not modelled, and a store whose acceptance the port missed is accepted twice after the reset, which can overwrite another core's later write of the same bytes (stated in the specification). |
| Latency monitors | Loss is impossible by construction (R36), shown by floods in `sim-qspi`. Register reads wait up to 27 cycles while the monitors are busy, and the argument depends on six cores and 8-cycle bins. |
| Ethernet software rate | The echo firmware takes 81.5 core cycles per frame with the ring backed up, against the stated 100, so software keeps up from about 184-byte frames. No long run was made between 64 and 230 bytes, nor of back-to-back 1,522-byte frames. |
| RGMII budget | Based on assumed PHY, board and FPGA input figures, with 0.20 ns of transmit margin, which needs the PHY's RX delay on and TX delay off. nextpnr does not time DELAYG. On grade 7 the MAC's clk_tx reached 167.7 MHz out of context on one run after the RX presence change, against 162.3 MHz before it, a placement difference that other seeds have not confirmed. |
| DIO size | The DIO block is 1,587 cells for 64 lines: about 430 for the filters, 370 for the interrupt ORs and decoded routes and 320 for the register readback. A route per group of eight lines would save about 200 cells and change the interface. |
| Coverage of the top-level testbench | The testbench now takes traps, interrupts, ECC injections, reset pin pulses, Ethernet frames and DIO edges. Of 3,729 lines 65 are not reached, the largest groups being the bank's held-back ECC injection request and the MAC's TX enable at a reset. ECC is injected into the first install dword of bank 0 and, for the dwords stored again, of banks 1 and 2, so drains and flush write-backs of a bad word are tested, evictions and scrubs of one are not. The reset pin is pulsed between SDRAM clock edges and the SDRAM model keeps its contents through it. Continuous assignments and package functions carry no line point. |
| Netlist smoke test without SDRAM | The netlist run makes no SDRAM traffic and no Ethernet frame, so the banks, the slot side, the SDRAM controller and the MAC data paths are not checked on the netlist, and no delay is. |
| Four-state run without traffic | The cores stay held in the four-state run, so no fill, eviction or drain reaches the SDRAM pins, and no frame reaches the RGMII pins. The RGMII and MDIO models are Verilator only. Icarus resolves an unknown select optimistically. |
| SDRAM side on grade 7 | 131.0 MHz out of context on grade 7, 2 MHz short of the third above clk_sdram asked of a unit alone (`runs/ooc-sdram.md`). |
| CI time | Met: `bash .ci/run` from a clean clone of commit 8e252f5 took 9.6 min with 39 passed, 0 failed and one listed miss, with the product synthesized unit by unit, the steps run side by side on eight job slots and the planted faults on four. The chains of steps that share outputs are a hand-kept list in the Makefile that no check covers. |
| SDRAM slot counters | The slot side keeps only a frame counter, which reaches no register. |
| SDRAM interface budget | Based on assumed SDRAM and FPGA figures, with a read window of about ±0.45 ns. |

Figures: the RTL of commit 5f7edcf for the unit tests, sim-top, synthesis, pack, the bank out of context and the bank-long runs (`runs/bank-restore-cost.md`; `make ci` on a clean clone of 8e252f5, whose RTL is 5f7edcf's: 39 passed, 0 failed, one listed miss), unless a run record names another. release-bank-negative used the RTL of a529700, before the restore marks. The place and route, the four-state run and the netlist smoke test used the RTL of 55120a1 (the area cut, before the one-bank fix), sim-top-long ran on 55120a1, and the one-bank runs and sim-top-worst on the RTL of the one-bank fix (b2b361d), which equals a529700's apart from one comment.
