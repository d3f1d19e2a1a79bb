HOST_BUILD := build/host

HOST_RTL := rtl/pkg/ctrl_pkg.sv \
            rtl/common/sync_bits.sv \
            rtl/host/host_pkg.sv \
            rtl/host/qspi_target.sv \
            rtl/host/qspi_bridge.sv \
            rtl/host/regbus.sv \
            rtl/host/sysctl.sv \
            rtl/host/timer.sv \
            rtl/host/semaphores.sv \
            rtl/host/cache_control.sv \
            rtl/host/latency_monitor.sv \
            rtl/host/host.sv

.PHONY: lint-host lint-host-negative ooc-host ooc-host-8 ooc-host-7

# waivers: package constants used only by other areas (the target numbers of the
# DIO and the MACs by ctrl_top), and rst_core sampled on qspi_sclk as the status
# byte's reset bit
$(HOST_BUILD)/waivers.vlt: mk/host.mk
	mkdir -p $(HOST_BUILD)
	printf '`verilator_config\n' > $@
	printf 'lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"\n' >> $@
	printf 'lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv"\n' >> $@
	printf 'lint_off -rule UNUSEDPARAM -file "*rtl/host/host_pkg.sv" -match "*TARGET_*"\n' >> $@
	printf 'lint_off -rule SYNCASYNCNET -file "*rtl/host/host.sv" -match "*rst_core*"\n' >> $@

lint-host: $(HOST_BUILD)/waivers.vlt lint-host-negative
	verilator --lint-only -Wall $(HOST_BUILD)/waivers.vlt $(HOST_RTL) --top-module host
	yosys -q -l $(HOST_BUILD)/lint_yosys.log \
	  -p "read_slang $(HOST_RTL) --top host; hierarchy -check -top host; proc; check -assert"
	iverilog -g2012 -o $(HOST_BUILD)/lint.vvp -s host $(HOST_RTL)

# each lint tool must reject a copy of the bus with an undeclared signal,
# and name that signal, so a missing tool cannot pass for a rejection
HOST_BROKEN := $(subst rtl/host/regbus.sv,$(HOST_BUILD)/negative/regbus.sv,$(HOST_RTL))

lint-host-negative: $(HOST_BUILD)/waivers.vlt
	mkdir -p $(HOST_BUILD)/negative
	sed 's/assign free = !busy || done;/assign free = !busy || finished;/' rtl/host/regbus.sv \
	  > $(HOST_BUILD)/negative/regbus.sv
	! cmp -s rtl/host/regbus.sv $(HOST_BUILD)/negative/regbus.sv
	! verilator --lint-only -Wall $(HOST_BUILD)/waivers.vlt $(HOST_BROKEN) --top-module host \
	  > $(HOST_BUILD)/negative/verilator.log 2>&1
	grep -q finished $(HOST_BUILD)/negative/verilator.log
	! yosys -p "read_slang $(HOST_BROKEN) --top host" > $(HOST_BUILD)/negative/yosys.log 2>&1
	grep -q finished $(HOST_BUILD)/negative/yosys.log
	! iverilog -g2012 -o $(HOST_BUILD)/negative/lint.vvp -s host $(HOST_BROKEN) \
	  > $(HOST_BUILD)/negative/iverilog.log 2>&1
	grep -q finished $(HOST_BUILD)/negative/iverilog.log

# out of context at a third above each clock: clk_core 50 -> 67, qspi_sclk 25 -> 33
$(HOST_BUILD)/host.json: $(HOST_RTL)
	mkdir -p $(HOST_BUILD)
	yosys -q -l $(HOST_BUILD)/synth.log \
	  -p "read_slang $(HOST_RTL) --top host; synth_ecp5 -nowidelut -top host -json $@; stat"

$(HOST_BUILD)/clocks.py: mk/host.mk
	mkdir -p $(HOST_BUILD)
	printf 'ctx.addClock("clk_core", 67)\nctx.addClock("qspi_sclk", 33)\n' > $@

ooc-host-8 ooc-host-7: ooc-host-%: $(HOST_BUILD)/host.json $(HOST_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed $* --out-of-context --placer static \
	  --json $(HOST_BUILD)/host.json --pre-pack $(HOST_BUILD)/clocks.py \
	  --report $(HOST_BUILD)/ooc_grade$*.json -l $(HOST_BUILD)/ooc_grade$*.log

ooc-host: ooc-host-8 ooc-host-7
