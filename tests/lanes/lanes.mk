# ------------------------------------------------------------------------------
# lanes.mk : top-level testbench at N = 6, 8 and 12
# ------------------------------------------------------------------------------

.PHONY: bench-lanes

# Every lane count runs even when one fails.
bench-lanes:
	status=0; \
	  tests/lanes/run.sh 6 solve_latency,workload || status=1; \
	  tests/lanes/run.sh 8 solve_latency,workload || status=1; \
	  tests/lanes/run.sh 12 solve_latency || status=1; \
	  exit $$status
