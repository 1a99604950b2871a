FLAT_INPUT   ?= build/signoff
FLAT_OUT     ?= build/flat_checks
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600
FLAT_STA     := timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_ENV      = FLAT_INPUT=$(FLAT_INPUT) LIB_DIR=$(FLOW_LIB_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

FLAT_TIMING_RUNS  := func.SS func.FF shift.SS shift.FF
CLOCK_ARRIVAL_RUNS := SS FF TT

.PHONY: check-flat-timing check-clock-arrival check-flat-cases flat-placed-inputs

# $(call flat_session,SCRIPT,RUN FOLDER,VARIABLES): one sta session, whose exit code is kept beside its log
define flat_session
mkdir -p $(2); \
env $(FLAT_ENV) OUT=$(2) $(3) $(FLAT_STA) $(1) > $(2)/sta.log 2>&1; \
echo $$? > $(2)/exit_code
endef

# FLAT TIMING
# One session for each mode and corner. Every session runs, and the target fails if any missed.
check-flat-timing:
	@$(MAKE) --no-print-directory flow-libs
	@rm -rf $(FLAT_OUT)/flat_timing
	@for run in $(FLAT_TIMING_RUNS); do \
	  echo "flat timing $$run"; \
	  $(call flat_session,tests/flat_timing/flat_timing.tcl,$(FLAT_OUT)/flat_timing/$$run,MODE=$${run%.*} CORNER=$${run#*.}); \
	done
	python3 tests/flat_timing/collect.py timing $(FLAT_OUT)/flat_timing $(FLAT_TIMING_RUNS)

# CLOCK ARRIVAL
# SS and FF are judged, TT is measured for the table.
check-clock-arrival:
	@$(MAKE) --no-print-directory flow-libs
	@rm -rf $(FLAT_OUT)/clock_arrival
	@for corner in $(CLOCK_ARRIVAL_RUNS); do \
	  echo "clock arrival $$corner"; \
	  $(call flat_session,tests/clock_arrival/clock_arrival.tcl,$(FLAT_OUT)/clock_arrival/$$corner,CORNER=$$corner); \
	done
	python3 tests/flat_timing/collect.py clock $(FLAT_OUT)/clock_arrival $(CLOCK_ARRIVAL_RUNS)

# The committed table of arrivals at the partitions' clock pins and every SRAM clock pin, from the last
# check-clock-arrival (doc/clock_arrival_table.rst). CLOCK_TABLE_RUN names the run that built the databases.
CLOCK_TABLE_RUN ?=
.PHONY: clock-arrival-table
clock-arrival-table:
	python3 tests/clock_arrival/arrival_table.py $(FLAT_OUT)/clock_arrival --corners SS FF \
	  --run "$(CLOCK_TABLE_RUN)" --output doc/clock_arrival_table.rst

# BAD INPUTS
# Each case is made from FLAT_INPUT and must make its check fail for its own reason, at SS in func.
FLAT_CASES := $(FLAT_OUT)/cases

# $(call flat_case,NAME,SCRIPT,INPUT,VARIABLES,REASON)
define flat_case
	@$(call flat_session,$(2),$(FLAT_CASES)/$(1),FLAT_INPUT=$(3) MODE=func CORNER=SS $(4)); \
	code=$$(cat $(FLAT_CASES)/$(1)/exit_code); \
	if [ "$$code" != 0 ] && grep -q "$(5)" $(FLAT_CASES)/$(1)/sta.log; then \
	  echo "$(1): caught (exit $$code): $$(grep -m1 "$(5)" $(FLAT_CASES)/$(1)/sta.log)"; \
	else \
	  echo "$(1): NOT CAUGHT (exit $$code, no '$(5)' in $(FLAT_CASES)/$(1)/sta.log)"; exit 1; \
	fi

endef

check-flat-cases:
	@$(MAKE) --no-print-directory flow-libs
	@rm -rf $(FLAT_CASES)
	python3 tests/cases/flat/make_cases.py $(FLAT_INPUT) $(FLAT_CASES)/inputs
	$(call flat_case,timing_bound,tests/flat_timing/flat_timing.tcl,$(FLAT_INPUT),MIN_SLACK_PS=1111,under 1111.0 ps)
	$(call flat_case,timing_missing_spef,tests/flat_timing/flat_timing.tcl,$(FLAT_CASES)/inputs/missing_spef,,no spef for retire_unit)
	$(call flat_case,clock_missing_spef,tests/clock_arrival/clock_arrival.tcl,$(FLAT_CASES)/inputs/missing_spef,,no spef for retire_unit)
	$(call flat_case,clock_late_tile,tests/clock_arrival/clock_arrival.tcl,$(FLAT_CASES)/inputs/late_tile_clock,,core_clk skew)

# INPUTS BEFORE ROUTING
# Netlists and estimated parasitics from the databases of FLAT_STAGE, in a sign-off run's layout, for
# trying the checks before routed data exist:
#   make flat-placed-inputs FLAT_STAGE=8_cts FLAT_PLACED=/var/cache/NAME
#   make check-flat-timing FLAT_INPUT=/var/cache/NAME
FLAT_STAGE ?= 7_place
flat-placed-inputs:
	@test -n "$(FLAT_PLACED)" || { echo "flat-placed-inputs: set FLAT_PLACED to a folder of your own"; exit 1; }
	for level in $(FLOW_LEVELS); do \
	  LEVEL=$$level ODB=build/$$level/$(FLAT_STAGE).odb OUT=$(FLAT_PLACED) LIB_DIR=$(FLOW_LIB_DIR) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads $(FLAT_THREADS) \
	    tests/flat_timing/placed_inputs.tcl > /dev/null || exit 1; \
	done
