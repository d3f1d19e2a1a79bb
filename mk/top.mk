TOP_BUILD := build/top
TRELLIS_DB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F

# ecp5 cells: yosys's own library gives read_slang and iverilog the port lists,
# the testbench models give them to verilator, which cannot read the library
ECP5_SHARE := $(shell yosys-config --datdir 2>/dev/null)/ecp5
ECP5_BLACKBOX := $(ECP5_SHARE)/cells_bb.v
ECP5_LIBRARY := $(ECP5_SHARE)/cells_sim.v $(ECP5_BLACKBOX) $(ECP5_SHARE)/common_sim.vh \
                $(ECP5_SHARE)/cells_ff.vh $(ECP5_SHARE)/cells_io.vh
ECP5_MODELS := tests/models/ecp5_prims.sv

# every rtl file, packages first
RTL_PACKAGES := rtl/pkg/ctrl_pkg.sv $(filter-out rtl/pkg/ctrl_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))

SLANG_READ = read_verilog -lib -specify +/ecp5/cells_sim.v; \
             read_slang -D SYNTHESIS -v $(ECP5_BLACKBOX) --top $(1) $(2)

LPF := constraints/ctrl_top.lpf
PINS := doc/pins.rst
SPEED ?= 8
SEEDS ?= 1 2 3 4
ROUTER ?= router1
PLACER ?= static
PLACER_OPTIONS ?=
PNR_JOBS ?= 2
FLOORPLAN ?=
DIAGNOSTIC ?=

CHECK_LPF = python3 flow/check_lpf.py --pins $(PINS) --top rtl/top/ctrl_top.sv \
            --clock-rtl rtl/top/clock_reset.sv --iodb $(TRELLIS_DB)/iodb.json

# lint, each top with all three tools
define lint_tools
	@mkdir -p $(TOP_BUILD)/lint
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(1) flow/lint_waivers.vlt \
	  $(2) -v $(ECP5_MODELS)
	yosys -q -l $(TOP_BUILD)/lint/$(1)_slang.log -p "$(call SLANG_READ,$(1),$(2)); \
	  hierarchy -check -top $(1)"
	iverilog -g2012 -o $(TOP_BUILD)/lint/$(1).vvp -s $(1) -I $(ECP5_SHARE) \
	  -l $(ECP5_BLACKBOX) -l $(ECP5_SHARE)/common_sim.vh $(2)
endef

lint-top: lint-rtl-cells
	$(call lint_tools,ctrl_top,$(RTL_FILES))

lint-clock:
	$(call lint_tools,clock_reset,rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
	  rtl/top/clock_reset.sv)

# no rtl file may define a device cell; the testbench models must be refused
CHECK_RTL_CELLS := python3 flow/check_rtl_cells.py $(addprefix --library ,$(ECP5_LIBRARY))

lint-rtl-cells:
	$(CHECK_RTL_CELLS) $(RTL_FILES)
	@if $(CHECK_RTL_CELLS) $(ECP5_MODELS) > /dev/null; then \
	  echo "check_rtl_cells passed the cell models of the testbench"; exit 1; \
	else echo "check_rtl_cells refused the cell models of the testbench, as it must"; fi

check-lpf:
	$(CHECK_LPF) --lpf $(LPF)

check-lpf-negative:
	python3 flow/check_lpf_negative.py --lpf $(LPF) --work $(TOP_BUILD)/lpf_negative -- $(CHECK_LPF)

check-io-budget:
	python3 flow/io_budget.py --pins $(PINS)

check-io-budget-negative:
	@if python3 flow/io_budget.py --phase 0; then \
	  echo "io_budget passed a phase of 0 degrees"; exit 1; \
	else echo "io_budget refused a phase of 0 degrees, as it must"; fi
	@mkdir -p $(TOP_BUILD)/io_budget
	@if python3 flow/io_budget.py --pins $(PINS) --qspi-first-edge 0 > $(TOP_BUILD)/io_budget/first_edge.log; then \
	  echo "io_budget passed qspi_cs_n low 0 ns before the first rising edge"; exit 1; fi
	grep -q "negative qspi margin on grade 8: cs_n release" $(TOP_BUILD)/io_budget/first_edge.log
	sed 's/^qspi_pins\t5\t/qspi_pins\t7\t/' flow/crossings.tsv > $(TOP_BUILD)/io_budget/crossings.tsv
	! cmp -s flow/crossings.tsv $(TOP_BUILD)/io_budget/crossings.tsv
	@if python3 flow/io_budget.py --pins $(PINS) --qspi-crossings $(TOP_BUILD)/io_budget/crossings.tsv \
	  > $(TOP_BUILD)/io_budget/pin_route.log; then \
	  echo "io_budget passed qspi pins routed within 7 ns"; exit 1; fi
	grep -q "negative qspi margin on grade 8: command bit 7 setup, output valid" $(TOP_BUILD)/io_budget/pin_route.log
	python3 flow/io_budget.py --pins $(PINS) --qspi-report tests/cases/crossing_good.json \
	  > $(TOP_BUILD)/io_budget/routed_good.log
	@if python3 flow/io_budget.py --pins $(PINS) --qspi-report tests/cases/crossing_qspi_over.json \
	  > $(TOP_BUILD)/io_budget/routed_over.log; then \
	  echo "io_budget passed a qspi_cs_n route of 6.8 ns"; exit 1; fi
	grep -q "6.80 ns, over the budget's 5.0 ns" $(TOP_BUILD)/io_budget/routed_over.log
	@echo "io_budget refused a qspi_cs_n lead of 0 ns, qspi pins routed within 7 ns and a qspi_cs_n route of 6.8 ns, as it must"

# the qspi_cs_n route of every routed seed of the grade against the qspi budget
release-io-budget:
	@reports="$(wildcard $(TOP_BUILD)/pnr/speed$(SPEED)_seed*/report.json)"; \
	if [ -z "$$reports" ]; then echo "no routed report in $(TOP_BUILD)/pnr for grade $(SPEED)"; exit 1; fi; \
	python3 flow/io_budget.py --pins $(PINS) $$(printf -- '--qspi-report %s ' $$reports)

# synthesis of every rtl file, redone when the content of an input changes
$(TOP_BUILD)/synth.inputs: FORCE
	@mkdir -p $(TOP_BUILD)
	@python3 flow/content_hash.py $@ $(RTL_FILES) $(ECP5_LIBRARY) flow/synth.ys flow/synth_units.py \
	  mk/top.mk "$$(command -v yosys)" "$$(yosys -V 2>/dev/null)"

# The repeated units stay modules of their own, one per parameter set, so that each is
# mapped once. nextpnr flattens them again on reading the netlist.
SYNTH_UNITS := cache_bank core_tile core_port eth_mac

$(TOP_BUILD)/units.ys: $(TOP_BUILD)/synth.inputs
	rm -f $@
	python3 flow/synth_units.py --top ctrl_top $(addprefix --unit ,$(SYNTH_UNITS)) \
	  --library "read_verilog -lib -specify +/ecp5/cells_sim.v" \
	  --read "-D SYNTHESIS -v $(ECP5_BLACKBOX)" --out $@.tmp $(RTL_FILES)
	mv $@.tmp $@

$(TOP_BUILD)/ctrl_top.json: $(TOP_BUILD)/units.ys
	rm -f $@
	yosys -l $(TOP_BUILD)/synth.log -p "script $(TOP_BUILD)/units.ys; script flow/synth.ys" > /dev/null \
	  || { grep -E "ERROR|error:" $(TOP_BUILD)/synth.log | head -20; rm -f $@; exit 1; }

# counts of the whole image, units included
synth: $(TOP_BUILD)/ctrl_top.json
	@sed -n '/=== design hierarchy ===/,$$p' $(TOP_BUILD)/synth_stat.txt \
	  | grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO)$$"

# packing, with every sdram pin in its i/o logic
pack: $(TOP_BUILD)/ctrl_top.json
	rm -f $(TOP_BUILD)/packed.json
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --lpf $(LPF) \
	  --json $< --pack-only --write $(TOP_BUILD)/packed.json --log $(TOP_BUILD)/pack.log \
	  > /dev/null 2>&1 || { grep -E "ERROR|Warning" $(TOP_BUILD)/pack.log | head -20; exit 1; }
	@grep -E "Warning: .*(unconstrained|not found|unknown)" $(TOP_BUILD)/pack.log || true
	python3 flow/check_iologic.py --prefix sdram_ $(TOP_BUILD)/packed.json
	python3 flow/check_iologic.py --prefix sdram_ --negative $(TOP_BUILD)/packed.json
	python3 flow/check_utilization.py --negative
	python3 flow/check_utilization.py $(TOP_BUILD)/pack.log

# place and route, one job per seed
PNR_DIRS := $(foreach seed,$(SEEDS),$(TOP_BUILD)/pnr/speed$(SPEED)_seed$(seed))

pnr:
	$(MAKE) --no-print-directory -j$(PNR_JOBS) $(addsuffix /report.json,$(PNR_DIRS))
	python3 flow/pnr_summary.py $(if $(DIAGNOSTIC),--diagnostic) \
	  --out $(TOP_BUILD)/pnr/summary_speed$(SPEED).txt $(addsuffix /report.json,$(PNR_DIRS))

$(TOP_BUILD)/pnr/speed%/pnr.inputs: FORCE
	@python3 flow/content_hash.py $@ $(TOP_BUILD)/ctrl_top.json $(LPF) $(FLOORPLAN) $(if $(FLOORPLAN),flow/floorplan.py) speed$* \
	  $(PLACER) $(PLACER_OPTIONS) $(ROUTER) $(if $(DIAGNOSTIC),diagnostic) "$$(nextpnr-ecp5 --version 2>&1)"

# a routed run that misses a clock still writes its report, and the summary fails it
$(TOP_BUILD)/pnr/speed%/report.json: $(TOP_BUILD)/pnr/speed%/pnr.inputs $(TOP_BUILD)/ctrl_top.json
	$(eval run := $(TOP_BUILD)/pnr/speed$*)
	$(eval seed := $(lastword $(subst _seed, ,$*)))
	$(eval grade := $(firstword $(subst _seed, ,$*)))
	rm -f $@ $(run)/report.tmp.json
	@mkdir -p $(run)
	FLOORPLAN=$(FLOORPLAN) nextpnr-ecp5 --85k --package CABGA554 --speed $(grade) --lpf $(LPF) \
	  --json $(TOP_BUILD)/ctrl_top.json --placer $(PLACER) $(PLACER_OPTIONS) --router $(ROUTER) --seed $(seed) \
	  $(if $(FLOORPLAN),--pre-place flow/floorplan.py) \
	  --textcfg $(run)/ctrl_top.config --report $(run)/report.tmp.json --detailed-timing-report \
	  --write $(run)/routed.json \
	  --placed-svg $(run)/placed.svg $(if $(DIAGNOSTIC),--timing-allow-fail) \
	  --log $(run)/pnr.log > /dev/null 2>&1 \
	  || grep -q "^ERROR: Max frequency for clock" $(run)/pnr.log \
	  || { tail -20 $(run)/pnr.log; exit 1; }
	test -s $(run)/report.tmp.json || { echo "nextpnr wrote no report: $(run)/pnr.log"; exit 1; }
	python3 flow/placement_png.py $(run)/placed.svg $(run)/placed.png
	if [ -s $(run)/routed.json ]; then python3 flow/placement_units_png.py $(run)/routed.json $(run)/units.png; \
	else echo "no routed design written, no unit picture: $(run)"; fi
	mv $(run)/report.tmp.json $@

# the summary on hand-made reports: a clean run passes, a hold violation or a log
# without the routed timing analysis fails
lint-pnr-summary:
	python3 flow/pnr_summary.py --out $(TOP_BUILD)/pnr_summary_clean.txt \
	  tests/cases/pnr_summary/clean/report.json > /dev/null
	@for bad in hold unrouted; do \
	  if python3 flow/pnr_summary.py --out $(TOP_BUILD)/pnr_summary_$$bad.txt \
	       tests/cases/pnr_summary/$$bad/report.json > /dev/null; then \
	    echo "FAIL lint-pnr-summary: the $$bad case passed"; exit 1; fi; \
	  echo "pnr summary fails the $$bad case as it must: $$(grep hold: $(TOP_BUILD)/pnr_summary_$$bad.txt)"; \
	done

# planted faults
mutants:
	python3 flow/mutants.py --jobs $(MUTANT_JOBS) --table flow/mutants.tsv --work build/mutants

.PHONY: lint-top lint-clock lint-rtl-cells lint-pnr-summary FORCE
FORCE:
