REPORT_CHECKS   := tests/report_checks
REPORT_CASES    := tests/cases/report_checks
REPORT_WORK     := build/report_checks
REPORT_THREADS  := 2
REPORT_OPENROAD := openroad -no_init -exit -threads $(REPORT_THREADS)
REPORT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The figures come from the final databases, or from REPORT_STAGE for a trial on an earlier one.
REPORT_STAGE ?= final
REPORT_LEVELS = scheduler_top=build/scheduler_top/$(REPORT_STAGE).odb \
                queue_tile=build/queue_tile/$(REPORT_STAGE).odb \
                retire_unit=build/retire_unit/$(REPORT_STAGE).odb
REPORT_FLOORPLANS = queue_tile=build/queue_tile/2_floorplan.odb retire_unit=build/retire_unit/2_floorplan.odb

REPORT_NAMES := slvt-share hold-buffer-area idle-power-ratio utilization ir-sum

.PHONY: check-reports check-reports-cases $(addprefix check-,$(REPORT_NAMES))

# OWN CHECKS ON SIGN-OFF RESULTS
# Every check runs, and the target fails if any of them missed.
check-reports:
	@status=0; \
	for check in $(REPORT_NAMES); do \
	  $(MAKE) --no-print-directory check-$$check || { echo "check-$$check: MISS"; status=1; }; \
	done; \
	exit $$status

check-slvt-share:
	LEVELS="$(REPORT_LEVELS)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/slvt_share.tcl

check-hold-buffer-area:
	LEVELS="$(REPORT_LEVELS)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/hold_buffer_area.tcl

check-utilization:
	LEVELS="$(REPORT_LEVELS)" FLOORPLANS="$(REPORT_FLOORPLANS)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/utilization.tcl

check-idle-power-ratio:
	PLATFORM_DIR=$(REPORT_PLATFORM) python3 $(REPORT_CHECKS)/idle_power_ratio.py --stage $(REPORT_STAGE) \
	  --work $(REPORT_WORK)/idle_power --jobs $(REPORT_THREADS)

check-ir-sum:
	python3 $(REPORT_CHECKS)/ir_sum.py

# BAD INPUTS
# Each case must make its check fail; the good set beside them must pass. The databases are built
# from the cases' DEF files.
REPORT_CASE_DB := $(REPORT_WORK)/cases
REPORT_CASE_DEFS := $(wildcard $(REPORT_CASES)/*.def)

$(REPORT_CASE_DB)/%.odb: $(REPORT_CASES)/%.def $(REPORT_CASES)/partitions.lef $(REPORT_CHECKS)/case_database.tcl
	@mkdir -p $(dir $@)
	DEF=$< ODB=$@ PLATFORM_DIR=$(REPORT_PLATFORM) $(REPORT_OPENROAD) $(REPORT_CHECKS)/case_database.tcl > $@.log 2>&1 \
	  || (tail -5 $@.log; exit 1)

case_levels = scheduler_top=$(REPORT_CASE_DB)/$(1).odb queue_tile=$(REPORT_CASE_DB)/$(2).odb retire_unit=$(REPORT_CASE_DB)/retire_unit.odb
case_floorplans = queue_tile=$(REPORT_CASE_DB)/$(1).odb retire_unit=$(REPORT_CASE_DB)/retire_unit_floorplan.odb
case_ir = --top scheduler_top=$(REPORT_CASES)/ir/$(1).json --partition queue_tile=$(REPORT_CASES)/ir/$(2).json \
          --partition retire_unit=$(REPORT_CASES)/ir/$(3).json

# $(call report_case,NAME,pass|fail,COMMAND)
define report_case
	@if $(3) > $(REPORT_CASE_DB)/$(1).out 2>&1; then result=pass; else result=fail; fi; \
	if [ $$result = $(2) ]; then echo "case $(1): $$result as expected"; \
	else echo "case $(1): $$result, expected $(2)"; cat $(REPORT_CASE_DB)/$(1).out; touch $(REPORT_CASE_DB)/.missed; fi

endef

check-reports-cases: $(patsubst $(REPORT_CASES)/%.def,$(REPORT_CASE_DB)/%.odb,$(REPORT_CASE_DEFS))
	@rm -f $(REPORT_CASE_DB)/.missed
	$(call report_case,slvt_good,pass,LEVELS="$(call case_levels,scheduler_top,queue_tile)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/slvt_share.tcl)
	$(call report_case,slvt_share_over,fail,LEVELS="$(call case_levels,scheduler_top,queue_tile_slvt)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/slvt_share.tcl)
	$(call report_case,slvt_missing_database,fail,LEVELS="$(call case_levels,missing,queue_tile)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/slvt_share.tcl)
	$(call report_case,hold_good,pass,LEVELS="$(call case_levels,scheduler_top,queue_tile)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/hold_buffer_area.tcl)
	$(call report_case,hold_area_over,fail,LEVELS="$(call case_levels,scheduler_top,queue_tile_hold)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/hold_buffer_area.tcl)
	$(call report_case,hold_wrong_block,fail,LEVELS="$(call case_levels,scheduler_top,retire_unit)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/hold_buffer_area.tcl)
	$(call report_case,utilization_good,pass,LEVELS="$(call case_levels,scheduler_top,queue_tile)" FLOORPLANS="$(call case_floorplans,queue_tile_floorplan)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/utilization.tcl)
	$(call report_case,utilization_sparse,fail,LEVELS="$(call case_levels,scheduler_top,queue_tile)" FLOORPLANS="$(call case_floorplans,queue_tile_floorplan_sparse)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/utilization.tcl)
	$(call report_case,utilization_wide_channel,fail,LEVELS="$(call case_levels,scheduler_top_wide_channel,queue_tile)" FLOORPLANS="$(call case_floorplans,queue_tile_floorplan)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/utilization.tcl)
	$(call report_case,utilization_unplaced_top,fail,LEVELS="$(call case_levels,scheduler_top_unplaced,queue_tile)" FLOORPLANS="$(call case_floorplans,queue_tile_floorplan)" $(REPORT_OPENROAD) $(REPORT_CHECKS)/utilization.tcl)
	$(call report_case,ir_good,pass,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top,queue_tile,retire_unit))
	$(call report_case,ir_sum_over,fail,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top,queue_tile_over,retire_unit))
	$(call report_case,ir_figure_removed,fail,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top,queue_tile,retire_unit_no_figure))
	$(call report_case,ir_unparsed_item,fail,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top_unparsed,queue_tile,retire_unit))
	$(call report_case,ir_no_check,fail,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top_no_ir,queue_tile,retire_unit))
	$(call report_case,ir_missing_report,fail,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top,queue_tile,missing))
	$(call report_case,ir_levels_failed,fail,python3 $(REPORT_CHECKS)/ir_sum.py $(call case_ir,scheduler_top_levels_failed,queue_tile,retire_unit))
	$(call report_case,idle_good,pass,python3 $(REPORT_CHECKS)/idle_power_ratio.py --reports $(REPORT_CASES)/power/good)
	$(call report_case,idle_ratio_over,fail,python3 $(REPORT_CHECKS)/idle_power_ratio.py --reports $(REPORT_CASES)/power/ratio_over)
	$(call report_case,idle_group_missing,fail,python3 $(REPORT_CHECKS)/idle_power_ratio.py --reports $(REPORT_CASES)/power/group_missing)
	$(call report_case,idle_window_missing,fail,python3 $(REPORT_CHECKS)/idle_power_ratio.py --reports $(REPORT_CASES)/power/window_missing)
	$(call report_case,idle_level_missing,fail,python3 $(REPORT_CHECKS)/idle_power_ratio.py --reports $(REPORT_CASES)/power/level_missing)
	$(call report_case,idle_missing_database,fail,python3 $(REPORT_CHECKS)/idle_power_ratio.py --stage missing --work $(REPORT_CASE_DB)/idle_power)
	@if [ -f $(REPORT_CASE_DB)/.missed ]; then echo "check-reports-cases: FAIL"; exit 1; fi
	@echo "check-reports-cases: PASS"

# PORT SLACK TABLE
# The slack that the top's final database reads at the partitions' pins in each mode, beside the
# partitions' own port budgets, for doc/port_budgets.rst. A mode that does not run fails the target.
PORT_SLACK_TABLE ?= doc/port_slack_table.rst
PORT_SLACK_WORK  := $(REPORT_WORK)/port_slack
# The run that built the database, named in the table (for example "eighth pass, flow 41c3dae").
PORT_SLACK_RUN   ?=

.PHONY: port-slack
port-slack:
	@$(MAKE) --no-print-directory flow-libs
	@mkdir -p $(PORT_SLACK_WORK)
	@for mode in func shift; do \
	  echo "port slack $$mode"; \
	  FLOW_THREADS=$(REPORT_THREADS) LEVEL=scheduler_top BUILD_DIR=build/scheduler_top LIB_DIR=$(FLOW_LIB_DIR) \
	    SCRIPTS_DIR=$(FLOW_SCRIPTS) PLATFORM_DIR=$(REPORT_PLATFORM) MODE=$$mode OUT=$(PORT_SLACK_WORK)/$$mode.tsv \
	    openroad -no_init -exit $(REPORT_CHECKS)/port_slack.tcl > $(PORT_SLACK_WORK)/$$mode.log 2>&1 \
	    || { tail -3 $(PORT_SLACK_WORK)/$$mode.log; exit 1; }; \
	done
	python3 $(REPORT_CHECKS)/port_slack_table.py --slack $(PORT_SLACK_WORK)/func.tsv $(PORT_SLACK_WORK)/shift.tsv \
	  --config queue_tile=signoff/queue_tile.toml retire_unit=signoff/retire_unit.toml \
	  --run "$(PORT_SLACK_RUN)" --output $(PORT_SLACK_TABLE)
