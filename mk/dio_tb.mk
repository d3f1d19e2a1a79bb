BUILD ?= build
DIO_TB_BUILD := $(BUILD)/tests/dio

DIO_TB_DUT := rtl/dio/dio.sv
DIO_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv rtl/host/host_pkg.sv $(wildcard $(DIO_TB_DUT))
DIO_TB_SOURCES := tests/models/dio_pins.sv tests/tb/dio/dio_tb.sv
DIO_TB_INCLUDES := tests/tb/dio/dio_ref.svh tests/tb/dio/dio_tests.svh tests/tb/common/random.svh
DIO_TB_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-TIMESCALEMOD -CFLAGS -O0 --top-module dio_tb -Itests/tb/dio -Itests/tb/common

# every test in one run, the random traffic again on two more seeds, and the interface's bounds
# with the synchronizer's metastability model, where a changing bit resolves late one time in two
DIO_TB_TESTS := pass:all:1 pass:tb_dio_random:2 pass:tb_dio_random:3 pass:tb_dio_skew:1:+sync_skew=2

# each class of check must fail once: a wrong expectation in a directed test, a wrong reference
# model, or a broken pin model. Items are test:plant:check, with a plusarg where the test needs one
DIO_TB_PLANTS := \
  tb_dio_reset_values:expect_filter_reset:reset \
  tb_dio_reset_values:model_route_reset:model_read \
  tb_dio_reset_values:model_unmapped:model_error \
  tb_dio_reset_values:expect_hole_open:bus_error \
  tb_dio_rw:expect_be_ignored:rw \
  tb_dio_rw:model_ignore_be:model_read \
  tb_dio_set_clear:expect_set_as_write:set_clear \
  tb_dio_set_clear:model_set_as_write:model_pins \
  tb_dio_outputs:pins_open:outputs \
  tb_dio_outputs:pins_blind:pins_conflict \
  tb_dio_outputs:model_dir_low_only:model_pins \
  tb_dio_sync_delay:expect_sync:sync \
  tb_dio_sync_delay:model_sync_one:model_read \
  tb_dio_filter:pins_stretch:filter \
  tb_dio_filter:model_filter_short:model_read \
  tb_dio_edges:expect_swap_edges:edges \
  tb_dio_edges:model_swap_edges:model_read \
  tb_dio_edges:model_w1c_all:model_read \
  tb_dio_edge_race:expect_clear_wins:edge_race \
  tb_dio_edge_race:model_clear_wins:model_read \
  tb_dio_route:expect_route_shift:route \
  tb_dio_route:model_route_shift:model_irq \
  tb_dio_route:model_irq_early:model_irq \
  tb_dio_meet:expect_enable_new:meet \
  tb_dio_meet:expect_filter_new:meet \
  tb_dio_reset:expect_out_kept:reset \
  tb_dio_reset:model_keep_out:model_read \
  tb_dio_random:model_set_high_lost:model_pins \
  tb_dio_random:random_no_pads:random \
  tb_dio_skew:expect_skew_exact:skew:+sync_skew=2 \
  tb_dio_missing:none:run

# DIO_TB_PLANT=name runs only that plant against every test, and passes if any test catches it
DIO_TB_PLANT ?=

.PHONY: sim-dio

$(DIO_TB_BUILD)/dio_tb: $(DIO_TB_RTL) $(DIO_TB_SOURCES) $(DIO_TB_INCLUDES) mk/dio_tb.mk
	$(call tests_require,$(DIO_TB_DUT))
	@mkdir -p $(DIO_TB_BUILD)
	$(DIO_TB_VERILATOR) --Mdir $(DIO_TB_BUILD)/obj -o ../dio_tb $(DIO_TB_RTL) $(DIO_TB_SOURCES) \
	  > $(DIO_TB_BUILD)/verilate.log 2>&1 \
	  || { grep -E "%Error" $(DIO_TB_BUILD)/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

ifeq ($(DIO_TB_PLANT),)
sim-dio: $(DIO_TB_BUILD)/dio_tb
	@tests/tb/dio/run.sh $(DIO_TB_BUILD)/dio_tb $(DIO_TB_BUILD)/logs $(DIO_TB_TESTS) \
	  $(addprefix plant:,$(DIO_TB_PLANTS))
else
sim-dio: $(DIO_TB_BUILD)/dio_tb
	@log=$(DIO_TB_BUILD)/logs/plant-$(DIO_TB_PLANT).log; mkdir -p $(DIO_TB_BUILD)/logs; status=0; \
	$(DIO_TB_BUILD)/dio_tb +plant=$(DIO_TB_PLANT) > $$log 2>&1 || status=$$?; \
	grep -E "^(ok|FAIL)|passed, .* failed" $$log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL tb_dio_[a-z_]* \[" $$log; then \
	  echo "FAIL sim-dio: planted $(DIO_TB_PLANT) was not caught (log $$log)"; exit 1; fi; \
	echo "planted $(DIO_TB_PLANT) caught"
endif
