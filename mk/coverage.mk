COVERAGE_BUILD := build/coverage
COVERAGE_BIN := $(COVERAGE_BUILD)/obj/top_tb
COVERAGE_DATA := $(COVERAGE_BUILD)/ci/coverage.dat
COVERAGE_REPORT := python3 flow/coverage_report.py --minimum 90

# every rtl file, packages first, as in the top-level testbench
COVERAGE_RTL := rtl/pkg/ctrl_pkg.sv $(filter-out rtl/pkg/ctrl_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv))) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
# mk/top_tb.mk is read after this file, so its lists are typed out again here
COVERAGE_SOURCES := tests/models/ecp5_prims.sv tests/models/sdram_model.sv tests/models/qspi_host.sv \
                    tests/models/eth_model_pkg.sv tests/models/rgmii_phy.sv tests/models/mdio_phy.sv \
                    tests/tb/top/top_tb.sv

.PHONY: release-coverage coverage-settings lint-coverage

coverage-settings:
	@if [ -n "$(BANK_STUB)" ] || [ -n "$(TOP_TB_TRACE)" ]; then \
	  echo "FAIL release-coverage: BANK_STUB and TOP_TB_TRACE must be unset, the figure is that" \
	       "of ctrl_top with its cache bank"; exit 1; fi
	@test -f rtl/bank/cache_bank.sv \
	  || { echo "FAIL release-coverage: rtl/bank/cache_bank.sv does not exist"; exit 1; }

# the same build as sim-top with line points added
$(COVERAGE_BIN): $(COVERAGE_RTL) $(COVERAGE_SOURCES) tests/tb/top/top_eth.svh mk/top_tb.mk mk/coverage.mk | coverage-settings
	@mkdir -p $(COVERAGE_BUILD)
	verilator --binary --timing -j 2 --top-module top_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --coverage-line +incdir+tests/tb/top \
	  --Mdir $(dir $@) -o top_tb $(COVERAGE_RTL) $(COVERAGE_SOURCES) \
	  > $(COVERAGE_BUILD)/verilate.log 2>&1 \
	  || { grep -E "%Error" $(COVERAGE_BUILD)/verilate.log | head -20; \
	       echo "FAIL release-coverage: the testbench does not build with line coverage" \
	            "(log in $(COVERAGE_BUILD)/verilate.log)"; exit 1; }

# one run of the ci configuration, then verilator_coverage and the rtl line figure
release-coverage: coverage-settings $(COVERAGE_BIN) build/tests/top/ci/reference.done
	@mkdir -p $(COVERAGE_BUILD)/ci
	@rm -rf $(COVERAGE_DATA) $(COVERAGE_BUILD)/ci/coverage.info $(COVERAGE_BUILD)/ci/annotated
	@reference=build/tests/top/ci; status=0; \
	$(COVERAGE_BIN) +mode=ci +timeout_us=17000 +image=$$reference/image.hex \
	  $(foreach c,0 1 2 3 4 5,+signature$(c)=$$reference/signature$(c).hex) \
	  +summary=$(COVERAGE_BUILD)/ci/summary.txt +verilator+coverage+file+$(COVERAGE_DATA) \
	  > $(COVERAGE_BUILD)/ci/sim.log 2>&1 || status=$$?; \
	grep -E "^FAIL|passed, .* failed" $(COVERAGE_BUILD)/ci/sim.log | head -40; \
	grep -q "^[0-9]* passed, 0 failed" $(COVERAGE_BUILD)/ci/sim.log && [ $$status -eq 0 ] \
	|| { echo "FAIL release-coverage: the testbench run failed (exit status $$status," \
	          "log in $(COVERAGE_BUILD)/ci/sim.log)"; exit 1; }
	verilator_coverage --write-info $(COVERAGE_BUILD)/ci/coverage.info $(COVERAGE_DATA)
	verilator_coverage --annotate $(COVERAGE_BUILD)/ci/annotated --annotate-min 1 $(COVERAGE_DATA) \
	  > $(COVERAGE_BUILD)/ci/annotate.log
	$(COVERAGE_REPORT) --info $(COVERAGE_BUILD)/ci/coverage.info $(COVERAGE_DATA) $(COVERAGE_RTL)

# each bad case must fail, and for its own reason
COVERAGE_FIXTURE := --root tests/cases tests/cases/coverage_unit.sv tests/cases/coverage_wires.sv

define refuse_coverage
	@if python3 flow/coverage_report.py $(1) > $(COVERAGE_BUILD)/lint/refused.log; then \
	  echo "coverage_report passed $(strip $(2))"; exit 1; \
	elif ! grep -q "$(3)" $(COVERAGE_BUILD)/lint/refused.log; then \
	  echo "coverage_report refused $(strip $(2)) without saying \"$(3)\""; \
	  tail -3 $(COVERAGE_BUILD)/lint/refused.log; exit 1; \
	else echo "coverage_report refused $(strip $(2)), as it must"; fi
endef

lint-coverage:
	@mkdir -p $(COVERAGE_BUILD)/lint
	verilator_coverage --write-info $(COVERAGE_BUILD)/lint/good.info tests/cases/coverage_good.dat
	python3 flow/coverage_report.py --minimum 85 --info $(COVERAGE_BUILD)/lint/good.info \
	  tests/cases/coverage_good.dat $(COVERAGE_FIXTURE) > $(COVERAGE_BUILD)/lint/good.log \
	  || { cat $(COVERAGE_BUILD)/lint/good.log; exit 1; }
	@tail -1 $(COVERAGE_BUILD)/lint/good.log
	@grep -q "87.50 % (7 of 8 lines), minimum 85 %, pass" $(COVERAGE_BUILD)/lint/good.log \
	  || { echo "coverage_report gave the wrong figure for tests/cases/coverage_good.dat"; exit 1; }
	@sed 's/^DA:13,2$$/DA:13,0/' $(COVERAGE_BUILD)/lint/good.info > $(COVERAGE_BUILD)/lint/changed.info
	$(call refuse_coverage,--minimum 90 tests/cases/coverage_good.dat $(COVERAGE_FIXTURE),\
	  7 of 8 lines at a minimum of 90 %,below 90 %)
	$(call refuse_coverage,--minimum 85 tests/cases/coverage_truncated.dat $(COVERAGE_FIXTURE),\
	  a file cut short,the last line is not complete)
	$(call refuse_coverage,--minimum 85 tests/cases/coverage_malformed.dat $(COVERAGE_FIXTURE),\
	  a broken line list,line list '13-x' is not understood)
	$(call refuse_coverage,--minimum 85 tests/cases/coverage_stale.dat $(COVERAGE_FIXTURE),\
	  a point past the end of its file,line 40 of the data is beyond the end)
	$(call refuse_coverage,--minimum 85 tests/cases/coverage_other.dat $(COVERAGE_FIXTURE),\
	  data without the unit,has procedural code and no line point)
	$(call refuse_coverage,--minimum 85 tests/cases/coverage_absent.dat $(COVERAGE_FIXTURE),\
	  a missing data file,no such coverage file)
	$(call refuse_coverage,--minimum 85 tests/cases/coverage_good.dat --root tests/cases \
	  tests/cases/coverage_wires.sv,a unit left out of the sources,is not among the sources)
	$(call refuse_coverage,--minimum 85 --info $(COVERAGE_BUILD)/lint/changed.info \
	  tests/cases/coverage_good.dat $(COVERAGE_FIXTURE),\
	  a disagreeing lcov file,lines disagree with)
