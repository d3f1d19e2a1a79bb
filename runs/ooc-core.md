# Core tile out of context

The core tile (rv_core, muldiv, scratchpad and the address decode) was timed alone at 67 MHz, one third above its 50 MHz clock, on speed grades 8 and 7. The run is `make ooc-core`: synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static --freq 67 on the default seed. Tools were Yosys 0.69 and nextpnr 0.11.1. The final run passes on both grades.

## Result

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

The synthesis step fails unless the netlist has exactly four MULT18X18D and eight DP16KD. The same check is run on muldiv synthesized with -nodsp and must fail there, which it does ("expected 4 MULT18X18D").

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
