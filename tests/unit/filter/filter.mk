# -----------------------------------------------------------------------------
# filter.mk : unit test targets of the filter and output unit
# -----------------------------------------------------------------------------

.PHONY: test-filter vectors-filter

test-filter:
	tests/unit/filter/run.sh

vectors-filter:
	python3 tests/unit/filter/gen_vectors.py
