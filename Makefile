LEVELS := queue_tile retire_unit scheduler_top
PARTITIONS := queue_tile retire_unit
JOBS ?= 4

export TMPDIR := /tmp

.PHONY: all test test-mutants early ci signoff model clean $(addprefix test-,$(LEVELS)) $(addprefix early-,$(LEVELS))

all: $(addsuffix -place,$(LEVELS))

# FUNCTION CHECKS
test: $(addprefix test-,$(LEVELS))

$(addprefix test-,$(LEVELS)): test-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff_test/$*

test-mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(JOBS) --out build/signoff_mutants/$$level || exit 1; \
	done

include $(wildcard mk/*.mk)

clean:
	rm -rf build/*
