FOURSTATE_BUILD := build/fourstate
FOURSTATE_RUN_US ?= 240
FOURSTATE_NEGATIVE_US ?= 12

# every rtl file, packages first, as the lint of ctrl_top reads them
FOURSTATE_RTL := rtl/pkg/ctrl_pkg.sv $(filter-out rtl/pkg/ctrl_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
FOURSTATE_RTL += $(filter-out $(FOURSTATE_RTL),$(sort $(wildcard rtl/*/*.sv)))

# ecp5 cells from yosys's library. Its TRELLIS_IO works out the pad enable in an
# always @(*), which icarus never runs for the open enable of an OB, so every OB would
# drive X. The copy evaluates it as always_comb, once at time 0 and on every change.
FOURSTATE_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5

$(FOURSTATE_BUILD)/common_sim.vh: $(FOURSTATE_CELLS)/common_sim.vh mk/fourstate.mk
	@mkdir -p $(dir $@)
	sed 's/^\(\s*\)always @(\*) if (T === 1'"'"'bz) T_pd/\1always_comb if (T === 1'"'"'bz) T_pd/' \
	  $(FOURSTATE_CELLS)/common_sim.vh > $@.tmp
	@test "$$(diff $(FOURSTATE_CELLS)/common_sim.vh $@.tmp | grep -c '^>')" = 1 \
	  || { echo "FAIL release-four-state: the pad enable line of TRELLIS_IO was not found" \
	            "in $(FOURSTATE_CELLS)/common_sim.vh"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# the ddr and input delay cells are taken from the verilator models, which icarus reads;
# their pll it cannot read, so the testbench has its own
$(FOURSTATE_BUILD)/ecp5_ddr.sv: tests/models/ecp5_prims.sv mk/fourstate.mk
	@mkdir -p $(dir $@)
	awk '/^`timescale/ { print } /^module (ODDRX1F|IDDRX1F|DELAYG)[ (#]/ { keep = 1 } keep { print } \
	  /^endmodule/ { keep = 0 }' $< > $@.tmp
	@test "$$(grep -c '^module' $@.tmp)" = 3 \
	  || { echo "FAIL release-four-state: ODDRX1F, IDDRX1F and DELAYG not all found in $<"; \
	       rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

FOURSTATE_SOURCES := tests/tb/fourstate/fourstate_tb.sv tests/tb/fourstate/pll_model.sv \
                     $(FOURSTATE_BUILD)/ecp5_ddr.sv

# planted unknown: the address bank register of the sdram controller loses its reset
FOURSTATE_PLANTED := $(FOURSTATE_BUILD)/negative/sdram_ctrl.sv
FOURSTATE_NEGATIVE_RTL := $(patsubst rtl/sdram/sdram_ctrl.sv,$(FOURSTATE_PLANTED),$(FOURSTATE_RTL))

$(FOURSTATE_PLANTED): rtl/sdram/sdram_ctrl.sv mk/fourstate.mk
	@mkdir -p $(dir $@)
	sed '/^      pin_ba     <= '"'"'0;$$/d' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^<')" = 1 \
	  || { echo "FAIL release-four-state: the reset of pin_ba was not found in $<"; \
	       rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# $(1) run name, $(2) rtl files
define fourstate_build
$(FOURSTATE_BUILD)/$(1)/fourstate.vvp: $(2) $(FOURSTATE_SOURCES) $(FOURSTATE_BUILD)/common_sim.vh \
                                       mk/fourstate.mk
	@mkdir -p $$(dir $$@)
	iverilog -g2012 -o $$@ -s fourstate_tb -I $(FOURSTATE_CELLS) \
	  -l $(FOURSTATE_BUILD)/common_sim.vh $(FOURSTATE_SOURCES) $(2) \
	  > $(FOURSTATE_BUILD)/$(1)/iverilog.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(FOURSTATE_BUILD)/$(1)/iverilog.log | head -20; \
	       echo "FAIL release-four-state: the $(1) testbench does not build"; \
	       echo "0 passed, 1 failed"; exit 1; }
endef

$(eval $(call fourstate_build,real,$(FOURSTATE_RTL)))
$(eval $(call fourstate_build,negative,$(FOURSTATE_NEGATIVE_RTL)))

.PHONY: release-four-state release-four-state-negative

# the planted register must be named by the check, or the check proves nothing
release-four-state-negative: $(FOURSTATE_BUILD)/negative/fourstate.vvp
	@if vvp -n $< +run_us=$(FOURSTATE_NEGATIVE_US) > $(FOURSTATE_BUILD)/negative/sim.log 2>&1; then \
	  echo "FAIL release-four-state negative: the run passed with the reset of pin_ba removed"; \
	  exit 1; fi
	@grep -E "^FAIL sdram_ba\[[01]\] unknown|passed, .* failed" $(FOURSTATE_BUILD)/negative/sim.log
	@grep -q "^FAIL sdram_ba\[0\] unknown" $(FOURSTATE_BUILD)/negative/sim.log \
	  && grep -q "^FAIL sdram_ba\[1\] unknown" $(FOURSTATE_BUILD)/negative/sim.log \
	  || { echo "FAIL release-four-state negative: the run failed without naming sdram_ba"; exit 1; }
	@echo "PASS release-four-state negative: the unknown left by the planted register fails the run"

release-four-state: release-four-state-negative $(FOURSTATE_BUILD)/real/fourstate.vvp
	@iverilog -V 2>&1 | head -1 | tee $(FOURSTATE_BUILD)/real/summary.txt
	@start=$$(date +%s); \
	vvp -n $(FOURSTATE_BUILD)/real/fourstate.vvp +run_us=$(FOURSTATE_RUN_US) \
	  > $(FOURSTATE_BUILD)/real/sim.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL|NOTE)|passed, .* failed" $(FOURSTATE_BUILD)/real/sim.log \
	  | tee -a $(FOURSTATE_BUILD)/real/summary.txt; \
	echo "wall time $$(( $$(date +%s) - start )) s" | tee -a $(FOURSTATE_BUILD)/real/summary.txt; \
	grep -q "^[0-9]* passed, 0 failed" $(FOURSTATE_BUILD)/real/sim.log && [ $$status -eq 0 ] \
	|| { echo "FAIL release-four-state (exit status $$status, log in $(FOURSTATE_BUILD)/real/sim.log)"; \
	     exit 1; }
