# OWN SIMULATION CHECKS
# The netlists default to the flow's final ones; another is given as, for example,
# SIM_NETLIST_queue_tile=PATH. SIM_BUILD names the flow folder whose stitch logs give the chain lengths.

SIM_LEVELS := queue_tile retire_unit scheduler_top
SIM_DIR ?= build/own_checks
SIM_BUILD ?= build
SIM_NETLIST_queue_tile ?= build/queue_tile/final.v
SIM_NETLIST_retire_unit ?= build/retire_unit/final.v
SIM_NETLIST_scheduler_top ?= build/scheduler_top/final.v
SIM_PARTITIONS = --partition queue_tile=$(SIM_NETLIST_queue_tile) --partition retire_unit=$(SIM_NETLIST_retire_unit)

# Each case with the kind of miss that must report it
SCAN_CASE_LEVEL := queue_tile
SCAN_CASES := broken_chain:broken swapped_flops:off-chain gate_test_low:shift
FOUR_STATE_CASES := queue_tile:queue_tile_level_no_reset retire_unit:retire_unit_read_pointer_no_reset \
                    scheduler_top:scheduler_top_reg_ack_no_reset

.PHONY: check-scan check-scan-cases check-four-state check-four-state-gates check-four-state-cases

check-scan:
	@status=0; \
	$(foreach level,$(SIM_LEVELS),python3 tests/scan_shift/scan_check.py $(level) \
	  --netlist $(SIM_NETLIST_$(level)) $(SIM_PARTITIONS) --build $(SIM_BUILD) --work $(SIM_DIR)/scan/$(level) || status=1;) \
	exit $$status

check-four-state:
	@status=0; \
	$(foreach level,$(SIM_LEVELS),python3 tests/four_state/four_state.py $(level) \
	  --work $(SIM_DIR)/four_state/$(level) || status=1;) \
	exit $$status

check-four-state-gates:
	@status=0; \
	$(foreach level,$(SIM_LEVELS),python3 tests/four_state/four_state.py $(level) \
	  --netlist $(SIM_NETLIST_$(level)) $(SIM_PARTITIONS) --work $(SIM_DIR)/four_state_gates/$(level) || status=1;) \
	exit $$status

# A case is caught when the check exits 1 and prints the expected miss; exit 2 means it did not run.
check-scan-cases:
	@mkdir -p $(SIM_DIR)/scan_cases; status=0; \
	for item in $(SCAN_CASES); do \
	  case=$${item%%:*}; kind=$${item#*:}; work=$(SIM_DIR)/scan_cases/$$case; \
	  python3 tests/scan_shift/scan_check.py $(SCAN_CASE_LEVEL) --netlist $(SIM_NETLIST_$(SCAN_CASE_LEVEL)) \
	    --build $(SIM_BUILD) --case $$case --work $$work > $(SIM_DIR)/scan_cases/$$case.log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^MISS $$kind:" $(SIM_DIR)/scan_cases/$$case.log; then \
	    echo "$$case: caught, $$(grep -m1 "^MISS $$kind:" $(SIM_DIR)/scan_cases/$$case.log)"; \
	  else \
	    echo "$$case: NOT CAUGHT (exit $$code, see $(SIM_DIR)/scan_cases/$$case.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

check-four-state-cases:
	@mkdir -p $(SIM_DIR)/four_state_cases; status=0; \
	for item in $(FOUR_STATE_CASES); do \
	  level=$${item%%:*}; case=$${item#*:}; log=$(SIM_DIR)/four_state_cases/$$case.log; \
	  python3 tests/four_state/four_state.py $$level --case $$case --work $(SIM_DIR)/four_state_cases/$$case > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^MISS cycle" $$log; then \
	    echo "$$case: caught, $$(grep -m1 "^MISS cycle" $$log)"; \
	  else \
	    echo "$$case: NOT CAUGHT (exit $$code, see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
