# ------------------------------------------------------------------------------
# lanes.mk : top-level testbench at N = 8 and 12
# ------------------------------------------------------------------------------

.PHONY: bench-lanes

# Both lane counts run even when the first fails.
bench-lanes:
	status=0; \
	  tests/lanes/run.sh 8 solve_latency,workload || status=1; \
	  tests/lanes/run.sh 12 solve_latency || status=1; \
	  exit $$status
