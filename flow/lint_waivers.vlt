`verilator_config

// blackbox port lists of the ecp5 cells
lint_off -file "*/lattice/cells_bb_ecp5.v"
lint_off -file "*flow/ecp5_io_cells.v"

// unused pll and ddr outputs are left open on purpose
lint_off -rule PINMISSING -file "*rtl/top/*.sv"

// shared sizes used by units that are not yet in the top
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv" -match "*addr*"

// rst_core is also sampled as data by the qspi target, to report a core in reset
lint_off -rule SYNCASYNCNET -file "*rtl/top/ctrl_top.sv" -match "*rst_core*"
