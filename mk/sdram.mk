SDRAM_BUILD := build/sdram

SDRAM_COMMON := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv
SDRAM_RTL := rtl/sdram/sdram_pkg.sv rtl/common/reset_link.sv rtl/sdram/slot_side.sv \
             rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_phy.sv rtl/sdram/sdram_side.sv
SDRAM_CROSSING := rtl/sdram/sdram_pkg.sv rtl/common/async_fifo.sv rtl/sdram/answer_queue.sv \
                  rtl/sdram/bank_crossing.sv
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
	printf '%s\n' 'lint_off -rule UNUSEDPARAM -file "*rtl/sdram/sdram_pkg.sv"' \
	  >> $(SDRAM_BUILD)/lint/package.vlt
	printf '%s\n' 'lint_off -file "*$(SDRAM_MODELS)"' \
	  'lint_off -rule ZERODLY -file "*$(SDRAM_MODELS)"' >> $(SDRAM_BUILD)/lint/package.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module sdram_side \
	  $(SDRAM_BUILD)/lint/package.vlt $(SDRAM_COMMON) $(SDRAM_RTL) -v $(SDRAM_MODELS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module bank_crossing \
	  $(SDRAM_BUILD)/lint/package.vlt $(SDRAM_COMMON) $(SDRAM_CROSSING)
	yosys -q -l $(SDRAM_BUILD)/lint/yosys.log -p "read_verilog $(SDRAM_LIBS); \
	  read_slang -D SYNTHESIS --top sdram_side $(SDRAM_COMMON) $(SDRAM_RTL); hierarchy -check"
	yosys -q -l $(SDRAM_BUILD)/lint/yosys_crossing.log -p "read_slang -D SYNTHESIS \
	  --top bank_crossing $(SDRAM_COMMON) $(SDRAM_CROSSING); hierarchy -check"
	iverilog -g2012 -s sdram_side -o $(SDRAM_BUILD)/lint/sdram_side.vvp -I $(SDRAM_ECP5) \
	  -l $(SDRAM_ECP5)/cells_bb.v -l $(SDRAM_ECP5)/common_sim.vh $(SDRAM_COMMON) $(SDRAM_RTL)
	iverilog -g2012 -s bank_crossing -o $(SDRAM_BUILD)/lint/bank_crossing.vvp \
	  $(SDRAM_COMMON) $(SDRAM_CROSSING)

# The sdram side testbench passes every message and answer through the
# crossings, which the file list of the test makefile does not name.
TESTS_BUILD ?= build/tests

$(TESTS_BUILD)/sdram/sdram_side_tb: rtl/common/async_fifo.sv rtl/sdram/bank_crossing.sv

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
	  test $$(grep -c "constrained to Bel" $(SDRAM_OOC)/pnr_$$grade.log) -eq $(SDRAM_PINS) \
	    || { echo "FAIL ooc-sdram: grade $$grade places other than $(SDRAM_PINS) pins from the pin file"; status=1; }; \
	  grep -Eq "IOLOGIC: +$(SDRAM_IOLOGIC)/" $(SDRAM_OOC)/pnr_$$grade.log \
	    || { echo "FAIL ooc-sdram: grade $$grade uses other than $(SDRAM_IOLOGIC) IOLOGIC"; status=1; }; \
	  grep -E "Max frequency|IOLOGIC:|TRELLIS_FF:|TRELLIS_COMB:|DP16KD:|TRELLIS_RAMW:" \
	    $(SDRAM_OOC)/pnr_$$grade.log; \
	done; \
	exit $$status

# The crossing of one bank, clk_bank at 100 MHz and clk_sdram at 133 MHz,
# one third above their own. Paths between the clocks are not timed here.
# The constraint file holds only the clocks, so every port is unconstrained.
SDRAM_CROSSING_OOC := $(SDRAM_BUILD)/ooc_crossing

.PHONY: ooc-sdram-crossing

ooc-sdram-crossing:
	mkdir -p $(SDRAM_CROSSING_OOC)
	printf '%s\n' 'FREQUENCY PORT "clk_bank" 100 MHz;' 'FREQUENCY PORT "clk_sdram" 133 MHz;' \
	  > $(SDRAM_CROSSING_OOC)/clocks.lpf
	yosys -q -l $(SDRAM_CROSSING_OOC)/synth.log -p "read_slang -D SYNTHESIS --top bank_crossing \
	  $(SDRAM_COMMON) $(SDRAM_CROSSING); \
	  synth_ecp5 -nowidelut -top bank_crossing -json $(SDRAM_CROSSING_OOC)/bank_crossing.json; \
	  tee -o $(SDRAM_CROSSING_OOC)/stat.txt stat"
	status=0; \
	for grade in 8 7; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $$grade --out-of-context --placer static \
	    --json $(SDRAM_CROSSING_OOC)/bank_crossing.json --lpf $(SDRAM_CROSSING_OOC)/clocks.lpf \
	    --lpf-allow-unconstrained \
	    --report $(SDRAM_CROSSING_OOC)/report_$$grade.json \
	    --log $(SDRAM_CROSSING_OOC)/pnr_$$grade.log || status=1; \
	  for clock in clk_bank clk_sdram; do \
	    grep -Eq "Max frequency for clock +'$$clock': .*PASS" $(SDRAM_CROSSING_OOC)/pnr_$$grade.log \
	      || { echo "FAIL ooc-sdram-crossing: no passing figure for $$clock on grade $$grade"; status=1; }; \
	  done; \
	  grep -E "Max frequency|TRELLIS_FF:|TRELLIS_COMB:|DP16KD:|TRELLIS_RAMW:" \
	    $(SDRAM_CROSSING_OOC)/pnr_$$grade.log | tail -6; \
	done; \
	exit $$status

# Planted faults that the crossing's assertions must catch. In held the
# bank side's ready is tied high, so the held message is written before the
# slot side has taken the one before. In row FILL_LINE is queued a beat
# early and the capture stays valid, so the last column is written under it.
# Each build takes about two minutes, so CI does not run them.
SDRAM_NEGATIVE := $(SDRAM_BUILD)/negative

# $(1) fault, $(2) file, $(3) sed expression, $(4) message the run must stop on
define sdram_negative
	mkdir -p $(SDRAM_NEGATIVE)/$(1)
	cp rtl/sdram/bank_crossing.sv rtl/sdram/slot_side.sv $(SDRAM_NEGATIVE)/$(1)/
	sed -i '$(3)' $(SDRAM_NEGATIVE)/$(1)/$(2)
	! cmp -s rtl/sdram/$(2) $(SDRAM_NEGATIVE)/$(1)/$(2)
	$(TESTS_VERILATOR) --top-module sdram_side_tb --Mdir $(SDRAM_NEGATIVE)/$(1)/obj \
	  -o ../sdram_side_tb $(filter-out rtl/sdram/slot_side.sv,$(SDRAM_TB_RTL)) \
	  tests/models/sdram_model.sv tests/tb/sdram/sdram_side_tb.sv rtl/common/async_fifo.sv \
	  $(SDRAM_NEGATIVE)/$(1)/slot_side.sv $(SDRAM_NEGATIVE)/$(1)/bank_crossing.sv \
	  > $(SDRAM_NEGATIVE)/$(1)/verilate.log 2>&1
	if $(SDRAM_NEGATIVE)/$(1)/sdram_side_tb > $(SDRAM_NEGATIVE)/$(1)/run.log 2>&1; then \
	  echo "FAIL negative-sdram-crossing: fault $(1) passed"; exit 1; fi
	grep -q "$(4)" $(SDRAM_NEGATIVE)/$(1)/run.log \
	  || { echo "FAIL negative-sdram-crossing: fault $(1) failed the run, but not on its assertion"; \
	       exit 1; }
	@echo "negative-sdram-crossing: fault $(1) stopped the run on its assertion"
endef

.PHONY: negative-sdram-crossing

negative-sdram-crossing:
	$(call sdram_negative,held,bank_crossing.sv,s/assign b2s_ready = sent == taken_at_bank;/assign b2s_ready = 1;/,bank crossing: held message)
	$(call sdram_negative,row,slot_side.sv,s/beat == 3.d6 && capture.valid/beat == 5 \&\& capture.valid/; s/else if (bank_clear || push_line)/else if (bank_clear)/; s/if (bank_clear || push_line) context_next.valid/if (bank_clear) context_next.valid/,bank crossing: line store row)
