include tests/fw/fw.mk

TESTS_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

# a unit that has not landed fails its target
define tests_require
	@for file in $(1); do \
	  if [ ! -f $$file ]; then \
	    echo "FAIL $@: $$file does not exist, the unit under test is missing"; \
	    echo "0 passed, 1 failed"; exit 1; fi; done
endef

# $(1) target, $(2) log; the closing count must say 0 failed and the run must exit 0
define tests_expect_pass
	status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "^(FAIL|signature|protocol error|error|sdram_model: error)|passed, .* failed|drain slot|sdram reset|cycles$$" $(2) | head -40; \
	grep -q "^[0-9]* passed, 0 failed" $(2) && [ $$status -eq 0 ]
endef

define tests_expect_fail
	status=0; $(1) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL $@: negative run passed (log $(2))"; exit 1; fi; \
	echo "negative run failed as it must: $$(grep -m1 -E '^FAIL' $(2))"
endef

.PHONY: sim-core sim-sdram sim-qspi sim-sdram-model

# core tile against the instruction-set model
CORE_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/core/rv_core.sv rtl/core/muldiv.sv rtl/core/scratchpad.sv \
  rtl/core/core_tile.sv
CORE_TB := $(TESTS_BUILD)/core/core_tile_tb

$(CORE_TB): $(CORE_TB_RTL) tests/tb/core/core_tile_tb.sv
	$(call tests_require,$(CORE_TB_RTL))
	@mkdir -p $(TESTS_BUILD)/core
	$(TESTS_VERILATOR) --top-module core_tile_tb --Mdir $(TESTS_BUILD)/core/obj -o ../core_tile_tb \
	  $(CORE_TB_RTL) tests/tb/core/core_tile_tb.sv > $(TESTS_BUILD)/core/verilate.log 2>&1 \
	  || { grep -E "%Error" $(TESTS_BUILD)/core/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

# copies of the tile with a planted fault: completion registered one cycle after the answer,
# and the error answer ignored
CORE_FAULTS := registered noerror
CORE_FAULT_TBS := $(foreach fault,$(CORE_FAULTS),$(TESTS_BUILD)/core/fault-$(fault)/core_tile_tb)

# The old testbench is removed first, so a fault that no longer applies leaves no binary and
# its run fails in sim-core after the ordinary runs.
$(TESTS_BUILD)/core/fault-%/core_tile.sv: rtl/core/core_tile.sv tests/tb/core/plant_fault.py
	@mkdir -p $(dir $@)
	@rm -f $(dir $@)core_tile_tb
	python3 tests/tb/core/plant_fault.py $* $< $@

.PRECIOUS: $(TESTS_BUILD)/core/fault-%/core_tile.sv

$(TESTS_BUILD)/core/fault-%/core_tile_tb: $(TESTS_BUILD)/core/fault-%/core_tile.sv $(CORE_TB_RTL) \
  tests/tb/core/core_tile_tb.sv
	@rm -f $@
	$(TESTS_VERILATOR) --top-module core_tile_tb --Mdir $(dir $@)obj -o ../core_tile_tb \
	  $(filter-out rtl/core/core_tile.sv,$(CORE_TB_RTL)) $< tests/tb/core/core_tile_tb.sv \
	  > $(dir $@)verilate.log 2>&1 \
	  || { grep -E "%Error" $(dir $@)verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

# name:seed:register bus delay, every case at 8 and 16 cycles and the timer program on a slow bus
CORE_RUNS := $(foreach name,$(CORE_CASES),$(name):1:8 $(name):2:16) irq:3:64 irq:4:128

# name:seed:register bus delay:plusargs, fixed port timing and error answers
CORE_ERROR_ADDR := 40003008
CORE_TILE_RUNS := tile_timing:1:8:answer_delay=1,check_timing \
  tile_timing:2:16:answer_delay=5,take_delay=2,check_timing tile_timing:3:8 \
  tile_error:1:8:error_addr=$(CORE_ERROR_ADDR) \
  tile_error:2:16:answer_delay=1,error_addr=$(CORE_ERROR_ADDR) tile_error:3:8

# fault:name:seed:register bus delay:plusargs:check that must report the fault
CORE_FAULT_RUNS := registered:tile_timing:1:8:answer_delay=1,check_timing:timing \
  noerror:tile_error:1:8:error_addr=$(CORE_ERROR_ADDR):error

CORE_TILE_SIG := $(FW_BUILD)/tile_timing.sig $(FW_BUILD)/tile_error.sig

sim-core: $(FW_SIG) $(CORE_TILE_SIG) $(FW_BUILD)/negative.hex
	$(call tests_require,$(CORE_TB_RTL))
	@$(MAKE) --no-print-directory $(CORE_TB)
	@$(MAKE) --no-print-directory -k $(CORE_FAULT_TBS) || true
	@passed=0; failed=0; \
	for run in $(CORE_RUNS) $(CORE_TILE_RUNS); do \
	  IFS=: read -r name seed delay options <<< "$$run"; \
	  plusargs=$${options:++$${options//,/ +}}; \
	  log=$(TESTS_BUILD)/core/$$name-$$seed.log; \
	  if $(CORE_TB) +hex=$(FW_BUILD)/$$name.hex +sig=$(FW_BUILD)/$$name.sig +hart=$(FW_HART) \
	       +seed=$$seed +max_delay=$$delay $$plusargs > $$log 2>&1 \
	     && grep -q "^[0-9]* passed, 0 failed" $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL sim-core $$name seed $$seed delay $$delay $$plusargs (log $$log)"; \
	    grep -E "^(FAIL|signature|protocol error)" $$log | head -20; \
	  fi; \
	done; \
	for run in $(CORE_FAULT_RUNS); do \
	  IFS=: read -r fault name seed delay options kind <<< "$$run"; \
	  log=$(TESTS_BUILD)/core/fault-$$fault/$$name-$$seed.log; \
	  if [ ! -x $(TESTS_BUILD)/core/fault-$$fault/core_tile_tb ]; then \
	    failed=$$((failed + 1)); echo "FAIL sim-core: the tile with fault $$fault was not built"; \
	  elif $(TESTS_BUILD)/core/fault-$$fault/core_tile_tb +hex=$(FW_BUILD)/$$name.hex \
	       +sig=$(FW_BUILD)/$$name.sig +hart=$(FW_HART) +seed=$$seed +max_delay=$$delay \
	       +$${options//,/ +} > $$log 2>&1 \
	     || ! grep -q "^FAIL: $$kind" $$log; then \
	    failed=$$((failed + 1)); \
	    echo "FAIL sim-core: the $$kind check passed the tile with fault $$fault (log $$log)"; \
	  else \
	    passed=$$((passed + 1)); \
	    echo "fault $$fault caught as it must: $$(grep -m1 "^FAIL: $$kind" $$log)"; \
	  fi; \
	done; \
	sed '5s/.*/deadbeef/' $(FW_BUILD)/alu.sig > $(TESTS_BUILD)/core/negative.sig; \
	if $(CORE_TB) +hex=$(FW_BUILD)/alu.hex +sig=$(TESTS_BUILD)/core/negative.sig +hart=$(FW_HART) \
	     > $(TESTS_BUILD)/core/negative.log 2>&1; then \
	  failed=$$((failed + 1)); echo "FAIL sim-core: a corrupted signature passed"; \
	else passed=$$((passed + 1)); echo "negative run failed as it must"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sdram model alone, with its timing violations
SDRAM_MODEL_TB := $(TESTS_BUILD)/sdram/sdram_model_tb

$(SDRAM_MODEL_TB): tests/models/sdram_model.sv tests/tb/sdram/sdram_model_tb.sv
	@mkdir -p $(TESTS_BUILD)/sdram
	$(TESTS_VERILATOR) --top-module sdram_model_tb --Mdir $(TESTS_BUILD)/sdram/model_obj \
	  -o ../sdram_model_tb $^ > $(TESTS_BUILD)/sdram/verilate_model.log 2>&1 \
	  || { grep -E "%Error" $(TESTS_BUILD)/sdram/verilate_model.log | head; exit 1; }

sim-sdram-model: $(SDRAM_MODEL_TB)
	@$(call tests_expect_pass,$(SDRAM_MODEL_TB),$(TESTS_BUILD)/sdram/model.log)

# slot side, controller and pins against the sdram model
SDRAM_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv rtl/sdram/sdram_pkg.sv \
  rtl/sdram/answer_queue.sv tests/models/ecp5_prims.sv rtl/common/reset_link.sv \
  rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_phy.sv rtl/sdram/slot_side.sv rtl/sdram/sdram_side.sv
SDRAM_TB_CROSSING := rtl/common/async_fifo.sv rtl/sdram/bank_crossing.sv
SDRAM_TB := $(TESTS_BUILD)/sdram/sdram_side_tb

$(SDRAM_TB): $(SDRAM_TB_RTL) $(SDRAM_TB_CROSSING) tests/models/sdram_model.sv tests/tb/sdram/sdram_side_tb.sv
	$(call tests_require,$(SDRAM_TB_RTL))
	@mkdir -p $(TESTS_BUILD)/sdram
	$(TESTS_VERILATOR) --top-module sdram_side_tb --Mdir $(TESTS_BUILD)/sdram/obj -o ../sdram_side_tb \
	  $^ > $(TESTS_BUILD)/sdram/verilate.log 2>&1 \
	  || { grep -E "%Error" $(TESTS_BUILD)/sdram/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

# flush write-backs against the same core work without and with the flush places full; the
# testbench checks the protocol error flag itself, so the slot side's own stop is left out
SDRAM_FLUSH_TB := $(TESTS_BUILD)/sdram/sdram_flush_tb

$(SDRAM_FLUSH_TB): $(SDRAM_TB_RTL) $(SDRAM_TB_CROSSING) tests/models/sdram_model.sv \
  tests/tb/sdram/sdram_flush_tb.sv
	$(call tests_require,$(SDRAM_TB_RTL) $(SDRAM_TB_CROSSING))
	@mkdir -p $(TESTS_BUILD)/sdram
	$(TESTS_VERILATOR) +define+SDRAM_NO_PROTOCOL_ASSERT --top-module sdram_flush_tb \
	  --Mdir $(TESTS_BUILD)/sdram/flush_obj \
	  -o ../sdram_flush_tb $^ > $(TESTS_BUILD)/sdram/verilate_flush.log 2>&1 \
	  || { grep -E "%Error" $(TESTS_BUILD)/sdram/verilate_flush.log | head; echo "0 passed, 1 failed"; exit 1; }

# the crossing alone on its two clocks with both reset links, each domain reset alone and
# together, idle and in mid-traffic, with the synchronizers on time, one of them a cycle late,
# and every changing bit late at random
CROSSING_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv rtl/sdram/sdram_pkg.sv \
  rtl/common/reset_link.sv rtl/common/async_fifo.sv rtl/sdram/answer_queue.sv
CROSSING_TB := $(TESTS_BUILD)/sdram/bank_crossing_tb
CROSSING_RUNS := on_time: bank_late:+sync_late=bank_link.sync_far_reset \
  slot_late:+sync_late=sdram_link.sync_far_reset random:+sync_skew=3

$(CROSSING_TB): $(CROSSING_TB_RTL) rtl/sdram/bank_crossing.sv tests/tb/sdram/bank_crossing_tb.sv
	$(call tests_require,$(CROSSING_TB_RTL) rtl/sdram/bank_crossing.sv)
	@mkdir -p $(TESTS_BUILD)/sdram
	$(TESTS_VERILATOR) --top-module bank_crossing_tb --Mdir $(TESTS_BUILD)/sdram/crossing_obj \
	  -o ../bank_crossing_tb $^ > $(TESTS_BUILD)/sdram/verilate_crossing.log 2>&1 \
	  || { grep -E "%Error" $(TESTS_BUILD)/sdram/verilate_crossing.log | head; echo "0 passed, 1 failed"; exit 1; }

CROSSING_ICARUS := $(TESTS_BUILD)/sdram/bank_crossing_tb.vvp

$(CROSSING_ICARUS): $(CROSSING_TB_RTL) rtl/sdram/bank_crossing.sv tests/tb/sdram/bank_crossing_tb.sv
	@mkdir -p $(TESTS_BUILD)/sdram
	iverilog -g2012 -s bank_crossing_tb -o $@ $^

# A copy in which each side clears its own ends as soon as its clear rises, without waiting
# for the far side's, must hand over stale messages.
CROSSING_UNDONE := $(TESTS_BUILD)/sdram/crossing_undone

$(CROSSING_UNDONE)/bank_crossing_tb: $(CROSSING_TB_RTL) rtl/sdram/bank_crossing.sv \
  tests/tb/sdram/bank_crossing_tb.sv
	@mkdir -p $(CROSSING_UNDONE)
	sed 's/<= bank_clear \&\& sdram_clear_at_bank;/<= bank_clear;/; s/<= sdram_clear \&\& bank_clear_at_sdram;/<= sdram_clear;/' \
	  rtl/sdram/bank_crossing.sv > $(CROSSING_UNDONE)/bank_crossing.sv
	test $$(diff rtl/sdram/bank_crossing.sv $(CROSSING_UNDONE)/bank_crossing.sv | grep -c '^>') -eq 2
	$(TESTS_VERILATOR) --top-module bank_crossing_tb --Mdir $(CROSSING_UNDONE)/obj \
	  -o ../bank_crossing_tb $(CROSSING_TB_RTL) $(CROSSING_UNDONE)/bank_crossing.sv \
	  tests/tb/sdram/bank_crossing_tb.sv > $(CROSSING_UNDONE)/verilate.log 2>&1 \
	  || { grep -E "%Error" $(CROSSING_UNDONE)/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

# A copy whose answer register is cleared asynchronously again must cut a register loaded at
# the edge at which the SDRAM domain's reset raises the bank side's clear.
CROSSING_CUT := $(TESTS_BUILD)/sdram/crossing_cut

$(CROSSING_CUT)/bank_crossing_tb.vvp: $(CROSSING_TB_RTL) rtl/sdram/bank_crossing.sv \
  tests/tb/sdram/bank_crossing_tb.sv
	@mkdir -p $(CROSSING_CUT)
	perl -0pe 's/always_ff \@\(posedge clk_bank\) begin\n(    if \(bank_clear\)     s2b_valid)/always_ff \@(posedge clk_bank or posedge bank_clear) begin\n$$1/' \
	  rtl/sdram/bank_crossing.sv > $(CROSSING_CUT)/bank_crossing.sv
	test $$(diff rtl/sdram/bank_crossing.sv $(CROSSING_CUT)/bank_crossing.sv | grep -c '^>') -eq 1
	iverilog -g2012 -s bank_crossing_tb -o $@ $(CROSSING_TB_RTL) $(CROSSING_CUT)/bank_crossing.sv \
	  tests/tb/sdram/bank_crossing_tb.sv

sim-sdram: sim-sdram-model
	$(call tests_require,$(SDRAM_TB_RTL) $(SDRAM_TB_CROSSING) $(CROSSING_TB_RTL))
	@$(MAKE) --no-print-directory $(SDRAM_TB) $(SDRAM_FLUSH_TB) $(CROSSING_TB) $(CROSSING_ICARUS) \
	  $(CROSSING_UNDONE)/bank_crossing_tb $(CROSSING_CUT)/bank_crossing_tb.vvp
	@for run in $(CROSSING_RUNS); do \
	  name=$${run%%:*}; log=$(TESTS_BUILD)/sdram/crossing_$$name.log; \
	  echo "bank crossing, synchronizers $$name:"; \
	  $(call tests_expect_pass,$(CROSSING_TB) $${run#*:},$$log) || exit 1; \
	done
	@echo "bank crossing, four-state, synchronizers at random:"
	@$(call tests_expect_pass,vvp -n $(CROSSING_ICARUS) +episodes=30 +sync_skew=3,$(TESTS_BUILD)/sdram/crossing_icarus.log)
	@log=$(TESTS_BUILD)/sdram/crossing_undone.log; status=0; \
	$(CROSSING_UNDONE)/bank_crossing_tb +sync_skew=3 > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^stale at" $$log; then \
	  echo "FAIL sim-sdram: ends cleared without the far side's clear handed over no stale message (log $$log)"; \
	  exit 1; fi; \
	echo "negative run failed as it must: $$(grep -m1 '^stale at' $$log)"
	@log=$(TESTS_BUILD)/sdram/crossing_cut.log; status=0; \
	vvp -n $(CROSSING_CUT)/bank_crossing_tb.vvp +episodes=60 +sync_skew=3 > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^cut at .* at the same edge" $$log; then \
	  echo "FAIL sim-sdram: an answer register cleared asynchronously was not cut at its load edge (log $$log)"; \
	  exit 1; fi; \
	echo "negative run failed as it must: $$(grep -m1 '^cut at .* at the same edge' $$log)"
	@$(call tests_expect_pass,$(SDRAM_TB),$(TESTS_BUILD)/sdram/side.log)
	@$(call tests_expect_fail,$(SDRAM_TB) +negative,$(TESTS_BUILD)/sdram/side_negative.log)
	@for tb in $(SDRAM_TB) $(SDRAM_FLUSH_TB); do \
	  log=$$tb.phantom.log; status=0; $$tb +phantom_work > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "flush write-back .* while core .* had" $$log; then \
	    echo "FAIL sim-sdram: a flush write-back ahead of waiting core work was not caught (log $$log)"; \
	    exit 1; fi; \
	done; \
	echo "negative runs failed as they must: flush write-backs ahead of waiting core work are caught"
	@status=0; $(SDRAM_FLUSH_TB) +negative > $(TESTS_BUILD)/sdram/flush_negative.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL no core eviction or drain lands in another slot" \
	     $(TESTS_BUILD)/sdram/flush_negative.log; then \
	  echo "FAIL sim-sdram: core work held back by a frame was not caught (log $(TESTS_BUILD)/sdram/flush_negative.log)"; \
	  exit 1; fi; \
	echo "negative run failed as it must: core work held back by a frame is caught"
	@$(call tests_expect_pass,$(SDRAM_FLUSH_TB),$(TESTS_BUILD)/sdram/flush.log)

# qspi target, bridge and register bus with the qspi host model
QSPI_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv rtl/host/host_pkg.sv \
  $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/*.sv)))
QSPI_TB_UNITS := rtl/host/host.sv rtl/host/qspi_target.sv rtl/host/qspi_bridge.sv rtl/host/regbus.sv
QSPI_TB := $(TESTS_BUILD)/qspi/qspi_tb

$(QSPI_TB): $(QSPI_TB_RTL) tests/models/qspi_host.sv tests/tb/qspi/qspi_tb.sv
	$(call tests_require,$(QSPI_TB_UNITS))
	@mkdir -p $(TESTS_BUILD)/qspi
	$(TESTS_VERILATOR) --top-module qspi_tb --Mdir $(TESTS_BUILD)/qspi/obj -o ../qspi_tb \
	  $^ > $(TESTS_BUILD)/qspi/verilate.log 2>&1 \
	  || { grep -E "%Error" $(TESTS_BUILD)/qspi/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

sim-qspi:
	$(call tests_require,$(QSPI_TB_UNITS))
	@$(MAKE) --no-print-directory $(QSPI_TB)
	@$(call tests_expect_pass,$(QSPI_TB),$(TESTS_BUILD)/qspi/qspi.log)
	@$(call tests_expect_fail,$(QSPI_TB) +negative,$(TESTS_BUILD)/qspi/qspi_negative.log)
	@log=$(TESTS_BUILD)/qspi/qspi_monitor_drop.log; status=0; \
	$(QSPI_TB) +monitor_drop > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "monitor 3 COUNT" $$log; then \
	  echo "FAIL $@: a finished load kept from monitor 3 was not missed in its COUNT (log $$log)"; exit 1; fi; \
	echo "negative run failed as it must: $$(grep -m1 'monitor 3 COUNT' $$log)"
