# ------------------------------------------------------------------------------
# scan.mk : scan shift simulation of the routed netlist
# ------------------------------------------------------------------------------

SCAN_NETLIST     ?= build/final/xpic.v
SCAN_DIR         ?= build/scan
SCAN_BREAK_CHAIN ?= 5
SCAN_BREAK_CELL  ?= 1000
SCAN_BREAK_GATE  ?= u_clocks.u_gate_output.u_gate

SCAN_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
              tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

.PHONY: scan_shift scan_shift_fails scan_trace

scan_trace:
	python3 tests/scan/trace_chains.py --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) --out $(SCAN_DIR)/trace

scan_shift: scan_trace
	tools/scan_sim.sh $(SCAN_NETLIST) $(SCAN_DIR)/trace/chains.args $(SCAN_DIR)/shift

# ------------------------------------------------------------------------------
# Broken chain and clock gate
# ------------------------------------------------------------------------------

# One flop is cut out of a chain in a copy of the netlist. The trace of the
# copy must find that flop on no chain, and the simulation of the copy against
# the chains of the original must fail on that chain alone, one cycle short.
# In a second copy one regional gate loses its test enable. Its chains trace
# as before, so only the simulation can find it, on the chains it clocks.
scan_shift_fails: scan_trace
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --trace $(SCAN_DIR)/trace \
	  --chain $(SCAN_BREAK_CHAIN) --cell $(SCAN_BREAK_CELL) --out $(SCAN_DIR)/broken
	! python3 tests/scan/trace_chains.py --netlist $(SCAN_DIR)/broken/xpic.v --models $(SCAN_MODELS) \
	  --out $(SCAN_DIR)/broken/trace > $(SCAN_DIR)/broken/trace.log
	grep -F -x -f $(SCAN_DIR)/broken/expected_trace.txt $(SCAN_DIR)/broken/trace.log
	! tools/scan_sim.sh $(SCAN_DIR)/broken/xpic.v $(SCAN_DIR)/trace/chains.args $(SCAN_DIR)/broken/shift
	@for run in fourstate twostate; do \
	  log=$(SCAN_DIR)/broken/shift/$$run.log; \
	  grep -F -x -f $(SCAN_DIR)/broken/expected_sim.txt $$log || exit 1; \
	  test $$(grep -c '^SCAN chain [0-9]*: .* no mismatch$$' $$log) -eq 7 || exit 1; \
	  test $$(grep -c '^SCAN FAIL chain ' $$log) -eq $$(grep -c '^SCAN FAIL chain $(SCAN_BREAK_CHAIN): ' $$log) || exit 1; \
	  echo "$$run run fails on chain $(SCAN_BREAK_CHAIN) alone, one cycle short"; \
	done
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --gate $(SCAN_BREAK_GATE) --out $(SCAN_DIR)/ungated
	python3 tests/scan/trace_chains.py --netlist $(SCAN_DIR)/ungated/xpic.v --models $(SCAN_MODELS) \
	  --out $(SCAN_DIR)/ungated/trace > $(SCAN_DIR)/ungated/trace.log
	! tools/scan_sim.sh $(SCAN_DIR)/ungated/xpic.v $(SCAN_DIR)/trace/chains.args $(SCAN_DIR)/ungated/shift
	@for run in fourstate twostate; do \
	  log=$(SCAN_DIR)/ungated/shift/$$run.log; \
	  test $$(grep -c -E '^SCAN (FAIL )?chain [0-7]: [0-9]+ cells, ' $$log) -eq 8 || exit 1; \
	  failed=$$(grep -c -E '^SCAN FAIL chain [0-7]: [0-9]+ cells, [0-9]+ of [0-9]+ bits differ' $$log); \
	  test $$failed -ge 1 || exit 1; \
	  echo "$$run run fails on $$failed chains behind $(SCAN_BREAK_GATE)"; \
	done
	@echo "SCAN SELF-TEST PASS"
