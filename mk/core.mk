CORE_RTL := rtl/pkg/ctrl_pkg.sv rtl/core/muldiv.sv rtl/core/scratchpad.sv \
            rtl/core/rv_core.sv rtl/core/core_tile.sv
CORE_BUILD := build/core
CORE_OOC_MHZ := 67

.PHONY: lint-core ooc-core

$(CORE_BUILD):
	mkdir -p $@

lint-core: | $(CORE_BUILD)
	verilator --lint-only -Wall --top-module core_tile flow/lint_waivers.vlt $(CORE_RTL)
	yosys -q -p 'read_slang $(CORE_RTL) --top core_tile; hierarchy -check -top core_tile'
	iverilog -g2012 -Wall -o $(CORE_BUILD)/core_tile.vvp -s core_tile $(CORE_RTL)

# cell count check: file, cell type, expected count
core_cells = test "$$(awk '$$2 == "$(2)" { n = $$1 } END { print n + 0 }' $(1))" = "$(3)" \
             || { echo "$(1): expected $(3) $(2)"; false; }

$(CORE_BUILD)/core_tile.json: $(CORE_RTL) mk/core.mk | $(CORE_BUILD)
	yosys -q -l $(CORE_BUILD)/synth.log \
	  -p 'read_slang $(CORE_RTL) --top core_tile' \
	  -p 'synth_ecp5 -nowidelut -top core_tile -json $@.tmp' \
	  -p 'tee -q -o $(CORE_BUILD)/cells.txt stat'
	$(call core_cells,$(CORE_BUILD)/cells.txt,MULT18X18D,4)
	$(call core_cells,$(CORE_BUILD)/cells.txt,DP16KD,10)
	mv $@.tmp $@

# the multiplier check must fail on a build without DSP cells
$(CORE_BUILD)/cells-nodsp.txt: rtl/core/muldiv.sv | $(CORE_BUILD)
	yosys -q -p 'read_slang rtl/core/muldiv.sv --top muldiv' \
	  -p 'synth_ecp5 -nowidelut -nodsp -top muldiv' \
	  -p 'tee -q -o $@.tmp stat'
	if $(call core_cells,$@.tmp,MULT18X18D,4); then \
	  echo "multiplier check passed a build without DSP cells"; false; fi
	mv $@.tmp $@

$(CORE_BUILD)/pnr-%.json: $(CORE_BUILD)/core_tile.json
	nextpnr-ecp5 --85k --package CABGA554 --speed $* --out-of-context --placer static \
	  --json $< --freq $(CORE_OOC_MHZ) --report $@.tmp --log $(CORE_BUILD)/pnr-$*.log
	grep -E "Max frequency for clock .*clk_core" $(CORE_BUILD)/pnr-$*.log | tail -1
	mv $@.tmp $@

ooc-core: $(CORE_BUILD)/cells-nodsp.txt $(CORE_BUILD)/pnr-8.json $(CORE_BUILD)/pnr-7.json
