BANK_TB_BUILD := $(BUILD)/tests/bank
BANK_TB_TOP ?= rtl/bank/cache_bank.sv
BANK_TB_RTL ?= $(filter-out rtl/pkg/ctrl_pkg.sv,$(or $(BANK_RTL),$(wildcard rtl/bank/*_pkg.sv) \
               $(filter-out %_pkg.sv,$(wildcard rtl/bank/*.sv))))
BANK_TB_FAULTS ?= tests/tb/bank/bank_faults.tsv
BANK_TB_RUN := tests/tb/bank/run.sh

BANK_TB_TESTS := tb_bank_r2_back_to_back tb_bank_r3_refusal_order tb_bank_r8_scrub_drop \
                 tb_bank_r9_port_b_bypass tb_bank_r16_miss_race tb_bank_ecc tb_bank_uncorrectable_rewrite \
                 tb_bank_eviction_buffer \
                 tb_bank_whole_line_allocation tb_bank_partial_drain tb_bank_dirty_eviction_mask \
                 tb_bank_urgent_refused_store tb_bank_core_reset_attached \
                 tb_bank_flush tb_bank_flush_random:1 tb_bank_flush_random:2 tb_bank_close_behind_sibling \
                 tb_bank_store_behind_refused_entry tb_bank_urgent_shared_place \
                 tb_bank_r27_fill_behind_message tb_bank_r9_forced_collision \
                 tb_bank_resident_drain_merge tb_bank_eviction_placement tb_bank_fill_answer_chain \
                 tb_bank_skid_load_behind_store \
                 tb_bank_taken_line_load tb_bank_install_waits_behind_drain \
                 tb_bank_random:1 tb_bank_random:2 tb_bank_random:3 tb_bank_random_frame:1

# replayed model cases whose collision does not happen at the bank's timing run in a step
# of their own, so that the cases which do reproduce keep gating sim-bank
BANK_TB_CASES_UNSEEN := bank_model_evict_drain bank_model_install_open bank_pipe_close_order \
                        bank_pipe_drain_bypass bank_pipe_install_tag bank_pipe_refuse_pass \
                        bank_pipe_scrub_drop
BANK_TB_CASES = $(addprefix case:,$(filter-out $(addprefix tests/cases/,$(addsuffix .txt,$(BANK_TB_CASES_UNSEEN))), \
                  $(sort $(wildcard tests/cases/bank_*.txt))))
BANK_TB_BAD_CASES = $(sort $(wildcard tests/tb/bank/bad_cases/*.txt))
BANK_TB_MODEL_FAULTS := tests/tb/bank/slot_model_faults.tsv
BANK_TB_LONG := $(foreach seed,11 12 13 14 15 16 17 18,tb_bank_random:$(seed):6000) \
                $(foreach seed,21 22 23 24,tb_bank_random_frame:$(seed):4000)

.PHONY: sim-bank sim-bank-cases sim-bank-negative release-bank-negative release-bank-long bank-tb-dut

bank-tb-dut:
	@test -f $(BANK_TB_TOP) || { echo "cache_bank not built: $(BANK_TB_TOP) does not exist"; exit 1; }

sim-bank: bank-tb-dut
	$(BANK_TB_RUN) build $(BANK_TB_BUILD)/obj $(BANK_TB_RTL)
	$(BANK_TB_RUN) tests $(BANK_TB_BUILD)/obj $(BANK_TB_BUILD)/logs $(BANK_TB_TESTS) $(BANK_TB_CASES); \
	status=$$?; \
	$(BANK_TB_RUN) bad $(BANK_TB_BUILD)/obj $(BANK_TB_BUILD)/bad $(BANK_TB_BAD_CASES) \
	  && $(BANK_TB_RUN) model-faults $(BANK_TB_BUILD)/obj $(BANK_TB_BUILD)/model_faults $(BANK_TB_MODEL_FAULTS) \
	  && exit $$status

sim-bank-cases: bank-tb-dut
	$(BANK_TB_RUN) build $(BANK_TB_BUILD)/obj $(BANK_TB_RTL)
	$(BANK_TB_RUN) tests $(BANK_TB_BUILD)/obj $(BANK_TB_BUILD)/cases \
	  $(addprefix case:tests/cases/,$(addsuffix .txt,$(BANK_TB_CASES_UNSEEN)))

# each planted fault of the list is built into its own copy of the bank, and its test
# must fail. ci builds the first two faults and the sequence drop, a release builds all of them
sim-bank-negative: bank-tb-dut
	@mkdir -p $(BANK_TB_BUILD)
	{ head -n 3 $(BANK_TB_FAULTS); grep '^refused_seq_drop' $(BANK_TB_FAULTS); } > $(BANK_TB_BUILD)/faults_ci.tsv
	$(BANK_TB_RUN) negative $(BANK_TB_BUILD)/negative $(BANK_TB_BUILD)/faults_ci.tsv $(BANK_TB_RTL)

release-bank-negative: bank-tb-dut
	$(BANK_TB_RUN) negative $(BANK_TB_BUILD)/negative $(BANK_TB_FAULTS) $(BANK_TB_RTL)

release-bank-long: bank-tb-dut
	$(BANK_TB_RUN) build $(BANK_TB_BUILD)/obj $(BANK_TB_RTL)
	$(BANK_TB_RUN) tests $(BANK_TB_BUILD)/obj $(BANK_TB_BUILD)/long $(BANK_TB_LONG)
