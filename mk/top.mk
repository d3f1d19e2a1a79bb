TOP_BUILD := build/top
TRELLIS_DB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ECP5_CELLS := $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v flow/ecp5_io_cells.v

RTL_PACKAGES := rtl/pkg/ctrl_pkg.sv $(filter-out rtl/pkg/ctrl_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))

LPF := constraints/ctrl_top.lpf
PINS := doc/pins.rst
SPEED ?= 8
SEEDS ?= 1 2 3 4
PNR_JOBS ?= 2
DIAGNOSTIC ?=

CHECK_LPF = python3 flow/check_lpf.py --pins $(PINS) --top rtl/top/ctrl_top.sv \
            --clock-rtl rtl/top/clock_reset.sv --iodb $(TRELLIS_DB)/iodb.json

# lint
lint-top:
	verilator --lint-only -Wall --top-module ctrl_top flow/lint_waivers.vlt $(RTL_FILES) \
	  -v $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v flow/ecp5_io_cells.v
	yosys -q -p "read_slang -v $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v -v flow/ecp5_io_cells.v \
	  $(RTL_FILES) --top ctrl_top; hierarchy -check -top ctrl_top"

lint-clock:
	verilator --lint-only -Wall --top-module clock_reset flow/lint_waivers.vlt \
	  rtl/common/*.sv rtl/top/clock_reset.sv -v $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v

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

# synthesis, redone when the content of its inputs changes
$(TOP_BUILD)/synth.inputs: FORCE
	@python3 flow/content_hash.py $@ $(RTL_FILES) $(ECP5_CELLS) flow/synth.ys \
	  "$$(command -v yosys)" "$$(yosys -V 2>/dev/null)"

$(TOP_BUILD)/ctrl_top.json: $(TOP_BUILD)/synth.inputs
	@mkdir -p $(TOP_BUILD)
	yosys -l $(TOP_BUILD)/synth.log -p "read_slang -v $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v \
	  -v flow/ecp5_io_cells.v $(RTL_FILES) --top ctrl_top; script flow/synth.ys" > /dev/null \
	  || { tail -30 $(TOP_BUILD)/synth.log; rm -f $@; exit 1; }

synth: $(TOP_BUILD)/ctrl_top.json
	@grep -A40 "=== design hierarchy ===" $(TOP_BUILD)/synth_stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18|EHXPLLL|TRELLIS_IO" || true

pack: $(TOP_BUILD)/ctrl_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --lpf $(LPF) \
	  --json $< --pack-only --log $(TOP_BUILD)/pack.log > /dev/null 2>&1 \
	  || { tail -30 $(TOP_BUILD)/pack.log; exit 1; }
	@grep -E "ERROR|Warning: .*(unconstrained|not found|unknown)" $(TOP_BUILD)/pack.log || true
	@! grep -q "ERROR" $(TOP_BUILD)/pack.log

# place and route, one job per seed
PNR_DIRS := $(foreach seed,$(SEEDS),$(TOP_BUILD)/pnr/speed$(SPEED)_seed$(seed))

pnr:
	$(MAKE) --no-print-directory -j$(PNR_JOBS) $(addsuffix /report.json,$(PNR_DIRS))
	python3 flow/pnr_summary.py $(if $(DIAGNOSTIC),--diagnostic) \
	  --out $(TOP_BUILD)/pnr/summary_speed$(SPEED).txt $(addsuffix /report.json,$(PNR_DIRS))

$(TOP_BUILD)/pnr/speed%/pnr.inputs: FORCE
	@python3 flow/content_hash.py $@ $(TOP_BUILD)/ctrl_top.json $(LPF) speed$* \
	  $(if $(DIAGNOSTIC),diagnostic) "$$(nextpnr-ecp5 --version 2>&1)"

$(TOP_BUILD)/pnr/speed%/report.json: $(TOP_BUILD)/pnr/speed%/pnr.inputs $(TOP_BUILD)/ctrl_top.json
	$(eval run := $(TOP_BUILD)/pnr/speed$*)
	$(eval seed := $(lastword $(subst _seed, ,$*)))
	$(eval grade := $(firstword $(subst _seed, ,$*)))
	rm -f $@
	@mkdir -p $(run)
	nextpnr-ecp5 --85k --package CABGA554 --speed $(grade) --lpf $(LPF) \
	  --json $(TOP_BUILD)/ctrl_top.json --placer static --seed $(seed) \
	  --textcfg $(run)/ctrl_top.config --report $(run)/report.tmp.json \
	  --placed-svg $(run)/placed.svg $(if $(DIAGNOSTIC),--timing-allow-fail) \
	  --log $(run)/pnr.log > /dev/null 2>&1 || { tail -20 $(run)/pnr.log; exit 1; }
	rsvg-convert -w 1000 $(run)/placed.svg -o $(run)/placed.png 2>/dev/null \
	  || convert -resize 1000x $(run)/placed.svg $(run)/placed.png
	mv $(run)/report.tmp.json $@

# planted faults
mutants:
	python3 flow/mutants.py --table flow/mutants.tsv --work build/mutants

.PHONY: lint-top lint-clock FORCE
FORCE:
