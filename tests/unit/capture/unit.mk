# ------------------------------------------------------------------------------
# unit.mk : unit bench target of the capture unit
# ------------------------------------------------------------------------------

.PHONY: unit-capture unit-capture-self-test

unit-capture:
	python3 tests/unit/capture/run.py

# the comparison must fail here, which shows that it can
unit-capture-self-test:
	! python3 tests/unit/capture/run.py --self-test
