# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of the xpic block
# ------------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/cts_route.mk
include tools/equivalence.mk
include flow/acceptance.mk
include flow/gds.mk
include flow/views.mk
include tests/scan/scan.mk
include tests/unit/capture/unit.mk
include tests/unit/aligner/unit.mk
include tests/unit/apb/unit.mk
include tests/unit/filter/filter.mk
include tests/unit/lane/unit.mk
include tests/lanes/lanes.mk
include tests/proof/survivor6/survivor6.mk

SIGNOFF_CONFIG = signoff/xpic.toml

.PHONY: all ci units unit-solve unit-apb unit-clocks fourstate bench coverage mutants early signoff signoff_routed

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

units: unit-capture unit-capture-self-test unit-aligner unit-aligner-self-test test-filter unit-lane unit-lane-self-test unit-solve unit-apb unit-apb-crossing unit-apb-crossing-fails unit-clocks bench-lanes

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
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# ------------------------------------------------------------------------------
# Constraints and taps on the placed design
# ------------------------------------------------------------------------------

early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# Slack, limits, clock pin slews, antennas and the goals on the routed
# design, as in continuous integration; a miss fails unless signoff/pending
# lists it. The goals need the bench's figures and the outline's, so those
# run here too. The clocks group joined after run 67, whose one clock pin
# over its limit only the whole sign-off showed.
signoff_routed: $(FINAL_DIR)/xpic.def $(MEMORY_LEF_ANTENNA)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,placement,goals,slack,electrical,antenna,clocks --out build/signoff/routed

# The whole sign-off from a clean checkout, then the project's own checks.
# The run writes its figures to runs/signoff.csv, which is committed from the
# run that backs a release.
signoff: $(GDS_OUT) $(SYNTH_NETLIST) $(MEMORY_LEF_ANTENNA) $(FLOW_DIR)/macro_pins.toml
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/xpic; status=$$?; \
	  $(MAKE) acceptance || status=1; \
	  $(MAKE) acceptance_fails || status=1; \
	  $(MAKE) scan_shift scan_shift_fails || status=1; \
	  $(MAKE) fourstate || status=1; \
	  $(MAKE) antenna_check antenna_check_fails || status=1; \
	  $(MAKE) tap_check_fails || status=1; \
	  $(MAKE) enable_check_fails || status=1; \
	  $(MAKE) views views_check views_check_fails || status=1; \
	  exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh
