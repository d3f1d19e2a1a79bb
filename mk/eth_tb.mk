ETH_TB_BUILD := build/tests/eth
ETH_TB_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -CFLAGS -O1

ETH_TB_MODELS := tests/models/eth_model_pkg.sv tests/models/rgmii_phy.sv tests/models/mdio_phy.sv
ETH_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/host/host_pkg.sv rtl/eth/eth_pkg.sv rtl/common/sync_bits.sv \
              rtl/common/reset_sync.sv $(filter-out rtl/eth/eth_pkg.sv,$(sort $(wildcard rtl/eth/*.sv)))
ETH_TB_SOURCES := tests/models/ecp5_prims.sv $(ETH_TB_MODELS) tests/tb/eth/eth_mac_tb.sv \
                  tests/tb/eth/eth_mac_tests.svh tests/tb/eth/checks.svh

ETH_MODEL_TESTS := pass:tb_eth_model_loopback:1 pass:tb_eth_model_loopback:2 \
                   pass:tb_eth_model_checker:1 pass:tb_eth_model_mdio:1 pass:tb_eth_env:1
ETH_MODEL_FAULTS := fault:tb_eth_model_loopback:checker_crc fault:tb_eth_model_loopback:checker_drop \
                    fault:tb_eth_model_loopback:drop_expected fault:tb_eth_env:env_drop

ETH_TESTS := registers rx_frames rx_line_rate rx_errors rx_full release_race same_cycle buffer_stream tx_frames \
             tx_line_rate tx_queue line_rate_both irq reset_edges \
             mdio phy_pins rx_clock_loss rx_clock_slow rst_rx rst_tx rst_core drift counters
ETH_TB_TESTS := $(foreach test,$(ETH_TESTS),pass:tb_eth_$(test):1) \
                $(foreach seed,2 3,$(foreach test,rx_frames rx_errors release_race drift,pass:tb_eth_$(test):$(seed)))

# each class of check sees a planted bad expectation once
ETH_TB_FAULTS := fault:tb_eth_tx_frames:checker_crc fault:tb_eth_tx_frames:checker_drop \
                 fault:tb_eth_tx_frames:latency fault:tb_eth_tx_line_rate:gap_min \
                 fault:tb_eth_rx_frames:ref_fcs fault:tb_eth_rx_frames:ref_ring_byte \
                 fault:tb_eth_rx_frames:ref_counter fault:tb_eth_rx_full:ref_full \
                 fault:tb_eth_irq:ref_irq fault:tb_eth_registers:ref_buffer \
                 fault:tb_eth_mdio:mdio_data fault:tb_eth_phy_pins:phy_reset_pin \
                 fault:tb_eth_rx_clock_loss:status_loss fault:tb_eth_rx_clock_slow:status_slow \
                 fault:tb_eth_rst_tx:tx_abort_count \
                 fault:tb_eth_counters:ref_counter_clear fault:tb_eth_drift:ref_ring_byte \
                 fault:tb_eth_release_race:release_cycle fault:tb_eth_buffer_stream:stream_word \
                 fault:tb_eth_reset_edges:first_cycle fault:tb_eth_line_rate_both:gap_min \
                 fault:tb_eth_release_race:tail_latency fault:tb_eth_mdio:mdio_window \
                 fault:tb_eth_same_cycle:same_cycle fault:tb_eth_rx_full:head_latency

ETH_TB_LONG := $(foreach test,$(ETH_TESTS),$(foreach seed,2 3 4 5 6 7 8 9,pass:tb_eth_$(test):$(seed)))

.PHONY: sim-eth release-eth

$(ETH_TB_BUILD)/eth_model_tb: $(ETH_TB_MODELS) tests/tb/top/eth_env.sv tests/tb/eth/eth_model_tb.sv \
                              tests/tb/eth/checks.svh mk/eth_tb.mk
	@mkdir -p $(ETH_TB_BUILD)
	$(ETH_TB_VERILATOR) --top-module eth_model_tb -Itests/tb/eth --Mdir $(ETH_TB_BUILD)/model_obj -o ../eth_model_tb \
	  $(ETH_TB_MODELS) tests/tb/top/eth_env.sv tests/tb/eth/eth_model_tb.sv \
	  > $(ETH_TB_BUILD)/model_verilate.log 2>&1 \
	  || { grep -E "%Error" $(ETH_TB_BUILD)/model_verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

$(ETH_TB_BUILD)/eth_mac_tb: $(ETH_TB_RTL) $(ETH_TB_SOURCES) mk/eth_tb.mk
	$(call tests_require,rtl/eth/eth_mac.sv)
	@mkdir -p $(ETH_TB_BUILD)
	$(ETH_TB_VERILATOR) --top-module eth_mac_tb -Itests/tb/eth --Mdir $(ETH_TB_BUILD)/mac_obj \
	  -o ../eth_mac_tb $(ETH_TB_RTL) $(filter %.sv,$(ETH_TB_SOURCES)) \
	  > $(ETH_TB_BUILD)/mac_verilate.log 2>&1 \
	  || { grep -E "%Error" $(ETH_TB_BUILD)/mac_verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

$(ETH_TB_BUILD)/eth_env_tb: $(ETH_TB_RTL) $(ETH_TB_SOURCES) tests/tb/top/eth_env.sv \
                            tests/tb/eth/eth_env_tb.sv mk/eth_tb.mk
	$(call tests_require,rtl/eth/eth_mac.sv)
	@mkdir -p $(ETH_TB_BUILD)
	$(ETH_TB_VERILATOR) --top-module eth_env_tb -Itests/tb/eth --Mdir $(ETH_TB_BUILD)/env_obj -o ../eth_env_tb \
	  $(ETH_TB_RTL) tests/models/ecp5_prims.sv $(ETH_TB_MODELS) tests/tb/top/eth_env.sv \
	  tests/tb/eth/eth_env_tb.sv > $(ETH_TB_BUILD)/env_verilate.log 2>&1 \
	  || { grep -E "%Error" $(ETH_TB_BUILD)/env_verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

# ETH_TB_PLANT=<fault> runs every test with one planted fault of the testbench, so they fail
ETH_TB_PLANT ?=

# both lists run whatever the first one gives, and either failing fails the target
sim-eth: $(ETH_TB_BUILD)/eth_model_tb $(ETH_TB_BUILD)/eth_mac_tb $(ETH_TB_BUILD)/eth_env_tb
	@status=0; \
	export ETH_TB_OPTIONS="$(if $(ETH_TB_PLANT),+fault=$(ETH_TB_PLANT))"; \
	tests/tb/eth/run.sh $(ETH_TB_BUILD)/eth_model_tb $(ETH_TB_BUILD)/model_logs \
	  $(ETH_MODEL_TESTS) $(ETH_MODEL_FAULTS) || status=1; \
	tests/tb/eth/run.sh $(ETH_TB_BUILD)/eth_mac_tb $(ETH_TB_BUILD)/mac_logs \
	  $(ETH_TB_TESTS) $(ETH_TB_FAULTS) || status=1; \
	tests/tb/eth/run.sh $(ETH_TB_BUILD)/eth_env_tb $(ETH_TB_BUILD)/env_logs \
	  pass:tb_eth_env_echo:1 fault:tb_eth_env_echo:env_echo || status=1; \
	exit $$status

release-eth: $(ETH_TB_BUILD)/eth_mac_tb
	ETH_TB_OPTIONS="+rounds=8 +limit_us=60000" \
	  tests/tb/eth/run.sh $(ETH_TB_BUILD)/eth_mac_tb $(ETH_TB_BUILD)/long_logs $(ETH_TB_LONG)

# each row of tests/tb/eth/mutants.tsv mutates a copy of one MAC file, and the named test must
# fail on it; a mutation that no longer lands fails as well
.PHONY: release-eth-mutants

release-eth-mutants: $(ETH_TB_RTL) $(ETH_TB_SOURCES) tests/tb/eth/mutants.tsv
	@status=0; \
	while IFS=$$'\t' read -r name file expression test; do \
	  case $$name in '#'*|'') continue ;; esac; \
	  dir=$(ETH_TB_BUILD)/mutant/$$name; mkdir -p $$dir; \
	  sed "$$expression" $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then \
	    echo "FAIL mutant $$name does not land in $$file"; status=1; continue; fi; \
	  rtl=$$(echo $(ETH_TB_RTL) | sed "s|$$file|$$dir/$$(basename $$file)|"); \
	  $(ETH_TB_VERILATOR) --top-module eth_mac_tb -Itests/tb/eth --Mdir $$dir/obj -o ../eth_mac_tb \
	    $$rtl $(filter %.sv,$(ETH_TB_SOURCES)) > $$dir/verilate.log 2>&1 \
	    || { echo "FAIL mutant $$name does not build"; status=1; continue; }; \
	  tests/tb/eth/run.sh $$dir/eth_mac_tb $$dir/logs mutant:$$test:$$name || status=1; \
	done < tests/tb/eth/mutants.tsv; \
	exit $$status

release-eth: release-eth-mutants
