# Line coverage of the top-level testbench

`make release-coverage` (mk/coverage.mk) builds tests/tb/top/top_tb.sv with ctrl_top, the
cache bank and the same models as `make sim-top`, with Verilator 5.046 (rev conda-forge
build 0) and `--coverage-line` as the only added option. It runs the ci configuration once
(CONFIG word 0800003f, the reference signatures of build/tests/top/ci and a 12,000 µs limit),
then `verilator_coverage --write-info` and `--annotate`, and flow/coverage_report.py judges
the rtl/ lines against 90 %. The RTL and testbench were first those of commit 604b451. From an
empty build/coverage the target took 2 min 39 s on two cores, of which the run was 80 s. On
commit 32b6c2c, whose SDRAM controller drives BA and A low outside its commands, it gives
96.14 % (2,946 of 3,064 lines), and on commit 8439da6, whose bank crossing clears its ends
only while both sides are cleared and whose synchronizers carry a simulation skew model,
96.06 % (2,982 of 3,104 lines).

```
193 passed, 0 failed
rtl line coverage 96.14 % (2944 of 3062 lines), minimum 90 %, pass
```

The target was also seen to fail three times: with the minimum raised to 97 %
(`FAIL: 96.14 % of lines covered, below 97 %`), with a reference signature cut short by one
word (the run closed with 6 passed, 2 failed) and with BANK_STUB set. `make lint-coverage`
runs the script on the hand-written data in tests/cases/coverage_*.dat, where 7 of 8 lines
must pass at 85 % and fail at 90 %, and a file cut short, a broken line list, a point past
the end of its file, data without the unit, a missing file, a unit left out of the sources
and a disagreeing lcov file must each be refused for its own reason.

## What a line is

Verilator places line points on procedural code only (the body of each process, function
and task of a module, each loop, and each arm of an if or case statement). Every
point carries its own line and the lines of the statements it counts, and the counts of
every instance of a module are summed into one point. A line of an rtl/ file is every line
that at least one point names. It is covered when at least one of those points counted
above zero. This is the rule of the DA records that `verilator_coverage --write-info`
writes, and the script checks that its verdict on every line agrees with that file. The
"all points" column counts the lines on which every point counted above zero, which is the
rule of `verilator_coverage --annotate`. It is shown for information and is not judged.

Continuous assignments, instances and functions of packages carry no point, so they are
not measured. ctrl_top.sv, host.sv, core_port.sv and sdram_phy.sv hold no procedural code
and the four packages hold only types, parameters and functions, so these eight files are
listed without lines. Any other rtl/ file without a point fails the check.

## Result

| Unit | Lines | Covered | % | All points |
|---|---|---|---|---|
| rtl/bank | 1,242 | 1,169 | 94.12 | 1,137 |
| rtl/common | 58 | 58 | 100.00 | 52 |
| rtl/core | 521 | 453 | 86.94 | 410 |
| rtl/host | 495 | 478 | 96.56 | 466 |
| rtl/port | 136 | 135 | 99.26 | 133 |
| rtl/sdram | 593 | 593 | 100.00 | 587 |
| rtl/top | 63 | 58 | 92.06 | 57 |
| Total | 3,062 | 2,944 | 96.14 | 2,842 |

Files below 100 %:

```
rtl/bank/bank_port_b.sv                         293      277   94.53         270
rtl/bank/cache_bank.sv                          795      764   96.10         748
rtl/core/core_tile.sv                           106       97   91.50          91
rtl/core/rv_core.sv                             335      292   87.16         262
rtl/host/qspi_bridge.sv                          43       41   95.34          39
rtl/host/qspi_target.sv                          58       52   89.65          51
rtl/host/timer.sv                                44       39   88.63          37
rtl/port/port_bank.sv                            88       87   98.86          85
rtl/top/clock_reset.sv                           63       58   92.06          57
```

## Uncovered lines

The 118 uncovered lines fall into the groups below, largest first.

| Area | Lines | Why the top-level testbench does not reach it |
|---|---|---|
| rv_core traps, interrupts, SYSTEM decode, CSR selects, fetch redirect (rv_core.sv 215-217, 228, 273-286, 387-391, 419-420, 621, 640-669, 747-749, 790-804) | 43 | the top firmware takes no trap or interrupt and executes no ecall, ebreak, mret or wfi. The CSR select decodes bits 31:20 of every instruction, and no instruction that reaches decode holds the address of misa, mie, mscratch, mepc, mcause, mtval, mip, cycleh, instret, instreth or the ID registers there (the trap handler of crt0, which reads mepc, mcause and mtval, never runs). The arms at 215-217 and 228 (a redirect or a decode advance while fetch is held or empty) were not examined further |
| cache bank error injection, scrub of corrected words, uncorrectable counter (cache_bank.sv 926-930, 940-943, 1442-1466, 1699-1700, bank_port_b.sv 300, 413-419, 453-454, 469-480, 542) | 35 | the testbench writes no error injection register, so no load ever reads a word with an ECC error |
| core_tile fault and same-cycle answers (core_tile.sv 140-142, 157-158, 181-183, 198) | 9 | no data access falls outside every region, no FENCE is answered in its accept cycle, no register bus answer comes in the request cycle, and the default arm cannot be reached |
| QSPI target and bridge (qspi_target.sv 96, 127, 135-138, qspi_bridge.sv 109, 111) | 8 | the host model sends only READ and WRITE, never overflows the posted words and gets no bus error, and the reset pin is held from time zero and never pulsed, so the asynchronous reset branch of the posted-word registers sees no rising edge |
| other cache bank corners (cache_bank.sv 533-534, 921-922, 1339, bank_port_b.sv 428-429, 433) | 8 | no load finds all eight bytes in the write buffer, no invalidate sweep is requested, no drain completes while its line installs, and no flush finds the eviction buffer busy |
| timer writes (timer.sv 58, 60, 74, 76, 111) | 5 | the firmware never writes mtime or mtimecmp |
| reset sequencer (clock_reset.sv 325-326, 355-357) | 5 | an SDRAM slot never overruns the graceful reset wait, and the default state cannot be reached |
| dword_of in cache_bank.sv (61-64) | 4 | see below |
| port_bank.sv 188 | 1 | default arm that cannot be reached |

The four case arms of dword_of are counted zero although every fill answer passes through
them. The function is called only from a continuous assignment (`assign fill_raw`), and
Verilator 5.046 leaves the arm counts of a function called from an assignment at zero while
it counts the function's own block. A small module that calls a function with an if and an
else from an assignment shows the same zero counts on both arms. The lines stay in the figure
as uncovered.

The error injection, trap and interrupt paths are exercised by the bank and core tile
testbenches, but their coverage was not measured.

## Instrumented and plain runs

The summary of the instrumented run is identical to that of `make sim-top` on the same
commit, line for line, apart from the wall time.

| | sim-top | release-coverage |
|---|---|---|
| Checks | 193 passed, 0 failed | 193 passed, 0 failed |
| Simulated time | 7 ms | 7 ms |
| Run wall time | 61.9 s | 79.7 s |

`verilator_coverage --annotate` reports `Total coverage (3560/4017) 88.00%`. That figure
counts points, line and branch alike, of the testbench and models as well as rtl/, and is
not the line figure.

## Not run

Coverage of the unit testbenches, of the long and worst-case top-level runs, and toggle,
expression or FSM coverage were not run. The smoke test on the synthesized netlist, which
the release names beside the coverage, is not part of this target and was not run.

## The product

On the product with the MACs, the DIO block and the reorganized bank (commit fe22934, CONFIG
080080ff with the checks, domain reset, DIO and Ethernet phases) the target gives 98.25 %
(3,664 of 3,729 lines) in 8 min 6 s on a loaded machine, with sim-top's 554 passed, 0 failed.

```
rtl line coverage 98.25 % (3664 of 3729 lines), minimum 90 %, pass
```

The largest uncovered groups are the bank's ECC injection request into port B (cache_bank.sv
964-968 and 1536-1538, bank_port_b.sv 434-436), the TX output enable of the MAC at a reset
(eth_tx.sv 85-89), the bank's dword selection function (cache_bank.sv 61-64, a function body),
the synchronizer's simulation path check (sync_bits.sv 21-24) and a core tile answer of the MAC
buffer window (core_tile.sv 193-195). The ECC injection is reached in the top-level testbench
through cache control, so the uncovered lines of the request are the cases in which the bank
holds it back.
