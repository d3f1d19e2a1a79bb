# Four-state run of the image after reset

`make release-four-state` simulates `ctrl_top` with every RTL file in Icarus Verilog 13.0
(`iverilog -g2012`, `vvp`). The testbench in `tests/tb/fourstate/` holds the reset pin low for
5 µs, releases it and runs to 240 µs, which is 31.8 µs (about 18 slot frames) past the end of
the SDRAM initialization at 208.2 µs. Every judged bit is sampled 1 ps after each rising and
falling edge of its own clock, and a bit that is X, or Z where the pin must be driven, fails
with its name, its first and last time and the number of samples. The run was made on commit
604b451 with the testbench and make file of this record.

The ECP5 I/O cells and PIO registers come from Yosys's installed library (`common_sim.vh`,
which includes `cells_ff.vh` and `cells_io.vh`). That library has no behaviour for ODDRX1F,
IDDRX1F and EHXPLLL. The DDR cells are taken from `tests/models/ecp5_prims.sv`. Icarus refuses
the PLL of that file (unpacked array parameters and an automatic variable in a named block), so
`tests/tb/fourstate/pll_model.sv` is a small PLL of its own that locks once, 2 µs after the
second reference edge. The library's TRELLIS_IO evaluates its pad enable in an `always @(*)`,
which Icarus never runs when the enable is open, so every OB drove X in the first runs. The
make file therefore reads a copy of `common_sim.vh` in which that one line is `always_comb`,
and fails if the line is not found.

## Stimulus

| Input | Level |
|---|---|
| clk_ref | 25 MHz from time 0 |
| reset_n | high for 10 ns, low to 5 µs, then high |
| rgmii0_rxc, rgmii1_rxc | 125 MHz, both running, port 1 3 ns behind port 0 |
| rgmii0/1 rx_ctl, rxd | low |
| rgmii0/1 int_n | high |
| qspi_cs_n | low for 10 ns, then high for the whole run |
| qspi_sclk | low until 6 µs, then 25 MHz with CS_N high |
| qspi_io, rgmii0/1_mdio | pulled up |
| dio | pulled down |
| sdram_dq | not driven (Z), as between bursts on the board |

The reset pin and CS_N each change once at 10 ns, after every process is waiting. A level held
from time 0 gives no edge, and without one the QSPI drive enables, which CS_N clears
asynchronously, read X until the first falling SCLK edge. In the device that clear is a level. The
pulls make an unknown drive from the image show as X on the pin. The cores stay held by
CORE_HOLD, so no firmware runs and the SDRAM sees only the initialization, NOP and refresh.

## Judged pins

| Bits | Sampled on | Judged from | Must be |
|---|---|---|---|
| sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba[1:0], sdram_a[12:0], sdram_dqm[3:0] | clk_sdram | first edge, through reset | 0 or 1 |
| sdram_dq[31:0] | clk_sdram | first edge | 0, 1 or Z |
| DQ drive enables (32 PIO tristate registers) | clk_sdram | first edge | 0 or 1 |
| sdram_clk | clk_sdram_out | first edge | 0 or 1 |
| rgmii0/1 tx_ctl, txd[3:0] | clk_tx | reset pin release | 0 or 1 |
| rgmii0_txc, rgmii1_txc | clk_tx90 | reset pin release | 0 or 1 |
| rgmii0/1 mdc and phy_rst_n, host_irq_n | clk_core | reset pin release | 0 or 1 |
| rgmii0/1_mdio and their pad enables | clk_core | reset pin release | 0 or 1 |
| dio[63:0] and their pad enables | clk_core | reset pin release | 0 or 1 |
| qspi_io[3:0] and their pad enables | qspi_sclk | 6 µs | 0 or 1 |

That is 246 bits. DQ data is Z by design whenever the image does not drive it, so a DQ pin
fails only on X, and its drive enable is judged on its own. While the SDRAM domain is in reset
the pins must also carry NOP or deselect with DQM high and no DQ driven, and CKE must be low
for as long as the power reset lasts. Further checks are that every domain has left reset,
that the SDRAM initialization has finished and that every sampling clock ran. The inputs of
`ctrl_top` are driven by the testbench and are not judged.

## Result

The run fails. Every bit of sdram_ba and sdram_a is unknown from 208.230 µs, the first cycle
after the initialization, to the end of the run.

    NOTE sdram command ras_n 0 cas_n 0 we_n 0 ba 0 a 0033 at 208.190 us
    UNKNOWN sdram_ba[0] is x at 208230.001 ns
    NOTE sdram command ras_n 0 cas_n 0 we_n 1 ba x a xxxx at 209.930 us
    FAIL sdram_ba[0] unknown at 6354 samples, first at 208230.001 ns, last at 239995.001 ns
    FAIL sdram_a[12] unknown at 6354 samples, first at 208230.001 ns, last at 239995.001 ns
    242 passed, 15 failed

Every other bit is known on every sample, the pins in reset carry deselect with DQM high
(794 edges) and CKE is low through the power reset (778 edges). The domains leave reset between
7.831 µs (rx1) and 8.220 µs (bank).

In the slot side, `slot_cmd.bank`, `.row` and `.column` are loaded at every slot decision from
`choose_info`, idle and refresh slots included. For a slot that is not a read, `choose_info`
is the word read from the place memory (`data_mem`, through `fetch_word` and `fetch_hold`,
neither of them reset), and no place has been written before the first message from a bank.
The controller then puts `slot_cmd.bank` and `slot_cmd.row` on BA and A in every cycle that
carries no ACTIVE, READ or WRITE, so the AUTO REFRESH of each frame and every NOP between
carry unknown BA and A. The part ignores BA and A with NOP and AUTO REFRESH, so on the board
this is harmless, but the levels follow stale place memory and fail the release check.

The fix is in `rtl/sdram/sdram_ctrl.sv` from commit 32b6c2c. BA and A are driven low by default and
carry `slot_cmd.bank` and `slot_cmd.row` (or the column) only with ACTIVE, READ and WRITE,
while the initialization commands keep their own values. A copy of the file with that change
passed the same run on 604b451, and the run on 32b6c2c passes as well. `make sim-sdram` and
`make sim-top` (193 passed, 0 failed) pass with it. Loading the three fields only on `take_read` or `take_write` in the slot
side would also remove the unknown, but leaves the pins dependent on the place memory.

| Run | Result | Unknown bits | Wall time |
|---|---|---|---|
| 604b451 | 242 passed, 15 failed | sdram_ba[1:0], sdram_a[12:0] from 208.230 µs | 197 s |
| 604b451, proposed sdram_ctrl.sv | 257 passed, 0 failed | none | 208 s |
| 32b6c2c, with the change | 257 passed, 0 failed | none | 204 s |
| 8439da6, bank crossing clears | 257 passed, 0 failed | none | 194 s |

The simulated rate is about 1.2 µs per second of wall time on one core. The whole target,
from an empty build directory and with the negative run, took 211 s. With the proposed
change the SDRAM unit tests (`make sim-sdram`) still pass, with 16, 26 and 15 checks and every
negative run caught.

## Negative run

`release-four-state-negative`, which `release-four-state` runs first, removes the reset of
`pin_ba` from a copy of `sdram_ctrl.sv` under `build/` and runs 12 µs. It must fail and name
both BA bits. The PIO register takes the unreset value at the first clk_sdram edge after the
controller leaves reset, for one cycle.

    FAIL sdram_ba[0] unknown at 2 samples, first at 8010.001 ns, last at 8015.001 ns
    FAIL sdram_ba[1] unknown at 2 samples, first at 8010.001 ns, last at 8015.001 ns
    254 passed, 3 failed
    PASS release-four-state negative: the unknown left by the planted register fails the run

The third failure of that run is the SDRAM initialization, which 12 µs does not reach.

## Not checked

- Traffic. No core runs, so no fill, eviction or drain reaches the SDRAM, DQ is never driven
  and DQM never leaves its idle levels after the initialization.
- The MACs and DIO are not built. Their pins are constants or DDR cells with constant data,
  so they pass by construction and say nothing about the future blocks.
- No QSPI transfer is made, and no host-requested domain reset or PLL lock loss is applied.
  The PLL model locks once and never loses lock.
- Icarus is optimistic in `if` and `case` on an unknown select, so an unknown that passes only
  through such a branch can reach a pin as a known value. Internal state is not judged.
- The PIO registers start at their set or reset value, as GSR sets them in the device. An
  unknown reaches the pin only through the register's D input.
- A glitch between two edges of a pin's own clock is not sampled.
