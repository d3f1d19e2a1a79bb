ETH_TB_BUILD := build/tests/eth
ETH_TB_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -CFLAGS -O1

ETH_MODELS := tests/models/eth_model_pkg.sv tests/models/rgmii_phy.sv tests/models/mdio_phy.sv

ETH_MODEL_TESTS := pass:tb_eth_model_loopback:1 pass:tb_eth_model_loopback:2 \
                   pass:tb_eth_model_checker:1 pass:tb_eth_model_mdio:1
ETH_MODEL_FAULTS := fault:tb_eth_model_loopback:checker_crc fault:tb_eth_model_loopback:checker_drop \
                    fault:tb_eth_model_loopback:drop_expected

.PHONY: sim-eth

$(ETH_TB_BUILD)/eth_model_tb: $(ETH_MODELS) tests/tb/eth/eth_model_tb.sv mk/eth_tb.mk
	@mkdir -p $(ETH_TB_BUILD)
	$(ETH_TB_VERILATOR) --top-module eth_model_tb --Mdir $(ETH_TB_BUILD)/model_obj -o ../eth_model_tb \
	  $(ETH_MODELS) tests/tb/eth/eth_model_tb.sv > $(ETH_TB_BUILD)/model_verilate.log 2>&1 \
	  || { grep -E "%Error" $(ETH_TB_BUILD)/model_verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

sim-eth: $(ETH_TB_BUILD)/eth_model_tb
	tests/tb/eth/run.sh $(ETH_TB_BUILD)/eth_model_tb $(ETH_TB_BUILD)/model_logs $(ETH_MODEL_TESTS) $(ETH_MODEL_FAULTS)
