BUILD ?= build
PORT_TB_BUILD := $(BUILD)/tests/port

PORT_TB_RTL := rtl/pkg/ctrl_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
               rtl/port/port_core.sv rtl/port/port_bank.sv rtl/port/core_port.sv
PORT_TB_SOURCES := tests/tb/port/port_tb.sv tests/tb/port/port_tests.svh tests/tb/common/random.svh
# -O0 halves the C++ build, which dominates the target, and the runs are short
PORT_TB_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-INITIALDLY -CFLAGS -O0 \
  --top-module port_tb -Itests/tb/port -Itests/tb/common

PORT_TB_TESTS := pass:tb_port_r1_store_load_forward:1 pass:tb_port_r1_store_load_forward:2 \
                 pass:tb_port_r3_refuse_replay:1 pass:tb_port_r3_refuse_replay:2 \
                 pass:tb_port_r20_held_half:1 pass:tb_port_bank_order:1 pass:tb_port_bank_order:2 \
                 pass:tb_port_fence:1 pass:tb_port_core_reset_load:1 pass:tb_port_core_reset_load:2 \
                 pass:tb_port_core_domain_reset:1 pass:tb_port_core_domain_reset:2 \
                 pass:tb_port_bank_reset:1 pass:tb_port_bank_reset:2 \
                 pass:tb_port_random:1 pass:tb_port_random:2 pass:tb_port_random:3 \
                 pass:tb_port_random_bank_reset:1 pass:tb_port_random_bank_reset:2 \
                 pass:tb_port_core_reset_stores:1 pass:tb_port_core_reset_stores:2 \
                 pass:tb_port_core_reset_scan:1 pass:tb_port_core_reset_scan:2 \
                 pass:tb_port_random_core_reset:1 pass:tb_port_random_core_reset:2 pass:tb_port_random_core_reset:3 \
                 pass:tb_port_answer_at_bank_reset:1 pass:tb_port_answer_at_bank_reset:2

# every test must fail once on a planted fault: testbench faults at the port boundary, in the
# bank model or in the scoreboard's own count, and a copy of the port with forwarding, the held
# half address check, the store count, the store room, the orphaned load slot or the answer
# register's capture broken
PORT_TB_FAULTS := fault:tb_port_r20_held_half:ignore_discard fault:tb_port_fence:early_fence \
                  fault:tb_port_r3_refuse_replay:no_squash fault:tb_port_bank_order:swap_accept \
                  fault:tb_port_core_reset_load:stale_answer fault:tb_port_core_domain_reset:stale_answer \
                  fault:tb_port_random:swap_accept \
                  fault:tb_port_random_bank_reset:ignore_discard \
                  fault:tb_port_core_reset_scan:swap_after_reset fault:tb_port_core_reset_stores:early_fence_after_reset \
                  fault:tb_port_core_reset_stores:uncounted_accepts fault:tb_port_core_reset_stores:reset_when_idle \
                  fault:tb_port_core_reset_scan:reset_when_idle fault:tb_port_random_core_reset:reset_when_idle \
                  equivalent:tb_port_bank_reset:ready_in_reset
PORT_TB_MUTANTS := mutant:tb_port_r1_store_load_forward:mutant_forward mutant:tb_port_bank_reset:mutant_no_resend \
                   mutant:tb_port_random:mutant_forward mutant:tb_port_r20_held_half:mutant_half \
                   mutant:tb_port_core_reset_stores:mutant_posted_reset mutant:tb_port_core_reset_scan:mutant_posted_reset \
                   mutant:tb_port_random_core_reset:mutant_posted_reset \
                   mutant:tb_port_core_reset_scan:mutant_orphan_drop mutant:tb_port_core_reset_stores:mutant_orphan_drop \
                   mutant:tb_port_core_reset_scan:mutant_forward mutant:tb_port_random_core_reset:mutant_room \
                   mutant:tb_port_answer_at_bank_reset:mutant_cut

PORT_TB_LONG := $(foreach seed,11 12 13 14 15 16,pass:tb_port_random:$(seed)) \
                $(foreach seed,21 22 23,pass:tb_port_random_bank_reset:$(seed)) \
                $(foreach seed,31 32 33,pass:tb_port_core_domain_reset:$(seed)) \
                $(foreach seed,41 42 43,pass:tb_port_r3_refuse_replay:$(seed)) \
                $(foreach seed,51 52 53 54 55 56,pass:tb_port_random_core_reset:$(seed)) \
                $(foreach seed,61 62 63,pass:tb_port_core_reset_stores:$(seed)) \
                $(foreach seed,71 72 73,pass:tb_port_core_reset_scan:$(seed))

.PHONY: sim-port long-port

$(PORT_TB_BUILD)/port_tb: $(PORT_TB_RTL) $(PORT_TB_SOURCES) mk/port_tb.mk
	@mkdir -p $(PORT_TB_BUILD)
	$(PORT_TB_VERILATOR) --Mdir $(PORT_TB_BUILD)/obj -o ../port_tb $(PORT_TB_RTL) tests/tb/port/port_tb.sv \
	  > $(PORT_TB_BUILD)/verilate.log 2>&1 \
	  || { grep -E "%Error" $(PORT_TB_BUILD)/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

# the planted faults must land, so a changed port source fails here rather than passing silently
PORT_TB_MUTANT_RTL := $(subst rtl/port/,$(PORT_TB_BUILD)/mutant/,$(PORT_TB_RTL))

$(PORT_TB_BUILD)/mutant/port_tb: $(PORT_TB_RTL) $(PORT_TB_SOURCES) tests/tb/port/port_mutants.sed mk/port_tb.mk
	@mkdir -p $(PORT_TB_BUILD)/mutant
	for file in $(filter rtl/port/%,$(PORT_TB_RTL)); do \
	  sed -f tests/tb/port/port_mutants.sed $$file > $(PORT_TB_BUILD)/mutant/$$(basename $$file); done
	grep -q mutant_forward $(PORT_TB_BUILD)/mutant/port_bank.sv \
	  || { echo "FAIL sim-port: the forwarding fault did not land in port_bank.sv"; exit 1; }
	grep -q mutant_half $(PORT_TB_BUILD)/mutant/port_core.sv \
	  || { echo "FAIL sim-port: the held half fault did not land in port_core.sv"; exit 1; }
	grep -q mutant_posted_reset $(PORT_TB_BUILD)/mutant/port_core.sv \
	  || { echo "FAIL sim-port: the posted count fault did not land in port_core.sv"; exit 1; }
	grep -q mutant_room $(PORT_TB_BUILD)/mutant/port_core.sv \
	  || { echo "FAIL sim-port: the store room fault did not land in port_core.sv"; exit 1; }
	grep -q mutant_orphan_drop $(PORT_TB_BUILD)/mutant/port_bank.sv \
	  || { echo "FAIL sim-port: the orphan load fault did not land in port_bank.sv"; exit 1; }
	grep -q mutant_cut $(PORT_TB_BUILD)/mutant/port_bank.sv \
	  || { echo "FAIL sim-port: the answer capture fault did not land in port_bank.sv"; exit 1; }
	$(PORT_TB_VERILATOR) --Mdir $(PORT_TB_BUILD)/mutant/obj -o ../port_tb $(PORT_TB_MUTANT_RTL) \
	  tests/tb/port/port_tb.sv > $(PORT_TB_BUILD)/mutant/verilate.log 2>&1 \
	  || { grep -E "%Error" $(PORT_TB_BUILD)/mutant/verilate.log | head; echo "0 passed, 1 failed"; exit 1; }

sim-port: $(PORT_TB_BUILD)/port_tb $(PORT_TB_BUILD)/mutant/port_tb
	PORT_TB=$(PORT_TB_BUILD)/port_tb PORT_TB_MUTANT=$(PORT_TB_BUILD)/mutant/port_tb \
	  tests/tb/port/run.sh $(PORT_TB_BUILD)/logs $(PORT_TB_TESTS) $(PORT_TB_FAULTS) $(PORT_TB_MUTANTS)

long-port: $(PORT_TB_BUILD)/port_tb
	PORT_TB=$(PORT_TB_BUILD)/port_tb PORT_TB_MUTANT=$(PORT_TB_BUILD)/mutant/port_tb \
	  PORT_TB_OPTIONS="+ops=30000 +limit_us=400000" tests/tb/port/run.sh $(PORT_TB_BUILD)/long $(PORT_TB_LONG)
