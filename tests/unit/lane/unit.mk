# ------------------------------------------------------------------------------
# unit.mk : unit bench targets of the solve lane
# ------------------------------------------------------------------------------

.PHONY: unit-lane unit-lane-self-test

unit-lane:
	tests/unit/lane/run.sh

# the comparison must fail here, which shows that it can
unit-lane-self-test:
	! LANE_BUILD=build/unit/lane_self_test tests/unit/lane/run.sh +self_test +cycles=100000
