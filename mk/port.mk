BUILD ?= build
PORT_BUILD := $(BUILD)/port

PORT_RTL := rtl/pkg/ctrl_pkg.sv \
            rtl/common/sync_bits.sv \
            rtl/port/port_core.sv \
            rtl/port/port_bank.sv \
            rtl/port/core_port.sv

.PHONY: lint-port lint-port-negative ooc-port ooc-port-8 ooc-port-7 ooc-port-negative

$(PORT_BUILD):
	mkdir -p $@

# waivers: package constants used by other areas, and the bank end fifo clear,
# which also passes a synchronizer so the load slot can tell that a port reset happened
$(PORT_BUILD)/waivers.vlt: mk/port.mk | $(PORT_BUILD)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv"' \
	  'lint_off -rule SYNCASYNCNET -file "*rtl/port/core_port.sv" -match "*fifo_clear_bank*"' > $@

lint-port: $(PORT_BUILD)/waivers.vlt lint-port-negative
	verilator --lint-only -Wall --top-module core_port $(PORT_BUILD)/waivers.vlt $(PORT_RTL)
	yosys -q -l $(PORT_BUILD)/lint_yosys.log \
	  -p 'read_slang $(PORT_RTL) --top core_port; hierarchy -check -top core_port; proc; check -assert'
	iverilog -g2012 -Wall -o $(PORT_BUILD)/core_port.vvp -s core_port $(PORT_RTL)

# every lint tool must reject a copy of the bank side with an undeclared signal and
# name it, so a missing tool cannot pass for a rejection
PORT_BROKEN := $(subst rtl/port/port_bank.sv,$(PORT_BUILD)/negative/port_bank.sv,$(PORT_RTL))

lint-port-negative: $(PORT_BUILD)/waivers.vlt
	mkdir -p $(PORT_BUILD)/negative
	sed 's/assign load_sent  = load_go \&\& req_ready\[load_bank\];/assign load_sent  = load_go \&\& req_taken[load_bank];/' \
	  rtl/port/port_bank.sv > $(PORT_BUILD)/negative/port_bank.sv
	! cmp -s rtl/port/port_bank.sv $(PORT_BUILD)/negative/port_bank.sv
	! verilator --lint-only -Wall --top-module core_port $(PORT_BUILD)/waivers.vlt $(PORT_BROKEN) \
	  > $(PORT_BUILD)/negative/verilator.log 2>&1
	grep -q req_taken $(PORT_BUILD)/negative/verilator.log
	! yosys -p 'read_slang $(PORT_BROKEN) --top core_port' > $(PORT_BUILD)/negative/yosys.log 2>&1
	grep -q req_taken $(PORT_BUILD)/negative/yosys.log
	! iverilog -g2012 -o $(PORT_BUILD)/negative/core_port.vvp -s core_port $(PORT_BROKEN) \
	  > $(PORT_BUILD)/negative/iverilog.log 2>&1
	grep -q req_taken $(PORT_BUILD)/negative/iverilog.log

# out of context at a third above each clock: clk_core 50 -> 67, clk_bank 75 -> 100
$(PORT_BUILD)/core_port.json: $(PORT_RTL) mk/port.mk | $(PORT_BUILD)
	yosys -q -l $(PORT_BUILD)/synth.log \
	  -p 'read_slang $(PORT_RTL) --top core_port' \
	  -p 'synth_ecp5 -nowidelut -top core_port -json $@.tmp' \
	  -p 'tee -q -o $(PORT_BUILD)/cells.txt stat'
	mv $@.tmp $@

$(PORT_BUILD)/clocks.py: mk/port.mk | $(PORT_BUILD)
	printf 'ctx.addClock("clk_core", 67)\nctx.addClock("clk_bank", 100)\n' > $@

ooc-port-8 ooc-port-7: ooc-port-%: $(PORT_BUILD)/core_port.json $(PORT_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed $* --out-of-context --placer static \
	  --json $(PORT_BUILD)/core_port.json --pre-pack $(PORT_BUILD)/clocks.py \
	  --report $(PORT_BUILD)/ooc_grade$*.json -l $(PORT_BUILD)/ooc_grade$*.log
	grep -E "Max frequency for clock" $(PORT_BUILD)/ooc_grade$*.log | tail -2

# nextpnr must fail the same netlist when the clocks are out of reach
$(PORT_BUILD)/clocks-negative.py: mk/port.mk | $(PORT_BUILD)
	printf 'ctx.addClock("clk_core", 400)\nctx.addClock("clk_bank", 400)\n' > $@

ooc-port-negative: $(PORT_BUILD)/core_port.json $(PORT_BUILD)/clocks-negative.py
	! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(PORT_BUILD)/core_port.json --pre-pack $(PORT_BUILD)/clocks-negative.py \
	  -l $(PORT_BUILD)/ooc_negative.log > /dev/null 2>&1
	grep -q "FAIL" $(PORT_BUILD)/ooc_negative.log

ooc-port: ooc-port-8 ooc-port-7 ooc-port-negative
