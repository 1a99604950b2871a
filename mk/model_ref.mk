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
# kit's own model of the sequential cells supplies the clock gate cell. The C++ is compiled at light
# optimization, as the sign-off bench is, because the default took over half an hour.
MODEL_REF_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODEL_REF_SOURCES = $(shell python3 -c 'import glob, json; d = json.load(open("$(MODEL_REF_DESIGN)")); \
	names = d["files"] + ["rtl/models/*.v"] + d["bench"]["files"] + ["tb/*.sv"]; \
	print(" ".join(dict.fromkeys(f for n in names for f in sorted(glob.glob(n)))))')

model-ref-bench:
	mkdir -p $(MODEL_REF_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(MODEL_REF_THREADS) --top-module scheduler_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
	  -Mdir $(MODEL_REF_DIR)/obj -o scheduler_tb $(MODEL_REF_SOURCES) -v $(MODEL_REF_CELLS) \
	  > $(MODEL_REF_DIR)/build.log 2>&1 || (tail -20 $(MODEL_REF_DIR)/build.log; exit 1)

# TRACE COMPARISON
# Every run is compared even after a failure, and the target fails if any run
# fails, including a run whose bench does not print BENCH PASS.
model-ref-traces: model-ref-bench
	@status=0; \
	for run in $(MODEL_REF_RUNS); do \
	  name=$$(echo $$run | tr ',=' '__'); \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  ./$(MODEL_REF_BENCH) +trace $$args +period_ns=1.111 > $(MODEL_REF_DIR)/$$name.log 2>&1; \
	  if ! grep -q '^BENCH PASS' $(MODEL_REF_DIR)/$$name.log || grep -q 'BENCH FAIL' $(MODEL_REF_DIR)/$$name.log; then \
	    echo "$$run: bench did not pass"; status=1; \
	  fi; \
	  echo "$$run:"; \
	  python3 model/ref/compare.py $(MODEL_REF_SET) $(MODEL_REF_DIR)/$$name.log || status=1; \
	done; \
	exit $$status
