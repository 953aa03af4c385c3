# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of the xpic block
# ------------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/cts_route.mk
include tests/unit/capture/unit.mk
include tests/unit/aligner/unit.mk
include tests/unit/filter/filter.mk

SIGNOFF_CONFIG = signoff/xpic.toml

.PHONY: all ci units unit-solve unit-apb unit-clocks fourstate bench coverage mutants early signoff

all: place timing picture

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

unit-solve:
	tests/unit/solve/run.sh

unit-apb:
	tests/unit/apb/run.sh

unit-clocks:
	tests/unit/clocks/run.sh

units: unit-capture unit-capture-self-test unit-aligner unit-aligner-self-test test-filter unit-solve unit-apb unit-clocks

# ------------------------------------------------------------------------------
# Simulation of the whole block
# ------------------------------------------------------------------------------

fourstate:
	tools/fourstate.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# The continuous-integration run judges coverage beside the mutants, on the
# same bench runs.
mutants:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants,goals --out build/signoff/mutants

# ------------------------------------------------------------------------------
# Constraints and taps on the placed design
# ------------------------------------------------------------------------------

early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh
