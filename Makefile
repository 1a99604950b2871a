LEVELS := queue_tile retire_unit scheduler_top
PARTITIONS := queue_tile retire_unit
JOBS ?= 4

export TMPDIR := /tmp

.PHONY: all test test-mutants early ci signoff model clean $(addprefix test-,$(LEVELS)) $(addprefix early-,$(LEVELS))

all: $(addsuffix -views,$(LEVELS))

# FUNCTION CHECKS
test: $(addprefix test-,$(LEVELS))

$(addprefix test-,$(LEVELS)): test-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff_test/$*

test-mutants:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(JOBS) --out build/signoff_mutants/$$level || status=1; \
	done; \
	exit $$status

include $(wildcard mk/*.mk)

clean:
	rm -rf build/*

# EARLY SIGN-OFF
# The tile is judged on its placed database, the other levels on their synthesized netlists.
early: build/queue_tile/7_place.odb build/retire_unit/1_synth.v build/scheduler_top/1_synth.v
	signoff run signoff/queue_tile.toml --early build/queue_tile/7_place.odb -j $(JOBS) --out build/signoff_early/queue_tile
	signoff run signoff/retire_unit.toml --early build/retire_unit/1_synth.v -j $(JOBS) --out build/signoff_early/retire_unit
	signoff run signoff/scheduler_top.toml --early build/scheduler_top/1_synth.v -j $(JOBS) --out build/signoff_early/scheduler_top

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan check-floorplan-top
check-floorplan: build/queue_tile/7_place.odb
	LEVEL=queue_tile ODB=build/queue_tile/7_place.odb openroad -no_init -exit -threads 4 tests/check_floorplan.tcl

# The top is checked only on the full build, where its synchronizer first stages sit on chains.
check-floorplan-top: build/scheduler_top/7_place.odb
	LEVEL=scheduler_top ODB=build/scheduler_top/7_place.odb openroad -no_init -exit -threads 4 tests/check_floorplan.tcl

# COVERAGE
.PHONY: coverage
coverage:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage -j $(JOBS) --out build/signoff_coverage/$$level || status=1; \
	done; \
	exit $$status

# FULL SIGN-OFF
# Every level from its sources to GDS and views, partitions first, then the command on each level and
# the project's own checks. A miss in one does not stop the others; the target fails if any missed.
OWN_CHECKS := check-scan check-scan-cases check-four-state check-four-state-gates check-flat-timing check-clock-arrival \
              check-scan-enable check-scan-enable-flat check-floorplan-top check-reports
# The partitions' runs go side by side, and the top's follows them: its power and IR drop count each
# partition with the power of that partition's own run, which must have ended with PASS under
# build/signoff. Run beside them at 6755f3e, the top's run counted none of them: its IR analysis drew
# 10.7 mW in all, against 275.4 mW with them.
# The own checks read all three runs' results.
.PHONY: $(addprefix signoff-,$(LEVELS))
signoff:
	$(MAKE) $(addsuffix -views,$(LEVELS))
	status=0; \
	$(MAKE) -k -j 2 $(addprefix signoff-,$(PARTITIONS)) || status=1; \
	$(MAKE) -k signoff-scheduler_top || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(JOBS) --out build/signoff/$* > build/signoff_$*.out 2>&1; \
	status=$$?; tail -n 3 build/signoff_$*.out; exit $$status
