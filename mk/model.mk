# MURPHI MODELS (outside CI)

MODEL_DIR   := model/murphi
MODEL_BUILD := $(abspath build/model)
MODEL_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection off --threads 2
MODEL_NAMES := steal_protocol tile_pipeline

model_comma := ,

# Each fault must be caught: model:CONSTANT=VALUE[,CONSTANT=VALUE]
MODEL_FAULTS := \
  steal_protocol:FAULT_THIEF_ISSUE=1 \
  steal_protocol:FAULT_THIEF_ISSUE=1,CHECK_IDLE_THIEF=0 \
  steal_protocol:FAULT_THIEF_PICK=1 \
  tile_pipeline:FAULT_BYPASS=1 \
  tile_pipeline:FAULT_PRIORITY=1 \
  tile_pipeline:FAULT_EARLY_COUNT=1 \
  tile_pipeline:FAULT_SPACE=1 \
  tile_pipeline:FAULT_THIEF_ISSUE=1 \
  tile_pipeline:FAULT_THIEF_ISSUE=1,CHECK_IDLE_THIEF=0,DISP_DEPTH=2 \
  tile_pipeline:FAULT_THIEF_PICK=1 \
  tile_pipeline:FAULT_KEEP_THIEF=1

# $(call model_check,NAME,MODEL,OVERRIDES,EXPECT), EXPECT is pass or fail.
# The rumur verifier exits 1 on an error trace and timeout exits 124.
define model_check
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(subst $(model_comma), ,$(3)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[0-9]*;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name *: *$$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "$(1): no constant $$name in $(2).m"; exit 1; }; \
	done
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	first=$$( { grep -A2 'trace for the error' $(MODEL_BUILD)/$(1).log | tail -1; \
	  grep 'liveness property .* violated' $(MODEL_BUILD)/$(1).log; } | sed 's/^[[:space:]]*//' | grep -m1 .); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): PASS, $$states, $$seconds s"; \
	  else echo "$(1): FAIL, $$first (see $(MODEL_BUILD)/$(1).log)"; exit 1; fi; \
	else \
	  if [ $$status -eq 1 ] && [ -n "$$first" ]; then \
	    echo "$(1): caught, $$first, $$states, $$seconds s"; \
	  else echo "$(1): FAIL, fault not caught ($$states)"; exit 1; fi; \
	fi

endef

.PHONY: model model-faults

model:
	$(foreach m,$(MODEL_NAMES),$(call model_check,$(m),$(m),,pass))

model-faults:
	$(foreach f,$(MODEL_FAULTS),$(call model_check,$(subst :,.,$(subst =,-,$(subst $(model_comma),.,$(f)))),$(word 1,$(subst :, ,$(f))),$(word 2,$(subst :, ,$(f))),fail))
