SYNC_BUILD := build/sync_inputs
CHECK_SYNC_INPUTS := python3 flow/check_sync_inputs.py
SYNC_CLOCK_RTL := rtl/common/sync_bits.sv rtl/common/reset_sync.sv

# each bad case must fail, and for its own reason
define refuse_sync_inputs
	@if $(CHECK_SYNC_INPUTS) $(1) > $(SYNC_BUILD)/refused.log; then \
	  echo "check_sync_inputs passed $(2)"; exit 1; \
	elif ! grep -q "$(3)" $(SYNC_BUILD)/refused.log; then \
	  echo "check_sync_inputs refused $(2) without saying \"$(3)\""; exit 1; \
	else echo "check_sync_inputs refused $(2), as it must"; fi
endef

lint-sync-inputs:
	@mkdir -p $(SYNC_BUILD)
	$(CHECK_SYNC_INPUTS) --top ctrl_top --work $(SYNC_BUILD)/top --listed flow/sync_inputs.tsv $(RTL_FILES)
	sed 's/\.d({sdram_kept, active})/.d({sdram_kept, resetting})/' rtl/top/clock_reset.sv \
	  > $(SYNC_BUILD)/clock_reset.sv
	! cmp -s rtl/top/clock_reset.sv $(SYNC_BUILD)/clock_reset.sv
	$(call refuse_sync_inputs,--top clock_reset --work $(SYNC_BUILD)/decode $(SYNC_CLOCK_RTL) \
	  $(SYNC_BUILD)/clock_reset.sv,a step decode ahead of sync_status,sync_status.meta\[0\]: samples resetting\[0\])
	$(call refuse_sync_inputs,--top sync_decode --work $(SYNC_BUILD)/case rtl/common/sync_bits.sv \
	  tests/cases/sync_decode.sv,tests/cases/sync_decode.sv,logic ahead of a synchronizer: sync_ready.meta)
	$(call refuse_sync_inputs,--top clock_reset --work $(SYNC_BUILD)/stale --listed flow/sync_inputs.tsv \
	  $(SYNC_CLOCK_RTL) rtl/top/clock_reset.sv,a listing that matches nothing,listed but not found)
	$(call refuse_sync_inputs,--top clock_reset --work $(SYNC_BUILD)/absent $(SYNC_CLOCK_RTL) \
	  $(SYNC_BUILD)/absent.sv,a missing source,absent.sv: no such file)

.PHONY: lint-sync-inputs
