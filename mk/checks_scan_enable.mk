SCAN_ENABLE_BUILD   ?= build
SCAN_ENABLE_STAGE   ?= final
SCAN_ENABLE_LEVELS  ?= $(FLOW_LEVELS)
SCAN_ENABLE_OUT     ?= build/scan_enable
SCAN_ENABLE_THREADS ?= 3
SCAN_ENABLE_TIMEOUT ?= 3600
SCAN_ENABLE_FLAT_INPUT ?= $(FLAT_INPUT)
SCAN_ENABLE_FLAT_RUNS  ?= $(FLAT_TIMING_RUNS)
SCAN_ENABLE_MODES   := func shift
SCAN_ENABLE_TESTS   := $(CURDIR)/tests/scan_enable
SCAN_ENABLE_CASE    := $(CURDIR)/tests/cases/scan_enable/queue_tile.shift_held.sdc
SCAN_ENABLE_WORK     = $(abspath $(SCAN_ENABLE_OUT))
SCAN_ENABLE_ROOT     = $(SCAN_ENABLE_WORK)/root

.PHONY: check-scan-enable check-scan-enable-cases check-scan-enable-flat check-scan-enable-ci scan-enable-root

# WORKING FOLDER
# load.tcl reads flow/LEVEL/config.tcl and the partitions' views from build/ under the working folder,
# so the level sessions run in a folder whose flow and build are links to this flow and to
# SCAN_ENABLE_BUILD.
scan-enable-root:
	@$(MAKE) --no-print-directory flow-libs
	@test -d $(SCAN_ENABLE_BUILD) || { echo "scan enable: no build folder $(SCAN_ENABLE_BUILD)"; exit 2; }
	@mkdir -p $(SCAN_ENABLE_ROOT)
	@ln -sfn $(CURDIR)/flow $(SCAN_ENABLE_ROOT)/flow
	@ln -sfn $(abspath $(SCAN_ENABLE_BUILD)) $(SCAN_ENABLE_ROOT)/build

# $(call scan_enable_session,LEVEL,MODE,SDC,RUN FOLDER): one openroad session, its exit code kept beside its log
define scan_enable_session
mkdir -p $(4); \
( cd $(SCAN_ENABLE_ROOT) && env FLOW_THREADS=$(SCAN_ENABLE_THREADS) LEVEL=$(1) BUILD_DIR=build/$(1) \
    SCRIPTS_DIR=flow/scripts LIB_DIR=$(CURDIR)/$(FLOW_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(3) \
    STAGE=$(SCAN_ENABLE_STAGE) MODE=$(2) OUT=$(4) \
    timeout $(SCAN_ENABLE_TIMEOUT) openroad -no_init -exit -threads $(SCAN_ENABLE_THREADS) \
    $(SCAN_ENABLE_TESTS)/scan_enable_timing.tcl ) > $(4)/openroad.log 2>&1; \
echo $$? > $(4)/exit_code
endef

# LEVELS
# One session for each level and mode. Every level runs, and the target fails if any missed.
check-scan-enable: scan-enable-root
	@rm -rf $(SCAN_ENABLE_WORK)/levels
	@status=0; \
	for level in $(SCAN_ENABLE_LEVELS); do \
	  for mode in $(SCAN_ENABLE_MODES); do \
	    echo "scan enable $$level $$mode on $(SCAN_ENABLE_BUILD)/$$level/$(SCAN_ENABLE_STAGE).odb"; \
	    $(call scan_enable_session,$$level,$$mode,$(CURDIR)/flow/sdc/$$level.$$mode.sdc,$(SCAN_ENABLE_WORK)/levels/$$level/$$mode); \
	  done; \
	  python3 $(SCAN_ENABLE_TESTS)/collect.py $$level $(SCAN_ENABLE_WORK)/levels/$$level $(SCAN_ENABLE_MODES) || status=1; \
	done; \
	exit $$status

# BAD INPUT
# The tile with the shift constraints that held scan_en high: no SE pin may count as timed.
check-scan-enable-cases: scan-enable-root
	@rm -rf $(SCAN_ENABLE_WORK)/cases
	@for mode in $(SCAN_ENABLE_MODES); do \
	  sdc=$(CURDIR)/flow/sdc/queue_tile.$$mode.sdc; \
	  if [ $$mode = shift ]; then sdc=$(SCAN_ENABLE_CASE); fi; \
	  echo "scan enable case shift_held, queue_tile $$mode with $$sdc"; \
	  $(call scan_enable_session,queue_tile,$$mode,$$sdc,$(SCAN_ENABLE_WORK)/cases/shift_held/$$mode); \
	done
	@python3 $(SCAN_ENABLE_TESTS)/collect.py queue_tile $(SCAN_ENABLE_WORK)/cases/shift_held $(SCAN_ENABLE_MODES) \
	  > $(SCAN_ENABLE_WORK)/cases/shift_held.out; \
	code=$$?; \
	cat $(SCAN_ENABLE_WORK)/cases/shift_held.out; \
	expected='^MISS queue_tile: ([0-9]+) of \1 SE pins have no timed setup path'; \
	if [ $$code = 1 ] && grep -Eq "$$expected" $(SCAN_ENABLE_WORK)/cases/shift_held.out; then \
	  echo "shift_held: caught (exit $$code)"; \
	else \
	  printf "shift_held: NOT CAUGHT (exit %s, no line matching '%s')\n" "$$code" "$$expected"; exit 1; \
	fi

# FLAT
# The top linked flat from every level's netlist and parasitics (see the flat timing check), with the
# top's constraints, one sta session for each mode and corner.
check-scan-enable-flat:
	@$(MAKE) --no-print-directory flow-libs
	@rm -rf $(SCAN_ENABLE_WORK)/flat
	@for run in $(SCAN_ENABLE_FLAT_RUNS); do \
	  echo "scan enable flat $$run"; \
	  $(call flat_session,tests/scan_enable/scan_enable_flat.tcl,$(SCAN_ENABLE_WORK)/flat/$$run,FLAT_INPUT=$(SCAN_ENABLE_FLAT_INPUT) MODE=$${run%.*} CORNER=$${run#*.}); \
	done
	python3 $(SCAN_ENABLE_TESTS)/collect.py "scheduler_top flat" $(SCAN_ENABLE_WORK)/flat $(SCAN_ENABLE_FLAT_RUNS)

# CI
# The tile at the stage that CI builds, with its case.
check-scan-enable-ci:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-enable SCAN_ENABLE_LEVELS=queue_tile SCAN_ENABLE_STAGE=6_scan_stitch || status=1; \
	$(MAKE) --no-print-directory check-scan-enable-cases SCAN_ENABLE_STAGE=6_scan_stitch || status=1; \
	exit $$status
