# Core tile out of context

The core tile (rv_core, muldiv, scratchpad and the address decode) was timed alone at 67 MHz, one third above its 50 MHz clock, on speed grades 8 and 7. The run is `make ooc-core`: synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static --freq 67 on the default seed. Tools were Yosys 0.69 and nextpnr 0.11.1. The final run passes on both grades.

## Result of the first version

| Figure | Value |
| --- | --- |
| LUT4 | 2,751 |
| CCU2C | 269 |
| TRELLIS_DPR16X4 (register file) | 32 |
| TRELLIS_FF | 1,091 |
| TRELLIS_COMB after packing | 3,543 |
| DP16KD | 8 |
| MULT18X18D | 4 |
| Fmax, grade 8 | 84.08 MHz |
| Fmax, grade 7 | 72.20 MHz |

The synthesis step fails unless the netlist has exactly four MULT18X18D and eight DP16KD (ten since the register file moved into block RAM, see Area reduction). The same check is run on muldiv synthesized with -nodsp and must fail there, which it does ("expected 4 MULT18X18D").

Worst path on grade 7, from the fetch port of the scratchpad through the load-use compare to the decode register enables:

```
Info:   clk-to-q  5.05  5.05 Source scratch.memory.0.5.DOB3
Info:    routing  1.68  6.72 Net fetch_data[23] (75,46) -> (60,43)
Info:      setup  0.00  13.85 Source core.next_fetch_LUT4_Z_3_B_TRELLIS_FF_Q.CE
Info: 6.71 ns logic, 7.14 ns routing
Info: Max frequency for clock 'clk_core': 72.20 MHz (PASS at 67.00 MHz)
```

Grade 8 has the same path at 11.89 ns.

## Runs

The scratchpad first came out as sixteen DP16KD instead of eight. Synthesis kept the old word for a fetch that meets a data port write and copied the memory to provide it. The fetch port now returns x for that collision, and the memory maps onto one set of eight blocks.

| Run | Change | Grade 8 | Grade 7 | Worst path |
| --- | --- | --- | --- | --- |
| 1 | first version | 60.07 | 56.30 | address adder, scratchpad decode, store completion in the issue cycle, pipeline enables, fetch address incrementer |
| 2 | scratchpad store completes one cycle later, sequential fetch address taken from the decode register | 79.62 | 70.04 | scratchpad data output, load extraction, bypass, operand register |
| 3 | load data no longer bypassed, a dependent instruction waits one cycle | 74.22 | 66.83 | fetch output, source decode, load-use compare, x0 clear on the operand registers |
| 4 | load-use compares the raw source fields, x0 read from the register file's configured zero | 81.60 | 65.66 | operand registers, branch compare, trap, execute free, fetch enable |
| 5 | execute free and fetch enable no longer wait for the branch decision | 84.08 | 72.20 | fetch output, load-use compare, decode enables |

Runs 1, 3 and 4 failed the 67 MHz target on grade 7, and run 1 on grade 8 as well. nextpnr stopped with an error in each of them, so the target check was seen to fail.

## Not checked

Only the default seed was run. The tile's ports are not timed against their neighbours here, which the full-design run does. The grade 7 margin over 67 MHz is 7.8 %. The critical path starts at the scratchpad fetch output without its output register, so the fetch port is the first place to look if the tile loses margin at the top level. Packed logic is 3,543 TRELLIS_COMB against the architecture's estimate of 2,800 LUTs per core.

## Area reduction

The image needs 124 % of the device's logic cells, and the core tile has to come down from 3,543 to at most 2,900 packed cells per instance with every feature of the specification kept. Variants of the tile with one part removed were synthesized to find where the cells went. The register file in LUT RAM cost about 310 cells with its read multiplexers, the barrel shifter about 260, the choice of mtval from six sources in a priority chain about 250, and the divider's four negators about 130. The CSR address was compared again in the execute stage, and LUI, AUIPC, JAL and the branches had three target adders.

### Fix

The register file is held in two DP16KD, one for each source register. Their read is registered, so the pipeline gained a stage. The fetch stage now keeps the scratchpad output and its pc, and decode works from a registered instruction word. Both RAMs are read in every cycle at the address of the instruction that will be in decode. A read that meets the write of the same register returns no defined data, so the last write is kept in a register beside the RAMs and replaces it, while the retiring instruction is bypassed as before. The decode logic no longer starts at the scratchpad output, which was the old critical path.

Shifts run on the four MULT18X18D. A left shift by n is the low word of a × 2^n, and a right shift is the high word of a × 2^(32 − n), with a signed for SRA. The multiplier operand has bit 32 for n = 0, so b is extended to 34 bits. The outer products of a multiply do not overlap and are concatenated, and only the middle sum is added at bit 16.

The divider keeps the divisor as b or its complement with a carry, so the trial subtraction adds minus its magnitude without a negated copy. One negator forms the dividend magnitude in a prepare cycle and the signed quotient or remainder at the end.

The CSR select is decoded once and registered as a one-hot field. The mtval value comes from the instruction word, the adder or the target register, and a fetch fault or EBREAK reaches its own pc through the target adder with a zero offset (the EBREAK encoding has a zero branch offset). One adder serves every target, the sequential fetch address is a 12-bit increment, the resume address after a redirect without a fetch lives in the fetch pc register, and the vectored trap offset is gated at the adder input. The execute_address register is gone, because the operands of a memory instruction do not change while it waits.

### Result

| Figure | Before | After |
| --- | --- | --- |
| LUT4 | 2,751 | 2,193 |
| CCU2C | 269 | 199 |
| TRELLIS_DPR16X4 | 32 | 0 |
| TRELLIS_FF | 1,091 | 1,172 |
| DP16KD | 8 | 10 |
| MULT18X18D | 4 | 4 |
| TRELLIS_COMB after packing | 3,543 | 2,641 |
| Fmax, grade 8 | 84.08 MHz | 83.77 MHz |
| Fmax, grade 7 | 72.20 MHz | 77.98 MHz |

Seeds 2 and 3 give 85.29 and 90.91 MHz on grade 8 and 77.73 and 79.96 MHz on grade 7. The figures carry synthesis noise, because a logically equal rewrite of one select in the divider gave 2,665 cells, 82.81 MHz and 75.87 MHz. The worst grade 7 path runs from an execute operand through the address decode and the host port arbitration to the scratchpad write enable.

```
Info: 	              DP16KD:      10/    208     4%
Info: 	          MULT18X18D:       4/    156     2%
Info: 	          TRELLIS_FF:    1172/  83640     1%
Info: 	        TRELLIS_COMB:    2641/  83640     3%
Info: 	        TRELLIS_RAMW:       0/  10455     0%
Info:   clk-to-q  0.46  0.46 Source core.execute_rs1_TRELLIS_FF_Q_24.Q
Info:    routing  1.36 12.69 Net scratch.memory.0.2_WEA (62,41) -> (51,46)
Info:      setup  0.13 12.82 Source scratch.memory.0.2.WEA
Info: Max frequency for clock 'clk_core': 77.98 MHz (PASS at 67.00 MHz)
```

The DP16KD count check now expects ten. It was seen to fail on the netlist of the intermediate version with the register file still in LUT RAM ("expected 10 DP16KD").

Two other variants were measured on the way. Both meet 2,900 cells, with less area saved and fewer added cycles.

| Variant | Packed cells | DP16KD | Grade 8 | Grade 7 | Kernels program, seed 1 |
| --- | --- | --- | --- | --- | --- |
| First version | 3,543 | 8 | 84.08 MHz | 72.20 MHz | 11,416 cycles |
| Register file in LUT RAM, shifts on the multipliers | 2,830 | 8 | 85.08 MHz | 73.13 MHz | 11,841 cycles |
| Register file in block RAM, barrel shifter | 2,834 | 10 | 91.07 MHz | 76.87 MHz | 12,408 cycles |
| Register file in block RAM, shifts on the multipliers (this version) | 2,641 | 10 | 83.77 MHz | 77.98 MHz | 12,796 cycles |

### Behaviour and cycle counts

Results, traps, mtval, mepc and mcause are unchanged, and every feature of the specification is kept. The specification gives no cycle count for the instructions below, and the scratchpad access still takes one cycle.

| Instruction or event | Cycles before | Cycles after |
| --- | --- | --- |
| SLL, SRL, SRA, SLLI, SRLI, SRAI | 1 | 3 |
| DIV, DIVU, REM, REMU | 35 | 36 |
| Taken branch, JAL, JALR, MRET, including the refetch | 2 | 3 |
| Trap or interrupt entry to the handler's first instruction | | one more |
| First instruction after reset | | one later |
| MUL, MULH, MULHSU, MULHU | 3 | 3 |
| Loads, stores, the load-use wait, register bus and SDRAM accesses | | unchanged |

A core held while running keeps up to three fetched instructions that have not started (two before), and they execute after it is released. A host that rewrites the code of a core it has held but not reset therefore sees one more stale instruction run.

The instruction-set programs of `make sim-core` took these cycle counts with seed 1 (random delays up to 8 cycles).

| Program | Before | After |
| --- | --- | --- |
| alu | 2,419 | 2,869 |
| branch | 851 | 1,045 |
| ldst | 640 | 685 |
| sdram | 1,329 | 1,444 |
| muldiv | 12,844 | 13,359 |
| csr | 265 | 297 |
| counters | 119 | 134 |
| traps | 1,833 | 2,071 |
| irq | 1,842 | 2,159 |
| kernels | 11,416 | 12,796 |

### Checks

`make lint-core` and `make sim-core` (21 passed, 0 failed) passed after each step. The same ten programs were also run with seeds 3 to 22 and register bus delays of 0 to 24 cycles (960 runs, all passed, irq only up to 8). `make sim-top` gives the same 44 passed and 5 failed as the first version. The six cores reach its checkpoint, and the run then stops at its listed miss after the bank reset, before the core signatures are compared. The multiplier, divider and shifter were compared with a reference model on 59,200 random and corner-case operations in Verilator and Icarus, with no difference. That comparison is not in the repository, and it was seen to fail on a planted error in the right-shift exponent.

`make pack` of the whole image with this tile packs to 100,085 TRELLIS_COMB (119 %) and 140 DP16KD, against the 104,496 cells recorded for the first version, so the six tiles save 4,411 cells in the image rather than the 5,412 of six out-of-context runs. The pack step still fails its utilisation check.

### Not checked

There is no formal equivalence check of the rewritten core. The irq program fails with many seeds when the register bus delay is 16 cycles or more, with the first version as well, because arm_timer sets mtimecmp only 64 cycles ahead and a slow register bus lets the timer fire before the WFI. The CI seeds (delays 8 and 16) happen to pass. Only the out-of-context tile was timed, on three seeds. The testbench of the tile does not compile under Icarus (it overrides a variable lifetime), so the tile had no four-state run. The specification's resource table still lists the figures of the first version.

## Load completion in the answer cycle

Commit 604b451 completes an SDRAM load in the cycle in which the port's answer arrives, so the
port's answer register drives the core's completion and load data paths directly. `make
ooc-core` on that commit, default seed:

| Figure | Before | 604b451 |
| --- | --- | --- |
| TRELLIS_COMB after packing | 2,641 | 2,670 |
| Fmax, grade 8 | 83.77 MHz | 92.76 MHz |
| Fmax, grade 7 | 77.98 MHz | 77.53 MHz |

```
Info: Max frequency for clock 'clk_core': 92.76 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk_core': 77.53 MHz (PASS at 67.00 MHz)
```

The worst paths still run from an execute operand or source register into the scratchpad's
data and write enable inputs. The port's answer register lies outside the tile, and out of
context nextpnr does not time paths from the tile's input ports, so the new path is timed only
in the place and route of the image.
