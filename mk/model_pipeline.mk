BUILD ?= build
MODEL_PIPELINE_BUILD := $(BUILD)/model_pipeline
MODEL_PIPELINE_SOURCE := model/pipeline.m
MODEL_PIPELINE_CC := cc -O2 -mcx16 -pthread
MODEL_PIPELINE_TIMEOUT := 300

# requests of each run: stores and loads of port 0 and port 1, injected errors
MODEL_PIPELINE_RUNS := \
  stores:STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0 \
  loads:STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1 \
  forward:STORES0=2,STORES1=0,LOADS0=1,LOADS1=1,INJECTS=0 \
  replay:STORES0=1,STORES1=1,LOADS0=2,LOADS1=0,INJECTS=0 \
  refuse:STORES0=3,STORES1=1,LOADS0=0,LOADS1=1,INJECTS=0 \
  progress_stores:PROGRESS=true,STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0 \
  progress_loads:PROGRESS=true,LIMIT=11,STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1 \
  victim:STORES0=1,STORES1=0,LOADS0=2,LOADS1=1,INJECTS=0 \
  progress_victim:PROGRESS=true,LIMIT=16,STORES0=1,STORES1=0,LOADS0=2,LOADS1=1,INJECTS=0

# each fix switched off must give its counterexample, and a short bound must fail. these
# run on one thread, so that the first error found is always the same
MODEL_PIPELINE_NEGATIVE := \
  match_stores:MATCH_UPDATE=false,STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0:one~open~and~one~closed~entry~per~line \
  match_loads:MATCH_UPDATE=false,STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1:one~open~and~one~closed~entry~per~line \
  data_bypass:DATA_BYPASS=false,STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1:load~returns~the~serialized~value \
  tag_bypass:TAG_BYPASS=false,STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1:second~fill~of~a~resident~line \
  scrub_drop:SCRUB_DROP=false,STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1:scrub~wrote~an~older~value \
  refuse_gap:REFUSE_SEQ_DROP=false,STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0:stores~of~a~port~accepted~in~order \
  refuse_pass:REFUSE_SEQ_DROP=false,REFUSE_SQUASH=false,STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0:stores~of~a~port~accepted~in~order \
  close_order:CLOSE_AFTER_RETIRE=false,STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0:one~open~and~one~closed~entry~per~line \
  fill_taken_guard:FILL_TAKEN_GUARD=false,STORES0=1,STORES1=1,LOADS0=2,LOADS1=0,INJECTS=0:load~used~a~word~read~while~it~was~written \
  fill_write_guard:FILL_WRITE_GUARD=false,STORES0=1,STORES1=1,LOADS0=2,LOADS1=0,INJECTS=0:load~used~a~word~read~while~it~was~written \
  progress_bound:PROGRESS=true,LIMIT=8,STORES0=3,STORES1=1,LOADS0=0,LOADS1=0,INJECTS=0:a~request~waited~the~bound \
  progress_loads_bound:PROGRESS=true,LIMIT=10,STORES0=1,STORES1=1,LOADS0=1,LOADS1=1,INJECTS=1:a~request~waited~the~bound \
  victim_guard:VICTIM_GUARD=false,STORES0=1,STORES1=0,LOADS0=2,LOADS1=1,INJECTS=0:load~used~a~word~read~while~it~was~written \
  evict_landing:EVICT_AFTER_LANDING=false,STORES0=1,STORES1=0,LOADS0=2,LOADS1=1,INJECTS=0:eviction~wrote~a~victim~word~before~it~landed

.PHONY: model-pipeline

# $$1 run name, $$2 constant settings, $$3 threads; writes the run's model and builds its checker
define model_pipeline_build
build() { \
  for setting in $$(echo $$2 | tr ',' ' '); do \
    echo "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/"; \
  done > $(MODEL_PIPELINE_BUILD)/$$1.sed; \
  sed -f $(MODEL_PIPELINE_BUILD)/$$1.sed $(MODEL_PIPELINE_SOURCE) > $(MODEL_PIPELINE_BUILD)/$$1.m; \
  for setting in $$(echo $$2 | tr ',' ' '); do \
    grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_PIPELINE_BUILD)/$$1.m \
      || { echo "FAIL $$1: constant $${setting%%=*} not set"; return 1; }; \
  done; \
  rumur --threads $$3 --deadlock-detection stuck --output $(MODEL_PIPELINE_BUILD)/$$1.c \
    $(MODEL_PIPELINE_BUILD)/$$1.m > $(MODEL_PIPELINE_BUILD)/$$1.rumur.log 2>&1 \
    || { echo "FAIL $$1: rumur"; cat $(MODEL_PIPELINE_BUILD)/$$1.rumur.log; return 1; }; \
  $(MODEL_PIPELINE_CC) -o $(MODEL_PIPELINE_BUILD)/$$1 $(MODEL_PIPELINE_BUILD)/$$1.c \
    || { echo "FAIL $$1: cc"; return 1; }; \
}
endef

model-pipeline:
	@command -v rumur > /dev/null || { echo "FAIL model-pipeline: rumur is not installed"; exit 1; }
	@rm -rf $(MODEL_PIPELINE_BUILD); mkdir -p $(MODEL_PIPELINE_BUILD)
	@$(model_pipeline_build); \
	for spec in $(MODEL_PIPELINE_RUNS); do \
	  run=$${spec%%:*}; log=$(MODEL_PIPELINE_BUILD)/$$run.log; \
	  build $$run $${spec#*:} 2 || exit 1; \
	  status=0; timeout $(MODEL_PIPELINE_TIMEOUT) $(MODEL_PIPELINE_BUILD)/$$run > $$log 2>&1 || status=$$?; \
	  result=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 124 ]; then echo "FAIL $$run: time-out after $(MODEL_PIPELINE_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^[[:space:]]*No error found' $$log || [ -z "$$result" ]; then \
	    echo "FAIL $$run (exit $$status, log $$log)"; grep -A3 'error trace for' $$log | head -4; exit 1; fi; \
	  echo "$$run:$$result"; \
	done; \
	for spec in $(MODEL_PIPELINE_NEGATIVE); do \
	  run=$${spec%%:*}; rest=$${spec#*:}; message=$$(echo $${rest#*:} | tr '~' ' '); \
	  log=$(MODEL_PIPELINE_BUILD)/$$run.log; \
	  build $$run $${rest%%:*} 1 || exit 1; \
	  status=0; timeout $(MODEL_PIPELINE_TIMEOUT) $(MODEL_PIPELINE_BUILD)/$$run > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "$$message" $$log; then \
	    echo "FAIL $$run: the counterexample \"$$message\" was not found (exit $$status, log $$log)"; exit 1; fi; \
	  echo "$$run: fails as it must ($$message)"; \
	done; \
	echo "pipeline model: $(words $(MODEL_PIPELINE_RUNS)) runs passed, $(words $(MODEL_PIPELINE_NEGATIVE)) counterexamples found"
