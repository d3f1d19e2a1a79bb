# Top level with placeholder units

The top level, the clock and reset block and the constraints were first built
with private placeholders for the units that did not yet exist (core port,
cache bank, slot side, SDRAM controller and PHY). The placeholders tie every
output off, so the run measures the cores, the host side, the PLLs, the pin
cells and the constraints, and nothing of the memory path. The placeholders
were never part of the tree.

Synthesis with `synth_ecp5 -nowidelut` took 85 s. Packing with the committed
constraints placed all 162 pins and found every FREQUENCY net:

    Info: constraining clock net 'clk_sdram_out' to 100.00 MHz
    Info: constraining clock net 'clk_tx90' to 125.00 MHz
    Info: constraining clock net 'rgmii0_rxc' to 125.00 MHz

Place and route on grade 8, seed 1, static placer, took about 7 minutes.

| Clock | Achieved MHz | Constraint MHz |
|---|---|---|
| clk_core | 56.03 | 50 |
| clk_bank | 723.59 | 75 |
| clk_sdram | 870.32 | 100 |
| clk_tx | 1282.05 | 125 |
| clk_ref | 202.22 | 25 |
| qspi_sclk | 226.30 | 25 |
| rgmii0_rxc, rgmii1_rxc | 1412.43 | 125 |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 25,589 | 83,640 |
| TRELLIS_FF | 8,147 | 83,640 |
| DP16KD | 48 | 208 |
| MULT18X18D | 24 | 156 |
| EHXPLLL | 2 | 4 |
| TRELLIS_IO | 162 | 365 |

clk_core has 12 % margin with only the cores and the host side in place, which
leaves little room once the core ports join it. The bank and SDRAM figures say
nothing yet, because their logic is missing. clk_sdram_out and clk_tx90 drive
only ODDRX1F cells and have no register paths to report. Only seed 1 was run,
on grade 8 only, and hold was not reviewed. The placement picture is
`top_stub_pnr_seed1.png`.
