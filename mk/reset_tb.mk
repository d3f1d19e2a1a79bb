BUILD ?= build

RESET_TB_BUILD := $(BUILD)/tests/reset

RESET_TB_RTL := rtl/common/sync_bits.sv rtl/common/reset_sync.sv
RESET_TB_DUT := rtl/top/clock_reset.sv
RESET_TB_LINK := rtl/common/reset_link.sv
RESET_TB_SOURCES := tests/models/ecp5_prims.sv tests/tb/reset/sdram_slot_model.sv \
                    tests/tb/reset/tb_reset_sequencer.sv

# $(1) build name, $(2) clock_reset source, $(3) reset_link source
define reset_tb_build
$(RESET_TB_BUILD)/$(1)/obj/tb_reset_sequencer: $(2) $(3) $(RESET_TB_RTL) $(RESET_TB_SOURCES) mk/reset_tb.mk
	@mkdir -p $(RESET_TB_BUILD)/$(1)
	@verilator --binary --timing -j 2 --unroll-count 1 --top-module tb_reset_sequencer --timescale 1ns/1ps \
	  -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --Mdir $(RESET_TB_BUILD)/$(1)/obj -o tb_reset_sequencer \
	  $(RESET_TB_RTL) $(2) $(3) $(RESET_TB_SOURCES) > $(RESET_TB_BUILD)/$(1)/verilate.log 2>&1 \
	  || { grep -E "%Error" $(RESET_TB_BUILD)/$(1)/verilate.log | head -20; \
	       echo "FAIL sim-reset: the $(1) testbench does not build" \
	            "(log in $(RESET_TB_BUILD)/$(1)/verilate.log)"; echo "0 passed, 1 failed"; exit 1; }
endef

$(eval $(call reset_tb_build,dut,$(RESET_TB_DUT),$(RESET_TB_LINK)))

# Planted faults, each of which the testbench must catch. In toggle the request crosses as
# a toggle per clk_core cycle, which clk_ref at half that rate can see as constant. In pulse
# the counter runs 40 clk_ref cycles, not 64. In eager a host-requested sdram reset is taken
# at once, not at a slot end. In link each end of the bank and sdram fifos is cleared only
# by its own side's reset.
RESET_TB_MUTANTS := toggle pulse eager

RESET_TB_SED_toggle := \
  -e '/^  sync_bits \#(.WIDTH(NDOMAIN)) sync_request (/i\  logic [NDOMAIN-1:0] request_toggle = '"'"'0;\n  always_ff @(posedge clk_core) request_toggle <= request_toggle ^ domain_reset_request;\n' \
  -e 's/\.d(domain_reset_request), \.q(request_level)/.d(request_toggle), .q(request_level)/' \
  -e 's/assign request_at_ref = request_level & ~request_level_q;/assign request_at_ref = request_level ^ request_level_q;/'
RESET_TB_CHANGES_toggle := 5
RESET_TB_SED_pulse := -e 's/parameter int PULSE_CYCLES = 64,/parameter int PULSE_CYCLES = 40,/'
RESET_TB_CHANGES_pulse := 1
RESET_TB_SED_eager := -e 's/localparam bit GRACEFUL = (d == SDRAM);/localparam bit GRACEFUL = 1'"'"'b0;/'
RESET_TB_CHANGES_eager := 1

# the sed must change the expected number of lines, or the fault was not planted
$(RESET_TB_BUILD)/%/clock_reset.sv: $(RESET_TB_DUT) mk/reset_tb.mk
	@mkdir -p $(dir $@)
	@sed $(RESET_TB_SED_$*) $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	if [ "$$changed" -ne $(RESET_TB_CHANGES_$*) ]; then \
	  echo "FAIL sim-reset: planting the $* fault changed $$changed lines, expected" \
	       "$(RESET_TB_CHANGES_$*); the source no longer matches the fault"; \
	  rm -f $@; exit 1; fi

$(foreach m,$(RESET_TB_MUTANTS),$(eval $(call reset_tb_build,$(m),$(RESET_TB_BUILD)/$(m)/clock_reset.sv,$(RESET_TB_LINK))))

RESET_TB_SED_link := -e 's/assign clear_next = in_reset || far_in_reset_s;/assign clear_next = in_reset;/'

$(RESET_TB_BUILD)/link/reset_link.sv: $(RESET_TB_LINK) mk/reset_tb.mk
	@mkdir -p $(dir $@)
	@sed $(RESET_TB_SED_link) $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	  echo "FAIL sim-reset: planting the link fault changed $$changed lines, expected 1;" \
	       "the source no longer matches the fault"; rm -f $@; exit 1; fi

$(eval $(call reset_tb_build,link,$(RESET_TB_DUT),$(RESET_TB_BUILD)/link/reset_link.sv))

# $(1) build name, $(2) plusargs
reset_tb_run = \
  $(RESET_TB_BUILD)/$(1)/obj/tb_reset_sequencer $(2) > $(RESET_TB_BUILD)/$(1)/sim.log 2>&1

# the fault must fail the run with the named checks
# $(1) fault, $(2) plusargs, $(3) pattern of an expected failing line
reset_tb_negative = \
  if $(call reset_tb_run,$(1),$(2)); then \
    echo "FAIL sim-reset negative $(1): the planted fault passed"; missed=1; \
  elif ! grep -q -E '$(3)' $(RESET_TB_BUILD)/$(1)/sim.log; then \
    echo "FAIL sim-reset negative $(1): no failing check matched '$(3)'" \
         "(log in $(RESET_TB_BUILD)/$(1)/sim.log)"; missed=1; \
  else \
    echo "PASS sim-reset negative $(1): caught, $$(grep -c '^FAIL' $(RESET_TB_BUILD)/$(1)/sim.log) failing checks"; \
  fi

.PHONY: sim-reset

sim-reset: $(RESET_TB_BUILD)/dut/obj/tb_reset_sequencer \
           $(foreach m,$(RESET_TB_MUTANTS) link,$(RESET_TB_BUILD)/$(m)/obj/tb_reset_sequencer)
	@missed=0; \
	$(call reset_tb_run,dut,); status=$$?; \
	grep -E "^(PASS|FAIL)|passed, .* failed|Error|Assertion" $(RESET_TB_BUILD)/dut/sim.log | head -200; \
	if ! grep -q "^[0-9]* passed, 0 failed" $(RESET_TB_BUILD)/dut/sim.log || [ $$status -ne 0 ]; then \
	  echo "FAIL sim-reset (exit status $$status, log in $(RESET_TB_BUILD)/dut/sim.log)"; missed=1; fi; \
	$(call reset_tb_negative,toggle,+only=1,^FAIL tb_reset_host_[a-z0-9]+_held.*asserted [02] times); \
	$(call reset_tb_negative,pulse,+only=1,^FAIL tb_reset_host_[a-z0-9_]+: .*shorter than 64); \
	$(call reset_tb_negative,eager,+only=2,^FAIL tb_reset_sdram_slot_end.*rst_sdram_domain asserted on a host request); \
	$(call reset_tb_negative,link,+only=1,^FAIL tb_reset_host_bank: sdram_fifo_clear is low while rst_bank is asserted); \
	[ $$missed -eq 0 ]
