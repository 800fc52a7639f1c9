SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/nakhodka_drm.toml
SIGNOFF_JOBS ?= 8

.PHONY: all check bench bench-mutants early xcheck assertions assertions-lanes signoff clean

all: place

include model/model.mk
include flow/flow.mk
include checks/checks.mk

# function checks of the sign-off command
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/4_place.odb --out build/signoff/early

xcheck:
	bash tb/xcheck/run.sh

# bench with the soft-buffer order and crossing-edge checkers bound in
assertions:
	bash tb/assertions/run.sh

# bench and checkers at four lanes against the requirement's four-lane figures, after the
# figure check refuses each bad case
LANE_GOAL_CASES = latency lanes rate unparsed

assertions-lanes:
	@mkdir -p build/assertions_4
	@for name in $(LANE_GOAL_CASES); do \
	  if python3 tb/assertions/lane_goals.py 4 tests/cases/checks/lane_goals_$$name.log > build/assertions_4/bad_$$name.txt; then \
	    echo "lane goals passed the bad case lane_goals_$$name"; exit 1; \
	  fi; \
	  echo "bad case lane_goals_$$name refused: $$(grep -m1 '^LANE GOALS FAIL' build/assertions_4/bad_$$name.txt)"; \
	done
	LANES=4 ASSERTIONS_BUILD=build/assertions_4 bash tb/assertions/run.sh

# CI checks
check:
	bash scripts/check.sh

# full rebuild to GDS, project checks and sign-off
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh $(SIGNOFF_ARGS)

clean:
	rm -rf build/*
