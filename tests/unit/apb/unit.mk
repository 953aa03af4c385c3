# ------------------------------------------------------------------------------
# unit.mk : APB request crossing bench and its failing copy
# ------------------------------------------------------------------------------

APB_EARLY_DIR = build/unit/apb_early

.PHONY: unit-apb-crossing unit-apb-crossing-fails

unit-apb-crossing:
	tests/unit/apb/crossing.sh

# The copy takes the request fields while request_sync is high, so a request
# that returns the toggle to 0 has its fields taken at the edge that passes
# the toggle to request_sync, one clk_core edge early. The bench must fail on
# its outcomes, which exit status 1 and the failure lines show, and not on
# its build (status 2).
unit-apb-crossing-fails:
	mkdir -p $(APB_EARLY_DIR)
	sed 's/if (request_sync != request_q) begin/if (request_sync) begin/' rtl/xpic_apb_regs.sv \
	  > $(APB_EARLY_DIR)/xpic_apb_regs.sv
	test $$(grep -c 'if (request_sync) begin' $(APB_EARLY_DIR)/xpic_apb_regs.sv) -eq 1
	status=0; \
	  REGS=$(APB_EARLY_DIR)/xpic_apb_regs.sv BUILD_DIR=$(APB_EARLY_DIR) tests/unit/apb/crossing.sh \
	    > $(APB_EARLY_DIR)/crossing.log || status=$$?; \
	  grep -E '^(== |crossing)' $(APB_EARLY_DIR)/crossing.log; \
	  test $$status -eq 1
	grep -q -E '^BENCH FAIL at .*(carried out|took 0x|wrote NOISE|read gave)' $(APB_EARLY_DIR)/crossing.log
	@echo "APB CROSSING SELF-TEST PASS"
