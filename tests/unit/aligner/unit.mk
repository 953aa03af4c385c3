# ------------------------------------------------------------------------------
# unit.mk : unit bench target of the pair aligner
# ------------------------------------------------------------------------------

.PHONY: unit-aligner unit-aligner-self-test

unit-aligner:
	python3 tests/unit/aligner/run.py

# the comparison must fail here, which shows that it can
unit-aligner-self-test:
	! python3 tests/unit/aligner/run.py --self-test
