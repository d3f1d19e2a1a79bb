NETLIST_BUILD := build/netlist
NETLIST_LIMIT_US ?= 60

# The synthesized image as verilog, redone whenever make synth redoes the json. The units
# are flattened into the top as nextpnr does, so every cell is named by its instance path.
$(NETLIST_BUILD)/ctrl_top.v: build/top/ctrl_top.json mk/netlist.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(NETLIST_BUILD)/write_verilog.log \
	  -p "read_json $<; hierarchy -top ctrl_top; setattr -mod -unset keep_hierarchy; flatten; \
	      hierarchy -top ctrl_top; write_verilog -noattr $@.tmp"
	@test "$$(grep -c '^module' $@.tmp)" = 1 \
	  || { echo "FAIL netlist: $@ has more than the top module"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(NETLIST_BUILD)/cells.txt: $(NETLIST_BUILD)/ctrl_top.v
	grep -oE '^  [A-Z][A-Z0-9_]* ' $< | sort | uniq -c | sort -rn > $@

# planted fault: bit 0 of the register bus response register takes the inverse of its
# input, so every register read, the ID first, returns bit 0 flipped
NETLIST_PLANTED := $(NETLIST_BUILD)/negative/ctrl_top.v

$(NETLIST_PLANTED): $(NETLIST_BUILD)/ctrl_top.v mk/netlist.mk
	@mkdir -p $(dir $@)
	sed 's/^    \.DI(\\host_side\.bus\.answer \[1\]),$$/    .DI(~\\host_side.bus.answer [1]),/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 1 \
	  || { echo "FAIL release-netlist-smoke negative: the input of response bit 0 was not found" \
	            "in $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# for the rtl, bit 0 of the chip identifier cleared in a copy of sysctl
NETLIST_RTL_PLANTED := $(NETLIST_BUILD)/rtl_negative/sysctl.sv
NETLIST_RTL_NEGATIVE := $(patsubst rtl/host/sysctl.sv,$(NETLIST_RTL_PLANTED),$(FOURSTATE_RTL))

$(NETLIST_RTL_PLANTED): rtl/host/sysctl.sv mk/netlist.mk
	@mkdir -p $(dir $@)
	sed "s/CHIP_ID = 32'h5256_3601;/CHIP_ID = 32'h5256_3600;/" $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 1 \
	  || { echo "FAIL release-netlist-smoke negative: CHIP_ID was not found in $<"; \
	       rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# the netlist gives the ddr cells a GSR parameter, which the four-state copy lacks
$(NETLIST_BUILD)/ecp5_ddr.sv: $(FOURSTATE_BUILD)/ecp5_ddr.sv mk/netlist.mk
	@mkdir -p $(dir $@)
	sed 's/^module \(ODDRX1F\|IDDRX1F\) (/module \1 #(parameter GSR = "ENABLED") (/' $< > $@.tmp
	@test "$$(grep -c '^module .* #(parameter GSR' $@.tmp)" = 2 \
	  || { echo "FAIL release-netlist-smoke: ODDRX1F and IDDRX1F headers not found in $<"; \
	       rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Cells come from yosys's library through the patched copy of common_sim.vh that the
# four-state run builds. The library declares DP16KD and MULT18X18D without behaviour,
# so the testbench has its own, and the four-state run gives the ddr cells and the pll.
NETLIST_SOURCES := tests/tb/netlist/netlist_tb.sv tests/models/qspi_host.sv \
                   tests/tb/fourstate/pll_model.sv $(NETLIST_BUILD)/ecp5_ddr.sv
NETLIST_CELL_MODELS := tests/tb/netlist/dp16kd.sv tests/tb/netlist/mult18x18d.sv \
                       $(FOURSTATE_CELLS)/ccu2c_sim.vh

# $(1) run name, $(2) design files
define netlist_build
$(NETLIST_BUILD)/$(1)/netlist.vvp: $(2) $(NETLIST_SOURCES) $(FOURSTATE_BUILD)/common_sim.vh \
                                   tests/tb/netlist/dp16kd.sv tests/tb/netlist/mult18x18d.sv \
                                   mk/netlist.mk
	@mkdir -p $$(dir $$@)
	iverilog -g2012 -o $$@ -s netlist_tb -I $(FOURSTATE_CELLS) \
	  -l $(FOURSTATE_BUILD)/common_sim.vh $(addprefix -l ,$(NETLIST_CELL_MODELS)) \
	  $(NETLIST_SOURCES) $(2) > $(NETLIST_BUILD)/$(1)/iverilog.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(NETLIST_BUILD)/$(1)/iverilog.log | head -20; \
	       echo "FAIL release-netlist-smoke: the $(1) testbench does not build"; \
	       echo "0 passed, 1 failed"; exit 1; }
endef

$(eval $(call netlist_build,rtl,$(FOURSTATE_RTL)))
$(eval $(call netlist_build,gates,$(NETLIST_BUILD)/ctrl_top.v))
$(eval $(call netlist_build,negative,$(NETLIST_PLANTED)))
$(eval $(call netlist_build,rtl_negative,$(NETLIST_RTL_NEGATIVE)))

# $(1) run name, $(2) plusargs
define netlist_run
	@start=$$(date +%s); \
	vvp -n $(NETLIST_BUILD)/$(1)/netlist.vvp +limit_us=$(NETLIST_LIMIT_US) $(2) \
	  > $(NETLIST_BUILD)/$(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL|NOTE)|passed, .* failed|fatal|error" $(NETLIST_BUILD)/$(1)/sim.log \
	  > $(NETLIST_BUILD)/$(1)/summary.txt; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(NETLIST_BUILD)/$(1)/summary.txt; \
	sed 's/^/$(1): /' $(NETLIST_BUILD)/$(1)/summary.txt; \
	echo $$status > $(NETLIST_BUILD)/$(1)/status
endef

.PHONY: release-netlist-smoke release-netlist-smoke-negative

# Icarus takes about 13 minutes to elaborate a netlist, so both netlists are built side
# by side before the negative run.
NETLIST_JOBS ?= 2

# the flipped bit must fail the ID check by name, on the netlist and on the rtl
release-netlist-smoke-negative:
	$(MAKE) --no-print-directory -j$(NETLIST_JOBS) $(NETLIST_BUILD)/negative/netlist.vvp \
	  $(NETLIST_BUILD)/gates/netlist.vvp $(NETLIST_BUILD)/rtl_negative/netlist.vvp
	$(call netlist_run,negative,+stop_after=id)
	$(call netlist_run,rtl_negative,+stop_after=id)
	@for run in negative rtl_negative; do \
	  if [ "$$(cat $(NETLIST_BUILD)/$$run/status)" = 0 ]; then \
	    echo "FAIL release-netlist-smoke negative: the $$run run passed with ID bit 0 flipped"; \
	    exit 1; fi; \
	  grep -q "^FAIL ID after reset: 10000000 reads 52563600" $(NETLIST_BUILD)/$$run/sim.log \
	  || { echo "FAIL release-netlist-smoke negative: the $$run run failed without reading ID" \
	            "as 52563600"; exit 1; }; \
	done
	@echo "PASS release-netlist-smoke negative: the flipped bit fails the ID check on netlist and rtl"

# the same testbench on the rtl and on the netlist, both must pass
release-netlist-smoke: release-netlist-smoke-negative
	$(MAKE) --no-print-directory $(NETLIST_BUILD)/gates/netlist.vvp $(NETLIST_BUILD)/rtl/netlist.vvp \
	  $(NETLIST_BUILD)/cells.txt
	@iverilog -V 2>&1 | head -1
	@yosys -V
	@cat $(NETLIST_BUILD)/cells.txt
	$(call netlist_run,rtl,)
	$(call netlist_run,gates,)
	@for run in rtl gates; do \
	  grep -q "^[0-9]* passed, 0 failed" $(NETLIST_BUILD)/$$run/sim.log \
	    && [ "$$(cat $(NETLIST_BUILD)/$$run/status)" = 0 ] \
	  || { echo "FAIL release-netlist-smoke on the $$run (log in $(NETLIST_BUILD)/$$run/sim.log)"; \
	       failed=1; }; \
	done; \
	[ -z "$$failed" ] || exit 1
	@echo "PASS release-netlist-smoke: rtl and netlist pass the same checks"
