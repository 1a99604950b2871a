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

# Each case as level:case:miss, the kind of miss that must report it. The synchronizer cases need the
# top, because the partitions have no synchronizer.
SCAN_CASES := queue_tile:broken_chain:broken queue_tile:swapped_flops:off-chain queue_tile:gate_test_low:shift \
              scheduler_top:sync_last:sync-last scheduler_top:sync_off_chain:sync-count
SCAN_INPUTS_queue_tile = --netlist $(SIM_NETLIST_queue_tile)
SCAN_INPUTS_retire_unit = --netlist $(SIM_NETLIST_retire_unit)
SCAN_INPUTS_scheduler_top = --netlist $(SIM_NETLIST_scheduler_top) $(SIM_PARTITIONS)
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
# scan_case takes the words level, case and miss.
scan_case = log=$(SIM_DIR)/scan_cases/$(word 2,$(1)).log; \
  python3 tests/scan_shift/scan_check.py $(word 1,$(1)) $(SCAN_INPUTS_$(word 1,$(1))) --build $(SIM_BUILD) \
    --case $(word 2,$(1)) --work $(SIM_DIR)/scan_cases/$(word 2,$(1)) > $$log 2>&1; code=$$?; \
  if [ $$code -eq 1 ] && grep -q "^MISS $(word 3,$(1)):" $$log; then \
    echo "$(word 2,$(1)): caught, $$(grep -m1 "^MISS $(word 3,$(1)):" $$log)"; \
  else \
    echo "$(word 2,$(1)): NOT CAUGHT (exit $$code, see $$log)"; status=1; \
  fi;

check-scan-cases:
	@mkdir -p $(SIM_DIR)/scan_cases; status=0; \
	$(foreach item,$(SCAN_CASES),$(call scan_case,$(subst :, ,$(item)))) \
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
