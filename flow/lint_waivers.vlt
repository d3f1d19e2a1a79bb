`verilator_config

// simulation models of the ecp5 cells, which give the lint their port lists
lint_off -file "*tests/models/ecp5_prims.sv"
lint_off -rule ZERODLY -file "*tests/models/ecp5_prims.sv"

// unused pll outputs are left open on purpose
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.sv" -match "*'INTLOCK'*"
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.sv" -match "*'REFCLK'*"
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.sv" -match "*'CLKINTFB'*"
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.sv" -match "*'CLKOS2'*"
lint_off -rule PINMISSING -file "*rtl/top/clock_reset.sv" -match "*'CLKOS3'*"

// shared sizes used by units that are not yet in the top
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv" -match "*addr*"

// rst_core is also sampled as data by the qspi target, to report a core in reset
lint_off -rule SYNCASYNCNET -file "*rtl/top/ctrl_top.sv" -match "*rst_core*"

// a fifo clear of the reset link resets its fifo ends asynchronously and tells
// the bank or the slot side synchronously to drop what it has issued
lint_off -rule SYNCASYNCNET -file "*rtl/top/ctrl_top.sv" -match "*fifo_clear*"

// the port's bank side fifo reset also passes a synchronizer, so the load slot
// can tell that a port reset happened
lint_off -rule SYNCASYNCNET -file "*rtl/port/core_port.sv" -match "*fifo_clear_bank*"
