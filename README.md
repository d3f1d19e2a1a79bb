# Six-core real-time controller

A production FPGA image for an LFE5U-85F in the CABGA554 package: six RV32IM
cores with private 16 KB scratchpads share 64 MB of SDR SDRAM through a 128 KB
write-back cache of four banks, which promises each core 16 MB/s and a
worst-case miss of 2.5 µs. Two gigabit Ethernet ports (RGMII), 64 digital I/O
lines and a QSPI host port complete it. The SDRAM runs a fixed slot frame at
100 MHz, the cores at 50 MHz and the cache banks at 75 MHz. Release 1.0 is
closed on speed grade 8, release 2.0 on grade 7 with the same pins.

The pin and bank plan, the clock table and the SDRAM interface budget are in
`doc/pins.rst`. The constraints are in `constraints/ctrl_top.lpf`.

## Building and testing

The tools are Yosys with `read_slang`, nextpnr-ecp5 and the Trellis database,
Verilator, Icarus Verilog and Python 3. The test command is

    make ci

which runs every lint and constraint check, every unit simulation, synthesis of
the whole top level, nextpnr packing and the planted-fault check, and closes
with a line `N passed, N failed`. `.ci/run` installs the Debian packages that
the base machine lacks and then runs the same command.

| Target | Content |
|---|---|
| `make lint` | Verilator and `read_slang` lint of every area, the constraint check against the pin table, the clock table and the device database, its negative test, and the SDRAM timing budget with its negative test |
| `make sim` | every unit and top-level testbench |
| `make synth` | `synth_ecp5 -nowidelut` of `ctrl_top` into `build/top/`, redone when the content of an input changes |
| `make pack` | nextpnr `--pack-only` with the constraints |
| `make pnr` | placement and routing on `SEEDS` (default 1 2 3 4) at grade `SPEED` (default 8), with a summary of every clock and the utilization; `DIAGNOSTIC=1` allows failing timing and says so in the summary |
| `make ooc` | out-of-context timing of each unit |
| `make mutants` | the planted faults of `flow/mutants.tsv`, each of which must be caught by its check |
| `make model` | the Murphi models (outside CI) |
| `make release` | full place and route on four seeds and every release check of the areas |

Build outputs go to `build/`, which is never committed.

## Known issues

| Item | State |
|---|---|
| Cache bank (`cache_bank`) | not built, so `make lint`, `make synth` and `make pack` fail on the missing module |
| SDRAM side (`sdram_side`) | not yet connected in the top level, which still expects separate slot side, controller and PHY instances and a SDRAM clock cell of its own |
| Ethernet MACs | not built; the RGMII pins and DDR cells are in place, transmit is idle and both PHYs are held in reset |
| DIO unit | not built; every DIO line is an input |
| Host interrupt | driven inactive until its source is defined |
| Planted faults | rows m04 to m07 wait for the host and core testbenches (`sim-host`, `sim-core`) and are reported as not catchable yet |
| Reset sequencer | no testbench yet |
| SDRAM interface budget | based on assumed SDRAM and FPGA figures, with a read window of about ±0.45 ns |
| Place and route | not yet run on the complete design, so no clock is known to meet timing |
