BUILD ?= build
BANK_BUILD := $(BUILD)/bank

BANK_RTL := rtl/pkg/ctrl_pkg.sv \
            rtl/bank/bank_pkg.sv \
            rtl/common/sync_bits.sv \
            rtl/bank/bank_dirty_array.sv \
            rtl/bank/bank_lru_array.sv \
            rtl/bank/bank_line_ram.sv \
            rtl/bank/bank_row_ram.sv \
            rtl/bank/bank_data_array.sv \
            rtl/bank/bank_tag_array.sv \
            rtl/bank/bank_lookup.sv \
            rtl/bank/bank_port_b.sv \
            rtl/bank/cache_bank.sv

.PHONY: lint-bank lint-bank-negative lint-bank-restore lint-ooc-seeds ooc-bank ooc-bank-8 ooc-bank-7 ooc-bank-negative \
        ooc-bank-seeds

$(BANK_BUILD):
	mkdir -p $@

# waivers: package items used by other areas
$(BANK_BUILD)/waivers.vlt: mk/bank.mk | $(BANK_BUILD)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv"' > $@

lint-bank: $(BANK_BUILD)/waivers.vlt lint-bank-negative
	verilator --lint-only -Wall --top-module cache_bank $(BANK_BUILD)/waivers.vlt $(BANK_RTL)
	yosys -q -l $(BANK_BUILD)/lint_yosys.log \
	  -p 'read_slang $(BANK_RTL) --top cache_bank; hierarchy -check -top cache_bank; proc; check -assert'
	iverilog -g2012 -Wall -o $(BANK_BUILD)/cache_bank.vvp -s cache_bank $(BANK_RTL)

# every lint tool must reject a copy of the bank with an undeclared signal and name it
BANK_BROKEN := $(subst rtl/bank/cache_bank.sv,$(BANK_BUILD)/negative/cache_bank.sv,$(BANK_RTL))

lint-bank-negative: $(BANK_BUILD)/waivers.vlt
	mkdir -p $(BANK_BUILD)/negative
	sed 's/assign req_ready    = grant;/assign req_ready    = grant_taken;/' \
	  rtl/bank/cache_bank.sv > $(BANK_BUILD)/negative/cache_bank.sv
	! cmp -s rtl/bank/cache_bank.sv $(BANK_BUILD)/negative/cache_bank.sv
	! verilator --lint-only -Wall --top-module cache_bank $(BANK_BUILD)/waivers.vlt $(BANK_BROKEN) \
	  > $(BANK_BUILD)/negative/verilator.log 2>&1
	grep -q grant_taken $(BANK_BUILD)/negative/verilator.log
	! yosys -p 'read_slang $(BANK_BROKEN) --top cache_bank' > $(BANK_BUILD)/negative/yosys.log 2>&1
	grep -q grant_taken $(BANK_BUILD)/negative/yosys.log
	! iverilog -g2012 -o $(BANK_BUILD)/negative/cache_bank.vvp -s cache_bank $(BANK_BROKEN) \
	  > $(BANK_BUILD)/negative/iverilog.log 2>&1
	grep -q grant_taken $(BANK_BUILD)/negative/iverilog.log

# The restore decodes are proved equal to the rule of the restore marks for every word,
# syndrome and buffered mask, and a copy whose decodes skip the upper bits of the unstored
# bytes must fail.
RESTORE_PROOF = yosys -q -l $(2) -p 'read_slang rtl/pkg/ctrl_pkg.sv $(1) \
  tests/formal/restore_decode.sv --top restore_decode_equiv; proc; chformal -lower; flatten; opt; \
  sat -verify -prove-asserts' > /dev/null 2>&1

lint-bank-restore: | $(BANK_BUILD)
	$(call RESTORE_PROOF,rtl/bank/bank_pkg.sv,$(BANK_BUILD)/restore_proof.log)
	grep -q "SAT proof finished - no model found: SUCCESS" $(BANK_BUILD)/restore_proof.log
	mkdir -p $(BANK_BUILD)/negative
	sed 's/ || (other & upto) == low && (other & ~upto) == (mask & ~upto);/ || (other \& upto) == low;/' \
	  rtl/bank/bank_pkg.sv > $(BANK_BUILD)/negative/bank_pkg.sv
	! cmp -s rtl/bank/bank_pkg.sv $(BANK_BUILD)/negative/bank_pkg.sv
	! $(call RESTORE_PROOF,$(BANK_BUILD)/negative/bank_pkg.sv,$(BANK_BUILD)/negative/restore_proof.log)
	grep -q "SAT proof finished - model found: FAIL" $(BANK_BUILD)/negative/restore_proof.log

# out of context at a third above clk_bank (75 -> 100 MHz)
$(BANK_BUILD)/cache_bank.json: $(BANK_RTL) mk/bank.mk | $(BANK_BUILD)
	yosys -q -l $(BANK_BUILD)/synth.log \
	  -p 'read_slang -D SYNTHESIS $(BANK_RTL) --top cache_bank' \
	  -p 'synth_ecp5 -nowidelut -top cache_bank -json $@.tmp' \
	  -p 'tee -q -o $(BANK_BUILD)/cells.txt stat'
	mv $@.tmp $@

ooc-bank-8 ooc-bank-7: ooc-bank-%: $(BANK_BUILD)/cache_bank.json
	nextpnr-ecp5 --85k --package CABGA554 --speed $* --out-of-context --placer static \
	  --json $(BANK_BUILD)/cache_bank.json --freq 100 \
	  --report $(BANK_BUILD)/ooc_grade$*.json -l $(BANK_BUILD)/ooc_grade$*.log
	grep -E "Max frequency for clock|DP16KD:|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" \
	  $(BANK_BUILD)/ooc_grade$*.log | tail -5

# the default seed and seeds 1 to 5 on both grades side by side, with the mean of each grade
OOC_SEED_JOBS ?= 12

# the table is made from two logs and refused when one of them has only a placement figure
lint-ooc-seeds: | $(BANK_BUILD)
	rm -rf $(BANK_BUILD)/seeds_check && mkdir -p $(BANK_BUILD)/seeds_check
	printf '%s\n' "Info: Max frequency for clock 'clk_bank': 120.00 MHz (PASS at 100.00 MHz)" \
	  "Info: Routing complete." "Info: Max frequency for clock 'clk_bank': 90.50 MHz (FAIL at 100.00 MHz)" \
	  > $(BANK_BUILD)/seeds_check/grade8_seed1.log
	printf '%s\n' "Info: Routing complete." \
	  "Info: Max frequency for clock 'clk_bank': 80.25 MHz (FAIL at 100.00 MHz)" \
	  > $(BANK_BUILD)/seeds_check/grade8_seed2.log
	python3 flow/ooc_seeds.py --parse-only --json none --out $(BANK_BUILD)/seeds_check \
	  --grades 8 --seeds 1 2 | grep -q '| 8 | 90.50 | 80.25 | 85.4 |'
	printf '%s\n' "Info: Max frequency for clock 'clk_bank': 80.25 MHz (FAIL at 100.00 MHz)" \
	  > $(BANK_BUILD)/seeds_check/grade8_seed2.log
	! python3 flow/ooc_seeds.py --parse-only --json none --out $(BANK_BUILD)/seeds_check \
	  --grades 8 --seeds 1 2 > /dev/null 2>&1

ooc-bank-seeds: $(BANK_BUILD)/cache_bank.json
	mkdir -p $(BANK_BUILD)/seeds
	set -o pipefail; python3 flow/ooc_seeds.py --json $< --out $(BANK_BUILD)/seeds --jobs $(OOC_SEED_JOBS) \
	  | tee $(BANK_BUILD)/seeds/table.md

# nextpnr must fail the same netlist when the clock is out of reach
ooc-bank-negative: $(BANK_BUILD)/cache_bank.json
	! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(BANK_BUILD)/cache_bank.json --freq 400 \
	  -l $(BANK_BUILD)/ooc_negative.log > /dev/null 2>&1
	grep -q "FAIL" $(BANK_BUILD)/ooc_negative.log

ooc-bank: ooc-bank-8 ooc-bank-7 ooc-bank-negative

# The bank with its crossing, so that the paths from the crossing's answer register into the
# bank are timed: clk_bank at 100 MHz and clk_sdram at 133 MHz, a third above their own.
BANK_UNIT_RTL := $(filter-out rtl/bank/cache_bank.sv,$(BANK_RTL)) rtl/sdram/sdram_pkg.sv \
                 rtl/common/async_fifo.sv rtl/sdram/answer_queue.sv rtl/sdram/bank_crossing.sv \
                 rtl/bank/cache_bank.sv flow/bank_unit.sv

.PHONY: ooc-bank-unit

$(BANK_BUILD)/bank_unit.json: $(BANK_UNIT_RTL) mk/bank.mk | $(BANK_BUILD)
	yosys -q -l $(BANK_BUILD)/unit_synth.log \
	  -p 'read_slang -D SYNTHESIS $(BANK_UNIT_RTL) --top bank_unit' \
	  -p 'synth_ecp5 -nowidelut -top bank_unit -json $@.tmp'
	mv $@.tmp $@

ooc-bank-unit: $(BANK_BUILD)/bank_unit.json
	printf '%s\n' 'FREQUENCY PORT "clk_bank" 100 MHz;' 'FREQUENCY PORT "clk_sdram" 133 MHz;' \
	  > $(BANK_BUILD)/unit_clocks.lpf
	status=0; \
	for grade in 8 7; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $$grade --out-of-context --placer static \
	    --json $< --lpf $(BANK_BUILD)/unit_clocks.lpf --lpf-allow-unconstrained \
	    --log $(BANK_BUILD)/unit_$$grade.log > /dev/null 2>&1 || status=1; \
	  grep -E "Max frequency|TRELLIS_COMB:" $(BANK_BUILD)/unit_$$grade.log | tail -3; \
	  for clock in clk_bank clk_sdram; do \
	    grep -Eq "Max frequency for clock +'$$clock': .*PASS" $(BANK_BUILD)/unit_$$grade.log \
	      || { echo "FAIL ooc-bank-unit: no passing figure for $$clock on grade $$grade"; status=1; }; \
	  done; \
	done; \
	exit $$status
