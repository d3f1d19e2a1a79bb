ETH_BUILD := build/eth

ETH_RTL := rtl/pkg/ctrl_pkg.sv rtl/host/host_pkg.sv rtl/eth/eth_pkg.sv rtl/common/sync_bits.sv \
           rtl/common/reset_sync.sv rtl/eth/eth_handshake.sv rtl/eth/eth_buffer_ram.sv \
           rtl/eth/eth_rx.sv rtl/eth/eth_tx.sv rtl/eth/eth_mdio.sv rtl/eth/eth_mac.sv
# cell port lists: the testbench models for verilator, yosys's library for slang and iverilog
ETH_MODELS := tests/models/ecp5_prims.sv
ETH_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5

.PHONY: lint-eth lint-eth-negative lint-eth-budget ooc-eth

$(ETH_BUILD)/waivers.vlt: mk/eth.mk
	mkdir -p $(ETH_BUILD)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ctrl_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ctrl_pkg.sv"' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/host/host_pkg.sv"' \
	  'lint_off -file "*$(ETH_MODELS)"' > $@

# $(1) file list, $(2) output directory
define eth_lint
	mkdir -p $(2)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module eth_mac \
	  $(ETH_BUILD)/waivers.vlt $(1) -v $(ETH_MODELS)
	yosys -q -l $(2)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS -v $(ETH_ECP5)/cells_bb.v --top eth_mac $(1); hierarchy -check -top eth_mac"
	iverilog -g2012 -s eth_mac -o $(2)/eth_mac.vvp -I $(ETH_ECP5) \
	  -l $(ETH_ECP5)/cells_bb.v -l $(ETH_ECP5)/common_sim.vh $(1)
endef

lint-eth: $(ETH_BUILD)/waivers.vlt lint-eth-negative
	$(call eth_lint,$(ETH_RTL),$(ETH_BUILD)/lint)

# each tool must refuse a copy of the MAC that reads an undeclared signal and
# name it, so a tool that is missing or reads nothing cannot pass for a refusal
ETH_BROKEN := $(subst rtl/eth/eth_mac.sv,$(ETH_BUILD)/negative/eth_mac.sv,$(ETH_RTL))

lint-eth-negative: $(ETH_BUILD)/waivers.vlt
	mkdir -p $(ETH_BUILD)/negative
	sed 's/assign accept        = buf_req_valid \&\& buf_req_ready;/assign accept = buf_req_valid \&\& granted;/' \
	  rtl/eth/eth_mac.sv > $(ETH_BUILD)/negative/eth_mac.sv
	! cmp -s rtl/eth/eth_mac.sv $(ETH_BUILD)/negative/eth_mac.sv
	! verilator --lint-only -Wall --timescale 1ns/1ps --top-module eth_mac $(ETH_BUILD)/waivers.vlt \
	  $(ETH_BROKEN) -v $(ETH_MODELS) > $(ETH_BUILD)/negative/verilator.log 2>&1
	grep -q granted $(ETH_BUILD)/negative/verilator.log
	! yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang -D SYNTHESIS \
	  -v $(ETH_ECP5)/cells_bb.v --top eth_mac $(ETH_BROKEN)" > $(ETH_BUILD)/negative/yosys.log 2>&1
	grep -q granted $(ETH_BUILD)/negative/yosys.log
	! iverilog -g2012 -s eth_mac -o $(ETH_BUILD)/negative/eth_mac.vvp -I $(ETH_ECP5) \
	  -l $(ETH_ECP5)/cells_bb.v -l $(ETH_ECP5)/common_sim.vh $(ETH_BROKEN) \
	  > $(ETH_BUILD)/negative/iverilog.log 2>&1
	grep -q granted $(ETH_BUILD)/negative/iverilog.log

# The RGMII budget passes in check-io-budget; here it must refuse a TXC
# aligned with the data and a copy of the receive side with other input delays.
lint-eth-budget:
	mkdir -p $(ETH_BUILD)/budget
	sed 's/DEL_MODE("SCLK_CENTERED")/DEL_MODE("USER_DEFINED")/' rtl/eth/eth_rx.sv \
	  > $(ETH_BUILD)/budget/eth_rx.sv
	! cmp -s rtl/eth/eth_rx.sv $(ETH_BUILD)/budget/eth_rx.sv
	@if python3 flow/io_budget.py --pins doc/pins.rst --rgmii-phase 0 > $(ETH_BUILD)/budget/phase.log; then \
	  echo "io_budget passed a TXC at 0 degrees"; exit 1; fi
	grep -q "negative rgmii margin" $(ETH_BUILD)/budget/phase.log
	@if python3 flow/io_budget.py --pins doc/pins.rst --rgmii-rtl $(ETH_BUILD)/budget/eth_rx.sv \
	  > $(ETH_BUILD)/budget/delay.log; then \
	  echo "io_budget passed RGMII input delays in USER_DEFINED mode"; exit 1; fi
	grep -q "USER_DEFINED" $(ETH_BUILD)/budget/delay.log
	@echo "io_budget refused a TXC at 0 degrees and USER_DEFINED input delays, as it must"

# Out of context at a third above each clock: clk_tx and the RX clock 167 MHz,
# clk_core 67 MHz. The twelve RGMII pins of port 0 are placed from the pin file
# with I/O buffers inserted by synthesis, because a DELAYG must sit on a pad;
# the other ports stay fabric ports, hence --lpf-allow-unconstrained. The
# RX clock is named after its pad's output net, which the script looks up.
# Out of context no clock reaches the global network, so hold is not judged.
ETH_OOC := $(ETH_BUILD)/ooc
ETH_PINS := 12
ETH_IOLOGIC := 11
ETH_EBR := 6
# clk_tx90 drives only the TXC output cell and times no path
ETH_CLOCKS := 3
ETH_PADS := rgmii_rxc rgmii_rx_ctl rgmii_rxd rgmii_txc rgmii_tx_ctl rgmii_txd

$(ETH_OOC)/eth_mac.json: $(ETH_RTL) mk/eth.mk
	mkdir -p $(ETH_OOC)
	yosys -q -l $(ETH_OOC)/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS -v $(ETH_ECP5)/cells_bb.v --top eth_mac $(ETH_RTL); hierarchy -top eth_mac; \
	  iopadmap -bits -inpad IB O:I -outpad OB I:O $(addprefix eth_mac/w:,$(ETH_PADS)); \
	  synth_ecp5 -noiopad -nowidelut -top eth_mac -json $@; tee -o $(ETH_OOC)/stat.txt stat"

$(ETH_OOC)/clocks.py: mk/eth.mk
	mkdir -p $(ETH_OOC)
	printf '%s\n' 'ctx.addClock("clk_core", 67)' 'ctx.addClock("clk_tx", 167)' \
	  'ctx.addClock("clk_tx90", 167)' \
	  'pads = []' 'for name, cell in ctx.cells:' \
	  '    if cell.type == "TRELLIS_IO" and name.startswith("rgmii_rxc"):' \
	  '        pads.append(cell.ports["O"].net.name)' \
	  'assert len(pads) == 1, "no single pad for rgmii_rxc"' \
	  'ctx.addClock(pads[0], 167)' > $@

ooc-eth: $(ETH_OOC)/eth_mac.json $(ETH_OOC)/clocks.py
	grep -E '^(LOCATE COMP|IOBUF PORT) "rgmii0_(rxc|rx_ctl|rxd|txc|tx_ctl|txd)' constraints/ctrl_top.lpf \
	  | sed 's/rgmii0_/rgmii_/' > $(ETH_OOC)/pins.lpf
	test $$(grep -c '^LOCATE COMP' $(ETH_OOC)/pins.lpf) -eq $(ETH_PINS)
	status=0; \
	for grade in 8 7; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $$grade --out-of-context --placer static \
	    --json $(ETH_OOC)/eth_mac.json --lpf $(ETH_OOC)/pins.lpf --lpf-allow-unconstrained \
	    --pre-pack $(ETH_OOC)/clocks.py --report $(ETH_OOC)/report_$$grade.json \
	    --log $(ETH_OOC)/pnr_$$grade.log > /dev/null 2>&1; \
	  grep -q "Routing complete" $(ETH_OOC)/pnr_$$grade.log \
	    || { echo "FAIL ooc-eth: grade $$grade was not routed"; status=1; }; \
	  grep "Max frequency for clock" $(ETH_OOC)/pnr_$$grade.log \
	    | awk -F"'" '{ last[$$2] = $$0 } END { for (c in last) print last[c] }' | sort \
	    > $(ETH_OOC)/fmax_$$grade.txt; \
	  test $$(wc -l < $(ETH_OOC)/fmax_$$grade.txt) -eq $(ETH_CLOCKS) \
	    || { echo "FAIL ooc-eth: grade $$grade reports other than $(ETH_CLOCKS) clocks"; status=1; }; \
	  if [ $$grade = 8 ] && grep -q FAIL $(ETH_OOC)/fmax_$$grade.txt; then \
	    echo "FAIL ooc-eth: a clock misses its target on grade 8"; status=1; fi; \
	  test $$(grep -c "constrained to Bel" $(ETH_OOC)/pnr_$$grade.log) -eq $(ETH_PINS) \
	    || { echo "FAIL ooc-eth: grade $$grade places other than $(ETH_PINS) pins from the pin file"; status=1; }; \
	  grep -Eq "IOLOGIC: +$(ETH_IOLOGIC)/" $(ETH_OOC)/pnr_$$grade.log \
	    || { echo "FAIL ooc-eth: grade $$grade uses other than $(ETH_IOLOGIC) IOLOGIC"; status=1; }; \
	  grep -Eq "DP16KD: +$(ETH_EBR)/" $(ETH_OOC)/pnr_$$grade.log \
	    || { echo "FAIL ooc-eth: grade $$grade uses other than $(ETH_EBR) DP16KD"; status=1; }; \
	  echo "grade $$grade:"; \
	  grep -E "IOLOGIC:|TRELLIS_FF:|TRELLIS_COMB:|DP16KD:|TRELLIS_RAMW:" $(ETH_OOC)/pnr_$$grade.log; \
	  sed 's/^[A-Za-z]*: //' $(ETH_OOC)/fmax_$$grade.txt; \
	  echo "hold violations (clocks on fabric routing): $$(grep -c 'Hold/min time violation' $(ETH_OOC)/pnr_$$grade.log)"; \
	done; \
	exit $$status
