TOP_TB_BUILD := build/tests/top
TOP_TB_ISS := build/tests/rv32im_iss
TOP_TB_IMAGE := build/tests/fw/top_main.hex

TOP_TB_RTL ?= rtl/pkg/ctrl_pkg.sv $(filter-out rtl/pkg/ctrl_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv))) \
              $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
TOP_TB_MODELS := tests/models/ecp5_prims.sv tests/models/sdram_model.sv tests/models/qspi_host.sv

# TOP_TB_TRACE=<file> writes an event trace of the fill path for tests/tb/top/slot_trace.py.
# The traced testbench probes the cache bank's internals, so it is built apart and only on request
TOP_TB_TRACE ?=
TOP_TB_SOURCES := $(TOP_TB_MODELS) tests/models/eth_model_pkg.sv tests/models/rgmii_phy.sv \
                  tests/models/mdio_phy.sv \
                  $(if $(TOP_TB_TRACE),tests/tb/top/slot_trace.sv) tests/tb/top/top_tb.sv

# BANK_STUB names a behavioral cache bank for checking the testbench alone; its results
# say nothing about the bank
BANK_STUB ?=
TOP_TB_BANK := $(BANK_STUB)
TOP_TB_RTL := $(if $(BANK_STUB),$(filter-out rtl/bank/%,$(TOP_TB_RTL)),$(TOP_TB_RTL))

# TOP_TB_PLANT=<fault> builds the testbench with a copy of one RTL file in which that fault of
# tests/tb/top/plant_fault.py is planted, and the run must then fail
TOP_TB_PLANT ?=
TOP_TB_OUT := $(TOP_TB_BUILD)$(if $(TOP_TB_PLANT),/plant-$(TOP_TB_PLANT))

ifneq ($(TOP_TB_PLANT),)
TOP_TB_PLANT_FILE := $(shell python3 tests/tb/top/plant_fault.py --file $(TOP_TB_PLANT))
ifeq ($(TOP_TB_PLANT_FILE),)
$(error TOP_TB_PLANT=$(TOP_TB_PLANT) is not a fault of tests/tb/top/plant_fault.py)
endif
TOP_TB_PLANT_COPY := $(TOP_TB_OUT)/$(notdir $(TOP_TB_PLANT_FILE))
TOP_TB_RTL := $(patsubst $(TOP_TB_PLANT_FILE),$(TOP_TB_PLANT_COPY),$(TOP_TB_RTL))
TOP_TB_SOURCES := $(patsubst $(TOP_TB_PLANT_FILE),$(TOP_TB_PLANT_COPY),$(TOP_TB_SOURCES))

$(TOP_TB_PLANT_COPY): $(TOP_TB_PLANT_FILE) tests/tb/top/plant_fault.py
	@mkdir -p $(dir $@)
	python3 tests/tb/top/plant_fault.py $(TOP_TB_PLANT) $< $@
endif

TOP_TB_BIN := $(TOP_TB_OUT)/$(if $(TOP_TB_TRACE),obj_trace,obj)/top_tb

.PHONY: sim-top top-tb-bank

top-tb-bank:
	@if [ -z "$(BANK_STUB)" ] && [ ! -f rtl/bank/cache_bank.sv ]; then \
	  echo "FAIL sim-top: rtl/bank/cache_bank.sv does not exist, so ctrl_top has no cache bank" \
	       "and the top-level test cannot run"; \
	  echo "0 passed, 1 failed"; exit 1; fi
	@if [ -n "$(BANK_STUB)" ]; then \
	  echo "NOTE sim-top: behavioral bank $(BANK_STUB) in place of the cache bank"; fi
	@if [ -n "$(BANK_STUB)" ] && [ -n "$(TOP_TB_TRACE)" ]; then \
	  echo "FAIL sim-top: TOP_TB_TRACE probes the cache bank and cannot trace $(BANK_STUB)"; \
	  echo "0 passed, 1 failed"; exit 1; fi

TOP_TB_JOBS ?= 2

$(TOP_TB_BIN): $(TOP_TB_RTL) $(TOP_TB_BANK) $(TOP_TB_SOURCES) tests/tb/top/top_eth.svh mk/top_tb.mk | top-tb-bank
	@mkdir -p $(TOP_TB_OUT)
	verilator --binary --timing -j $(TOP_TB_JOBS) --top-module top_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  $(if $(TOP_TB_TRACE),+define+TOP_TB_TRACE) $(if $(BANK_STUB),+define+TOP_TB_BANK_STUB) \
	  +incdir+tests/tb/top \
	  --Mdir $(dir $(TOP_TB_BIN)) -o top_tb $(TOP_TB_RTL) $(TOP_TB_BANK) $(TOP_TB_SOURCES) \
	  > $(TOP_TB_OUT)/verilate.log 2>&1 \
	  || { grep -E "%Error" $(TOP_TB_OUT)/verilate.log | head -20; \
	       echo "FAIL sim-top: the testbench with ctrl_top does not build" \
	            "(log in $(TOP_TB_OUT)/verilate.log)"; echo "0 passed, 1 failed"; exit 1; }

# reference signatures: the image with its CONFIG word (scratchpad 0x070, hex line 29) set,
# run with all six harts, once per hart under test. CONFIG [31:25] sets the passes of the
# worst-case phases run ahead of everything else, so their figures come out even when a
# later phase fails: four in ci, a hundred in the worst-case run. CONFIG [23] adds the two
# phases in which every core misses in bank 0 alone and then in bank 3 alone, and with [14]
# they run without the others (fifty passes in the one-bank run). CONFIG [6], set in ci
# only, adds the phase of traps, interrupts, ECC injection and write buffer loads after them.
# The model faults the loads of each dword in which that phase injects a double-bit error,
# from the first load until the core has stored every byte of the dword again.
# CONFIG [15] adds the ethernet phase, which the model skips because the host never starts it,
# and the eth run is that phase at line rate followed by the tail alone.
TOP_TB_UNCORRECTABLE := 0x00522b00 0x00522c20 0x00522c40

# $(1) run name, $(2) CONFIG word
define top_tb_reference
$(TOP_TB_BUILD)/$(1)/image.hex: $(TOP_TB_IMAGE) mk/top_tb.mk
	@mkdir -p $$(dir $$@)
	sed '29s/.*/$(2)/' $$< > $$@
	test "$$$$(sed -n 29p $$@)" = "$(2)"

$(TOP_TB_BUILD)/$(1)/reference.done: $(TOP_TB_BUILD)/$(1)/image.hex $(TOP_TB_ISS)
	for hart in 0 1 2 3 4 5; do \
	  $(TOP_TB_ISS) --hart $$$$hart --harts 6 --max-steps 200000000 $(addprefix --uncorrectable ,$(TOP_TB_UNCORRECTABLE)) \
	    --trace $(TOP_TB_BUILD)/$(1)/iss$$$$hart.log --signature $(TOP_TB_BUILD)/$(1)/signature$$$$hart.hex \
	    $(TOP_TB_BUILD)/$(1)/image.hex > /dev/null || exit 1; \
	  tail -1 $(TOP_TB_BUILD)/$(1)/iss$$$$hart.log; \
	done
	touch $$@
endef

$(eval $(call top_tb_reference,ci,080080ff))
$(eval $(call top_tb_reference,long,0006083f))
$(eval $(call top_tb_reference,worst,c980023f))
$(eval $(call top_tb_reference,eth,0100803f))
$(eval $(call top_tb_reference,onebank,6580423f))

build/tests/fw/top_main.elf: tests/cases/top_common.h tests/cases/top_eth.h

# $(1) run name, $(2) mode, $(3) time limit in us; TOP_TB_RUN_ARGS adds plusargs
TOP_TB_RUN_ARGS ?=

top_tb_run = \
  mkdir -p $(TOP_TB_OUT)/$(1); start=$$(date +%s); \
  $(TOP_TB_BIN) +mode=$(2) +timeout_us=$(3) +image=$(TOP_TB_BUILD)/$(1)/image.hex $(if $(BANK_STUB),+bank_stub) \
    $(if $(TOP_TB_TRACE),+trace=$(TOP_TB_TRACE)) \
    $(foreach c,0 1 2 3 4 5,+signature$(c)=$(TOP_TB_BUILD)/$(1)/signature$(c).hex) \
    +summary=$(TOP_TB_OUT)/$(1)/summary.txt $(TOP_TB_RUN_ARGS) > $(TOP_TB_OUT)/$(1)/sim.log 2>&1; \
  status=$$?; \
  grep -E "^(PASS|FAIL|NOTE)|passed, .* failed|Error|error|Assertion" $(TOP_TB_OUT)/$(1)/sim.log | head -400; \
  echo "wall time $$(( $$(date +%s) - start )) s" | tee -a $(TOP_TB_OUT)/$(1)/summary.txt; \
  grep -q "^[0-9]* passed, 0 failed" $(TOP_TB_OUT)/$(1)/sim.log && [ $$status -eq 0 ] \
  || { echo "FAIL sim-top $(1) (exit status $$status, log in $(TOP_TB_OUT)/$(1)/sim.log)"; exit 1; }

# The testbench must refuse a reference signature cut short by one word, and a reference
# whose trap count and records (signature lines 34 to 162) are blanked.
top_tb_negative = \
  mkdir -p $(TOP_TB_BUILD)/negative; \
  sed '$$d' $(TOP_TB_BUILD)/ci/signature3.hex > $(TOP_TB_BUILD)/negative/signature3.hex; \
  if $(TOP_TB_BIN) +mode=ci +timeout_us=100 +image=$(TOP_TB_BUILD)/ci/image.hex \
       $(foreach c,0 1 2 4 5,+signature$(c)=$(TOP_TB_BUILD)/ci/signature$(c).hex) \
       +signature3=$(TOP_TB_BUILD)/negative/signature3.hex > $(TOP_TB_BUILD)/negative/sim.log 2>&1; \
  then echo "FAIL sim-top negative: a short reference signature was accepted"; exit 1; fi; \
  grep -q "^FAIL reference signature of core 3 read whole" $(TOP_TB_BUILD)/negative/sim.log \
  || { echo "FAIL sim-top negative: no failing check named the short reference signature"; exit 1; }; \
  echo "PASS sim-top negative: a reference signature cut short by one word fails the run"; \
  for c in 0 1 2 3 4 5; do \
    sed '34,162s/.*/00000000/' $(TOP_TB_BUILD)/ci/signature$$c.hex > $(TOP_TB_BUILD)/negative/blank$$c.hex; done; \
  if $(TOP_TB_BIN) +mode=ci +timeout_us=100 +image=$(TOP_TB_BUILD)/ci/image.hex \
       $(foreach c,0 1 2 3 4 5,+signature$(c)=$(TOP_TB_BUILD)/negative/blank$(c).hex) \
       > $(TOP_TB_BUILD)/negative/blank.log 2>&1; \
  then echo "FAIL sim-top negative: a reference without trap records was accepted"; exit 1; fi; \
  grep -q "^FAIL the reference model's trap records hold 0 kinds" $(TOP_TB_BUILD)/negative/blank.log \
  || { echo "FAIL sim-top negative: no failing check named the reference without trap records"; exit 1; }; \
  echo "PASS sim-top negative: a reference without trap records fails the run"

sim-top: top-tb-bank $(TOP_TB_BIN) $(TOP_TB_BUILD)/ci/reference.done
	@$(top_tb_negative)
	@$(call top_tb_run,ci,ci,17000)

# Each planted fault must fail the ci run on the check that names it. This runs outside ci,
# and TOP_TB_FAULTS picks a subset.
TOP_TB_FAULTS ?= $(shell python3 tests/tb/top/plant_fault.py --list)

.PHONY: top-tb-planted
top-tb-planted: $(TOP_TB_BUILD)/ci/reference.done
	@caught=0; missed=0; \
	for fault in $(TOP_TB_FAULTS); do \
	  log=$(TOP_TB_BUILD)/plant-$$fault/ci/sim.log; \
	  rm -f $$log; \
	  if $(MAKE) --no-print-directory sim-top TOP_TB_PLANT=$$fault \
	       TOP_TB_RUN_ARGS="$$(python3 tests/tb/top/plant_fault.py --plusargs $$fault)" \
	       > $(TOP_TB_BUILD)/plant-$$fault.log 2>&1; then \
	    missed=$$((missed + 1)); echo "FAIL top-tb-planted: sim-top passed with $$fault planted"; \
	  elif python3 tests/tb/top/plant_fault.py --judge $$fault $$log > $(TOP_TB_BUILD)/plant-$$fault.judged; then \
	    caught=$$((caught + 1)); echo "PASS $$fault caught:"; sed 's/^/  /' $(TOP_TB_BUILD)/plant-$$fault.judged; \
	  else \
	    missed=$$((missed + 1)); echo "FAIL top-tb-planted: sim-top failed with $$fault planted, but not as expected (log $$log)"; \
	    sed 's/^/  /' $(TOP_TB_BUILD)/plant-$$fault.judged; \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]

# long runs stay out of the sim- pattern that collects the CI steps
TOP_TB_LONG := sim-top-long sim-top-worst
.PHONY: $(TOP_TB_LONG) release-top

# the worst-case figures are those of the cache bank, never of the behavioral one
$(TOP_TB_LONG): top-tb-bank $(TOP_TB_BIN) $(TOP_TB_BUILD)/long/reference.done \
                $(TOP_TB_BUILD)/worst/reference.done
	@if [ -n "$(BANK_STUB)" ]; then \
	  echo "FAIL $@: BANK_STUB is set, and the worst-case figures need the cache bank"; exit 1; fi
	@$(if $(filter sim-top-long,$@),$(call top_tb_run,long,ci,30000),$(call top_tb_run,worst,worst,200000))

release-top: $(TOP_TB_LONG)

# Line rate on both ports in both directions, outside ci: 64-byte frames in while one prepared
# frame goes out again and again, 64-byte frames echoed with the ring full most of the time,
# then 230-byte frames (the specification's smallest that software keeps up with) each echoed.
# ETH_LONG_FRAMES is the count per port of the first run, the others take a quarter and a third.
ETH_LONG_FRAMES ?= 20000

.PHONY: release-top-eth
release-top-eth: TOP_TB_RUN_ARGS += +eth_frames=$(ETH_LONG_FRAMES)
release-top-eth: top-tb-bank $(TOP_TB_BIN) $(TOP_TB_BUILD)/eth/reference.done
	@if [ -n "$(BANK_STUB)" ] || [ -n "$(TOP_TB_PLANT)" ]; then \
	  echo "FAIL $@: the line-rate figures need the cache bank and no planted fault"; exit 1; fi
	@$(call top_tb_run,eth,eth,$(shell echo $$(( 8000 + $(ETH_LONG_FRAMES) * 2 ))))

.PHONY: release-top-one-bank
release-top-one-bank: top-tb-bank $(TOP_TB_BIN) $(TOP_TB_BUILD)/onebank/reference.done
	@if [ -n "$(BANK_STUB)" ]; then \
	  echo "FAIL $@: BANK_STUB is set, and the worst-case figures need the cache bank"; exit 1; fi
	@$(call top_tb_run,onebank,worst,60000)
