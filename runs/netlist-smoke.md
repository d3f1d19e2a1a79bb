# Smoke test of the synthesized netlist

`make release-netlist-smoke` runs one testbench, `tests/tb/netlist/netlist_tb.sv`, on the RTL
and on the netlist of `make synth`, both in Icarus Verilog 13.0. The netlist is
`build/top/ctrl_top.json` (`synth_ecp5 -nowidelut`, Yosys 0.69+post) written out as Verilog by
Yosys (`read_json`, `write_verilog -noattr`) to `build/netlist/ctrl_top.v`. The testbench sees
only the pins of `ctrl_top`, so both runs make the same checks from the same QSPI traffic. The
run was made on commit b7fc561 with the files of this record, and repeated on commit 50ecee8,
whose RTL is that of 8439da6 (bank crossing clears), with the same result: 12 passed, 0 failed
on the RTL (29 s) and on the netlist (183 s), and both planted faults caught.

## Cells

| Cell | Count | Model |
|---|---|---|
| LUT4 | 54,799 | Yosys library |
| TRELLIS_FF | 32,042 | Yosys library |
| CCU2C | 1,996 | Yosys library |
| TRELLIS_DPR16X4 | 909 | Yosys library |
| DP16KD | 192 | `tests/tb/netlist/dp16kd.sv` |
| TRELLIS_IO | 127 | Yosys library |
| MULT18X18D | 24 | `tests/tb/netlist/mult18x18d.sv` |
| ODDRX1F | 13 | `tests/models/ecp5_prims.sv`, with a GSR parameter added |
| IDDRX1F | 10 | `tests/models/ecp5_prims.sv`, with a GSR parameter added |
| EHXPLLL | 2 | `tests/tb/fourstate/pll_model.sv` |

The Yosys library is read as in the four-state run, through its copy of `common_sim.vh` in
which the pad enable of TRELLIS_IO is an `always_comb`, and `ccu2c_sim.vh`. Yosys 0.69
declares DP16KD and MULT18X18D without behaviour (`cells_sim.v` has DP16KD as a
blackbox, MULT18X18D is only in `cells_bb.v`), so the testbench has models of its own. They
cover only what synth_ecp5 writes and stop the run at time 0 on any other setting. The
netlist uses DP16KD in three ways: 18 bits on both ports with read before write (bank data
and tag arrays), 4 bits on both ports with read before write (scratchpads, eight per core) and
a 36-bit write on port A with a 36-bit read on port B (register files, entry and fill RAMs,
dirty arrays, monitors, slot intake). MULT18X18D is a plain 18 × 18 multiplier with every
register bypassed. The ODDRX1F and IDDRX1F of the netlist carry a GSR parameter that the
testbench models lack, so the make file adds one to a copy.

The library cells have no delays in Icarus (their specify blocks are ignored without
`-gspecify`), so this is a functional run. Every TRELLIS_FF starts at its set or reset value,
as after configuration, which means the netlist run cannot show an unreset register. That is
left to the four-state run on the RTL.

## Stimulus and checks

The inputs are those of the four-state run: clk_ref at 25 MHz, both RGMII receive clocks at
125 MHz (port 1 3 ns behind port 0) with their data low, interrupts high, MDIO and QSPI data
pulled up, DIO pulled down and the SDRAM data lines floating. The reset pin is low from 10 ns
to 2 µs. QSPI CS_N is low for the first 10 ns, as in the four-state run, and then belongs to
the host model `tests/models/qspi_host.sv`, which Icarus accepts unchanged. The host raises
CS_N 10 ns after the last rising SCLK edge, the interface's minimum.

| Step | Check |
|---|---|
| first READ answered after reset | ID reads 0x5256_3601 |
| READ RESET_STATUS until bits 6 to 0 are 0 | every domain out of reset |
| READ CORE_HOLD, MAILBOX 2 | 0x3F, 0 |
| WRITE four words to scratchpad 3 at 0x200, READ each back | the words written |
| WRITE a 13-word program to scratchpad 3 at 0, WRITE CORE_HOLD = 0x37 | |
| READ MAILBOX 2 until it changes | the first data word plus one, loaded by core 3 |
| READ MAILBOX 0 and 1 | low and high word of 0x1234_5678 × 0x9ABC_DEF1 (mul, mulhu) |
| READ CORE_HOLD | 0x37 |

Every checked READ must return status 0x01. A READ answered with status bit 0 clear is
repeated, and the first READs after reset are repeated until one is answered. The
program loads its two factors with lui and addi, multiplies them, stores both products to
MAILBOX 0 and 1 over the register bus, loads the first data word from its scratchpad, adds one,
stores it to MAILBOX 2 and stops in a jump to itself. It therefore exercises the scratchpad
from both ports, the register file RAM, the multipliers and the core's register bus master.

No SDRAM model is connected. The SDRAM initialization alone takes 200 µs of simulated time,
about 16 minutes at the netlist's rate, and no check here needs it. The cache banks, the slot
side and the SDRAM controller therefore only leave reset (the banks sweep their tags, the
controller waits out its power-up delay), and nothing checks them.

## Result

Both runs pass with the same values at the same simulated times.

    rtl: PASS ID after reset: 10000000 reads 52563601, expected 52563601 (status 01, 7.88 us)
    gates: PASS ID after reset: 10000000 reads 52563601, expected 52563601 (status 01, 7.88 us)
    gates: PASS program result in mailbox 2: 10020108 reads a5a55a5b (at 31.36 us)
    gates: PASS mul result in mailbox 0: 10020100 reads 366176f8, expected 366176f8 (status 01, 33.32 us)
    gates: PASS mulhu result in mailbox 1: 10020104 reads 0b00ea4e, expected 0b00ea4e (status 01, 35.28 us)
    rtl: 12 passed, 0 failed
    gates: 12 passed, 0 failed
    PASS release-netlist-smoke: rtl and netlist pass the same checks

| Run | Result | Simulated | Wall time | Rate |
|---|---|---|---|---|
| RTL | 12 passed, 0 failed | 37.24 µs | 24 s | 1.6 µs/s |
| Netlist | 12 passed, 0 failed | 37.24 µs | 179 s | 0.21 µs/s |
| Netlist, response bit 0 inverted | 0 passed, 1 failed | 7.88 µs | 55 s | |
| RTL, ID bit 0 cleared | 0 passed, 1 failed | 7.88 µs | 5 s | |

The wall times include loading the compiled design into vvp. On the RTL, seen with a copy of
the testbench that prints every status byte, the first READ after the reset pin is released
reports clk_core in reset (status 0x02) and is repeated. The second was posted while clk_core
was still in reset and is answered with status 0x09 (bus error), as the interface specifies,
and the third returns the ID at 7.88 µs. The netlist repeats the same READs and answers at the
same time. No difference between RTL and netlist was seen.

Building the netlist testbench takes Icarus about 13 minutes alone (parse 2 s, elaboration
749 s, code generation 12 s, 3.7 GB of memory) for a 68 MB netlist with 119,469 continuous
assignments, against under a second for the RTL. `opt_clean -purge` before writing cuts the
assignments to 23,878, but that build was still elaborating after 15 minutes beside another,
so it is not used. The make target
builds the netlist and the planted netlist side by side (`NETLIST_JOBS`, default 2), which took
17.3 and 18.0 minutes on the shared machine. The whole target took 1,354 s (23 min) from an
empty `build/netlist`, with synthesis up to date, which is inside the 30 minutes the run is
sized for. Synthesis itself took 298 s. The netlist stays under `build/` and is never
committed.

## Negative runs

`release-netlist-smoke-negative`, which the target runs first, plants one fault in each design
and runs to the ID check, which must fail with ID read as 0x5256_3600. In a copy of the netlist
under `build/netlist/negative/` the input of the register bus response flip-flop of read data
bit 0 is inverted, so every register read returns bit 0 flipped. In a copy of `sysctl.sv` under
`build/netlist/rtl_negative/` the chip identifier ends in 0 instead of 1. The make file fails if
either edit does not change exactly one line.

    negative: FAIL ID after reset: 10000000 reads 52563600, expected 52563601 (status 01, 7.88 us)
    negative: 0 passed, 1 failed
    negative: wall time 55 s
    rtl_negative: FAIL ID after reset: 10000000 reads 52563600, expected 52563601 (status 01, 7.88 us)
    rtl_negative: 0 passed, 1 failed
    PASS release-netlist-smoke negative: the flipped bit fails the ID check on netlist and rtl

## Not checked

The SDRAM path (cache banks, slot side, SDRAM controller), the five
other cores beyond being held, interrupts, domain resets requested by the host, the MACs and
DIO (not built) and every delay are not checked on the netlist, and no pin is judged for
unknown values there. The DP16KD and MULT18X18D models follow the way Yosys maps memories and
multipliers onto these cells, not the device documentation, and are checked only by this run.
The run checks the 4-bit and 36-bit DP16KD configurations through the scratchpad and the
register file, and not the 18-bit one of the bank data and tag arrays.
