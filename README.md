# Six-core real-time controller

A production FPGA image for an LFE5U-85F in the CABGA554 package: six RV32IM
cores with private 16 KB scratchpads share 64 MB of SDR SDRAM through a 128 KB
write-back cache of four banks, which promises each core 16 MB/s and a
worst-case miss of 2.5 µs. Two gigabit Ethernet ports (RGMII), 64 digital I/O
lines and a QSPI host port complete it. The SDRAM runs a fixed slot frame at
100 MHz, the cores at 50 MHz and the cache banks at 75 MHz. Release 1.0 is
closed on speed grade 8, release 2.0 on grade 7 with the same pins.

The top level `ctrl_top` contains the two PLLs and the reset sequencer
(`clock_reset`), six core tiles each with its core port, four cache banks, the
SDRAM side (slot table, slot clients, drain scheduler, controller and pin
cells), and the host side (QSPI target and bridge, register bus, system
control, machine timer, semaphores, cache control and the six latency
monitors). Each bank talks to the SDRAM side through a pair of gray-pointer
FIFOs. Both ends of every such FIFO are cleared by one reset handshake between
the bank and SDRAM domains, so neither side leaves reset before the other has
cleared its ends. Cache control commands cross into clk_bank as toggles, and a
core is held in reset by its domain reset or by its CORE_RESET bit, which the
system control keeps set until the core's port has no load outstanding.

The pin and bank plan, the clock table and the SDRAM interface budget are in
`doc/pins.rst`. The constraints are in `constraints/ctrl_top.lpf`.

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database,
Verilator, Icarus Verilog, Python 3 and Debian's riscv64-unknown-elf GCC. The
test command is

    make ci

which runs every lint and constraint check, every unit and top-level
simulation, synthesis of the whole top level, nextpnr packing and the
planted-fault check, and closes with a line `N passed, N failed`. `.ci/run`
installs the Debian packages that the base machine lacks and then runs the same
command.

| Target | Content |
|---|---|
| `make lint` | Verilator `-Wall`, `read_slang` and Icarus elaboration of `ctrl_top` and of every area's unit, a check that no RTL file defines a device cell, the constraint check against the pin table, the clock table and the device database, and the SDRAM timing budget, each check with its negative test |
| `make sim` | every unit testbench (`sim-core`, `sim-port`, `sim-bank`, `sim-sdram`, `sim-sdram-model`, `sim-qspi`, `sim-reset`) and the top-level testbench `sim-top` |
| `make synth` | `synth_ecp5 -nowidelut` of `ctrl_top` from every RTL file into `build/top/`, redone when the content of an input changes |
| `make pack` | nextpnr `--pack-only` with the constraints, and a check of the packed netlist that every SDRAM pin uses its I/O logic registers (with its negative test) |
| `make pnr` | placement and routing on `SEEDS` (default 1 2 3 4) at grade `SPEED` (default 8), with a summary of every clock and the utilization; `DIAGNOSTIC=1` allows failing timing and says so in the summary |
| `make ooc` | out-of-context timing of each unit |
| `make mutants` | the planted faults of `flow/mutants.tsv`, each of which must be caught by its check |
| `make model` | the Murphi models (outside CI) |
| `make release` | full place and route on four seeds and every release check of the areas |

Synthesis reads the ECP5 cell port lists from Yosys's installed library
(`cells_sim.v` as blackboxes, `cells_bb.v` through `read_slang -v`), and Icarus
uses the same files. Verilator cannot read that library, so its lint takes the
port lists from the testbench cell models in `tests/models/ecp5_prims.sv`.

Build outputs go to `build/`, which is never committed.

`make ci` prints the time of every step. While the cache bank is incomplete,
synthesis and packing stop at once, and a run took 11.5 minutes on this machine
with the unit testbenches already built: 6.5 minutes for the bank's planted
faults (`sim-bank-negative`), 2 minutes for the top-level testbench, 1.4 minutes
for the planted faults of `flow/mutants.tsv` and 1 minute for the bank
testbench. Synthesis and packing of the top level with a placeholder bank took
3.3 minutes, so a complete run from a clean checkout is expected near 17
minutes, close to the 20 minutes that CI may take.

## Known issues

| Item | State |
|---|---|
| Cache bank (`cache_bank`) | not complete, so `lint-bank`, `sim-bank`, `sim-bank-negative`, `lint-top`, `synth`, `pack` and `sim-top` fail; without the file they fail on the missing module |
| Core port testbench | `sim-port` fails because its planted fault `ready_in_reset` (ready raised during a bank reset) is not caught by `tb_port_bank_reset` |
| Ethernet MACs | not built; the RGMII pins and DDR cells are in place, transmit is idle and both PHYs are held in reset |
| DIO unit | not built; every DIO line is an input |
| External interrupt | every core's `meip` is tied low, because no interrupt source (DIO edges, MACs) is built |
| Host interrupt | driven inactive until its source is defined |
| SDRAM status | the SDRAM side's initialization, protocol-error and slot counters and the contents-kept flag of the reset sequencer reach no register, because system control has no inputs for them |
| Bank to SDRAM FIFOs at reset assertion | each side clears its own FIFO ends as soon as it enters reset, but the other side clears its ends only a cycle after its synchronizer has shown the reset, so for one or two of its cycles it can see the pointers jump and a stale head appear; the slot side's three-step intake drops such a head, and the bank must not act on an `s2b` head in that window either (found by reading the RTL, not yet shown in simulation) |
| Cell models in `rtl/sdram/ecp5_io_models.sv` | not RTL; lint, synthesis and the planted faults never read the file, but the SDRAM testbench still does, so it stays until that testbench uses `tests/models/ecp5_prims.sv` |
| Planted faults | m04 (latency monitor) and m05 (timer) are not caught, because no testbench yet reads the monitor or timer registers; m06 cannot be planted, because its line in `rv_core.sv` was rewritten as a conditional assignment that the `invert_condition` operator does not parse; m07 (QSPI bit counter) is caught; so `make mutants` fails |
| SDRAM interface budget | based on assumed SDRAM and FPGA figures, with a read window of about ±0.45 ns |
| Place and route | not yet run on the complete design, so no clock is known to meet timing |
