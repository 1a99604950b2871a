MODEL_REF_DIR := build/model_ref
MODEL_REF_THREADS := 2
MODEL_REF_DESIGN := designs/scheduler_top.json
MODEL_REF_BENCH := $(MODEL_REF_DIR)/obj/scheduler_tb

# Bench runs held to the model. Runs with a core reset in mid-traffic are left
# out, because the trace does not record the reset and the model cannot follow it.
MODEL_REF_RUNS ?= test=workload test=steal test=fill test=retire test=random test=mask

# Overrides of the model's timing assumptions, for example
# MODEL_REF_SET="--set BANK_TIE_RULE=1"
MODEL_REF_SET ?=

.PHONY: model-check model-ref-unit model-ref-bench model-ref-traces

model-check: model-ref-unit model-ref-traces

model-ref-unit:
	python3 model/ref/test_compare.py

# BENCH BUILD
# Same sources as the sign-off bench check: the design's files, the macro
# models, then the bench, built by Verilator with --binary --timing. The
# kit's own model of the sequential cells supplies the clock gate cell.
# The bench's initial block, with its tasks inlined, becomes a single coroutine of about 110,000
# lines of C++. gcc took 19 minutes over it at -O1 and under one minute at -O0, so the design's C++
# is compiled at -O0. The six runs then take 35 s instead of 2 s.
MODEL_REF_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODEL_REF_SOURCES = $(shell python3 -c 'import glob, json; d = json.load(open("$(MODEL_REF_DESIGN)")); \
	names = d["files"] + ["rtl/models/*.v"] + d["bench"]["files"] + ["tb/*.sv"]; \
	print(" ".join(dict.fromkeys(f for n in names for f in sorted(glob.glob(n)))))')

model-ref-bench:
	mkdir -p $(MODEL_REF_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(MODEL_REF_THREADS) --top-module scheduler_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
	  -Mdir $(MODEL_REF_DIR)/obj -o scheduler_tb $(MODEL_REF_SOURCES) -v $(MODEL_REF_CELLS) \
	  > $(MODEL_REF_DIR)/build.log 2>&1 || (tail -20 $(MODEL_REF_DIR)/build.log; exit 1)

# TRACE COMPARISON
# Every run is compared even after a failure, and the target fails if any run
# fails, including a run whose bench does not print BENCH PASS. Under make -j the
# runs go side by side, each into a report that ends in its status, and the reports
# are printed in the order of MODEL_REF_RUNS.
model_ref_comma := ,
model_ref_name = $(subst $(model_ref_comma),_,$(subst =,_,$(1)))
MODEL_REF_REPORTS = $(foreach run,$(MODEL_REF_RUNS),$(MODEL_REF_DIR)/$(call model_ref_name,$(run)).report)

define model_ref_run
$(MODEL_REF_DIR)/$(call model_ref_name,$(1)).report: model-ref-bench
	@log=$(MODEL_REF_DIR)/$(call model_ref_name,$(1)).log; status=0; \
	./$(MODEL_REF_BENCH) +trace +$(subst $(model_ref_comma), +,$(1)) +period_ns=1.111 > $$$$log 2>&1; \
	{ \
	  if ! grep -q '^BENCH PASS' $$$$log || grep -q 'BENCH FAIL' $$$$log; then \
	    echo "$(1): bench did not pass"; status=1; \
	  fi; \
	  echo "$(1):"; \
	  python3 model/ref/compare.py $(MODEL_REF_SET) $$$$log 2>&1 || status=1; \
	  echo "status $$$$status"; \
	} > $$@
endef
$(foreach run,$(MODEL_REF_RUNS),$(eval $(call model_ref_run,$(run))))

model-ref-traces: $(MODEL_REF_REPORTS)
	@status=0; \
	for report in $^; do \
	  sed '$$d' $$report; \
	  tail -n 1 $$report | grep -qx 'status 0' || status=1; \
	done; \
	exit $$status
