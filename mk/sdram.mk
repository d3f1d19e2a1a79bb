SDRAM_BUILD := build/sdram

SDRAM_COMMON := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv
SDRAM_RTL := rtl/sdram/sdram_pkg.sv rtl/common/reset_link.sv rtl/sdram/answer_queue.sv \
             rtl/sdram/slot_side.sv rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_phy.sv \
             rtl/sdram/sdram_side.sv
# cell port lists: the testbench models for verilator, yosys's library for iverilog
SDRAM_MODELS := tests/models/ecp5_prims.sv
SDRAM_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5
SDRAM_LIBS := -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v

.PHONY: lint-sdram ooc-sdram

lint-sdram:
	mkdir -p $(SDRAM_BUILD)/lint
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv"' > $(SDRAM_BUILD)/lint/package.vlt
	printf '%s\n' 'lint_off -file "*$(SDRAM_MODELS)"' \
	  'lint_off -rule ZERODLY -file "*$(SDRAM_MODELS)"' >> $(SDRAM_BUILD)/lint/package.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module sdram_side \
	  $(SDRAM_BUILD)/lint/package.vlt $(SDRAM_COMMON) $(SDRAM_RTL) -v $(SDRAM_MODELS)
	yosys -q -l $(SDRAM_BUILD)/lint/yosys.log -p "read_verilog $(SDRAM_LIBS); \
	  read_slang -D SYNTHESIS --top sdram_side $(SDRAM_COMMON) $(SDRAM_RTL); hierarchy -check"
	iverilog -g2012 -s sdram_side -o $(SDRAM_BUILD)/lint/sdram_side.vvp -I $(SDRAM_ECP5) \
	  -l $(SDRAM_ECP5)/cells_bb.v -l $(SDRAM_ECP5)/common_sim.vh $(SDRAM_COMMON) $(SDRAM_RTL)

# Out of context the fabric ports are not pins, yet nextpnr checks them
# against the pin file, hence --lpf-allow-unconstrained. Every SDRAM pin is
# placed from the pin file, and the counts below must match.
SDRAM_OOC := $(SDRAM_BUILD)/ooc
SDRAM_PINS := 57
SDRAM_IOLOGIC := 57

ooc-sdram:
	mkdir -p $(SDRAM_OOC)
	grep -E '^(LOCATE COMP|IOBUF PORT) "sdram_' constraints/ctrl_top.lpf > $(SDRAM_OOC)/pins.lpf
	test $$(grep -c '^LOCATE COMP' $(SDRAM_OOC)/pins.lpf) -eq $(SDRAM_PINS)
	yosys -q -l $(SDRAM_OOC)/synth.log -p "read_verilog $(SDRAM_LIBS); \
	  read_slang -D SYNTHESIS --top sdram_side $(SDRAM_COMMON) $(SDRAM_RTL); \
	  synth_ecp5 -noiopad -nowidelut -top sdram_side -json $(SDRAM_OOC)/sdram_side.json; \
	  tee -o $(SDRAM_OOC)/stat.txt stat"
	status=0; \
	for grade in 8 7; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $$grade --out-of-context --placer static \
	    --json $(SDRAM_OOC)/sdram_side.json --lpf $(SDRAM_OOC)/pins.lpf --lpf-allow-unconstrained \
	    --freq 133 --report $(SDRAM_OOC)/report_$$grade.json --log $(SDRAM_OOC)/pnr_$$grade.log || status=1; \
	  test $$(grep -c "constrained to Bel" $(SDRAM_OOC)/pnr_$$grade.log) -eq $(SDRAM_PINS) || status=1; \
	  grep -Eq "IOLOGIC: +$(SDRAM_IOLOGIC)/" $(SDRAM_OOC)/pnr_$$grade.log || status=1; \
	  grep -E "Max frequency|IOLOGIC:|TRELLIS_FF:|TRELLIS_COMB:|DP16KD:|TRELLIS_RAMW:" \
	    $(SDRAM_OOC)/pnr_$$grade.log; \
	done; \
	exit $$status
