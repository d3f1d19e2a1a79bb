MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/message.m
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300

# run name and constant settings. The urgent marks restrict the order in which the slot
# side writes drains, so the runs without them keep every order for the data checks
MODEL_RUNS := \
  message:NWAY=2,WHOLE_STORES=true,URGENT_MARKS=false \
  message_1way:NWAY=1,WHOLE_STORES=false,URGENT_MARKS=false \
  message_urgent:NWAY=1,WHOLE_STORES=false \
  message_urgent_shared:NSHARED=2,NWAY=1,WHOLE_STORES=false,LOADS=false

# each rule the specification rejects must give its counterexample
MODEL_NEGATIVE := \
  install_merges_open:NWAY=1,WHOLE_STORES=false,URGENT_MARKS=false,INSTALL_MERGES_OPEN=true:older~value~written~over~a~newer~one \
  evict_over_drain:NWAY=1,WHOLE_STORES=false,URGENT_MARKS=false,EVICT_SKIPS_ISSUED_DRAIN=false:older~drain~written~over~a~newer~eviction \
  reset_cancels_fill:NWAY=1,WHOLE_STORES=false,URGENT_MARKS=false,CANCEL_FILL_ON_RESET=true:deadlock \
  done_before_install:NWAY=1,WHOLE_STORES=false,URGENT_MARKS=false,DONE_RETIRES_BEFORE_INSTALL=true:load~returns~the~serialized~value \
  urgent_names_reserved:NWAY=1,WHOLE_STORES=false,URGENT_NAMES_BLOCKER=false:blocking~entry~in~its~place~is~marked~urgent \
  urgent_kept_at_retire:NWAY=1,WHOLE_STORES=false,URGENT_RESENT_AT_RETIRE=false:blocking~entry~in~its~place~is~marked~urgent \
  urgent_kept_at_drain:NSHARED=2,NWAY=1,WHOLE_STORES=false,LOADS=false,URGENT_RESENT_AT_DRAIN=false:blocking~entry~in~its~place~is~marked~urgent

.PHONY: model model-message

model: model-message model-pipeline

# $$1 run name, $$2 constant settings, $$3 threads; writes the run's model and builds its checker
define model_message_build
build() { \
  for setting in $$(echo $$2 | tr ',' ' '); do \
    echo "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/"; \
  done > $(MODEL_BUILD)/$$1.sed; \
  sed -f $(MODEL_BUILD)/$$1.sed $(MODEL_SOURCE) > $(MODEL_BUILD)/$$1.m; \
  for setting in $$(echo $$2 | tr ',' ' '); do \
    grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_BUILD)/$$1.m \
      || { echo "FAIL $$1: constant $${setting%%=*} not set"; return 1; }; \
  done; \
  rumur --threads $$3 --pack-state off --output $(MODEL_BUILD)/$$1.c \
    $(MODEL_BUILD)/$$1.m > $(MODEL_BUILD)/$$1.rumur.log 2>&1 \
    || { echo "FAIL $$1: rumur"; cat $(MODEL_BUILD)/$$1.rumur.log; return 1; }; \
  $(MODEL_CC) -o $(MODEL_BUILD)/$$1 $(MODEL_BUILD)/$$1.c \
    || { echo "FAIL $$1: cc"; return 1; }; \
}
endef

model-message:
	@command -v rumur > /dev/null || { echo "FAIL model-message: rumur is not installed"; exit 1; }
	@rm -rf $(MODEL_BUILD); mkdir -p $(MODEL_BUILD)
	@$(model_message_build); \
	for spec in $(MODEL_RUNS); do \
	  run=$${spec%%:*}; log=$(MODEL_BUILD)/$$run.log; \
	  build $$run $${spec#*:} 2 || exit 1; \
	  start=$$(date +%s); status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 124 ]; then echo "FAIL $$run: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^[[:space:]]*No error found' $$log || [ -z "$$result" ]; then \
	    echo "FAIL $$run (exit $$status, log $$log)"; grep -A3 'error trace for' $$log | head -4; exit 1; fi; \
	  echo "$$run:$$result (wall $$seconds s)"; \
	done; \
	for spec in $(MODEL_NEGATIVE); do \
	  run=$${spec%%:*}; rest=$${spec#*:}; message=$$(echo $${rest#*:} | tr '~' ' '); \
	  log=$(MODEL_BUILD)/$$run.log; \
	  build $$run $${rest%%:*} 1 || exit 1; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "$$message" $$log; then \
	    echo "FAIL $$run: the counterexample \"$$message\" was not found (exit $$status, log $$log)"; exit 1; fi; \
	  echo "$$run: fails as it must ($$message)"; \
	done; \
	echo "message model: $(words $(MODEL_RUNS)) runs passed, $(words $(MODEL_NEGATIVE)) counterexamples found"
