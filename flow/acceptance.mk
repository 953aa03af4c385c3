# ------------------------------------------------------------------------------
# acceptance.mk : acceptance report on the routed database
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

ACCEPTANCE_DIR      ?= build/acceptance
ACCEPTANCE_DB       ?= build/final/xpic.odb
ACCEPTANCE_START_DB ?= $(FLOW_DIR)/scan.odb
ACCEPTANCE_PLAN     ?= $(dir $(ACCEPTANCE_START_DB))floorplan_plan.json
ACCEPTANCE_SPEF_DIR ?= build/signoff/xpic/parasitics
ACCEPTANCE_THREADS  ?= 3
ACCEPTANCE_LIMITS   ?=

# Without the sign-off run's SPEF the wires are extracted with the rules that
# sign-off takes at each corner: maximum RC at ss, minimum at ff.
ACCEPTANCE_RC_RULES_ss ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ACCEPTANCE_RC_RULES_ff ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

ACCEPTANCE_CELL_LIB_ss = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ACCEPTANCE_CELL_LIB_ff = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ACCEPTANCE_SDC_func    = $(SDC_FUNC)
ACCEPTANCE_SDC_shift   = $(SDC_SHIFT)
SIGNOFF_CORNER_ss      = ss_100C_1v60
SIGNOFF_CORNER_ff      = ff_n40C_1v95

ACCEPTANCE_SPEFS = $(ACCEPTANCE_DIR)/parasitics/ss.spef $(ACCEPTANCE_DIR)/parasitics/ff.spef
ACCEPTANCE_FACTS = $(foreach mode,func shift,$(foreach corner,ss ff,$(ACCEPTANCE_DIR)/facts/$(mode)_$(corner).tsv)) \
                   $(ACCEPTANCE_DIR)/facts/start.tsv

export ACCEPTANCE_THREADS

.PHONY: acceptance acceptance_facts acceptance_fails

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The sign-off run's SPEF of a corner serves where it is newer than the
# database; otherwise the routed wires are extracted here.
$(ACCEPTANCE_DIR)/parasitics/%.spef: $(ACCEPTANCE_DB) flow/acceptance_extract.tcl flow/cut_resistance.tcl $(wildcard $(ACCEPTANCE_SPEF_DIR)/*.spef)
	@mkdir -p $(@D)
	@rm -f $@
	@if test $(ACCEPTANCE_SPEF_DIR)/$(SIGNOFF_CORNER_$*).spef -nt $(ACCEPTANCE_DB); then \
	  ln -s $(abspath $(ACCEPTANCE_SPEF_DIR)/$(SIGNOFF_CORNER_$*).spef) $@; \
	else \
	  echo "extract $(ACCEPTANCE_DB) for $*"; \
	  ACCEPTANCE_DB=$(ACCEPTANCE_DB) ACCEPTANCE_RC_RULES=$(ACCEPTANCE_RC_RULES_$*) ACCEPTANCE_TECH_LEF=$(TECH_LEF) ACCEPTANCE_OUT=$@ \
	    $(LAYOUT_COMMAND) flow/acceptance_extract.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }; \
	  $(CHECK_LAYOUT_LOG) $(@D)/$*.log; \
	fi

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One session for each mode and corner, as sign-off times them.
define acceptance_session
	@mkdir -p $(@D)
	@rm -f $@
	@echo "acceptance session $(1) $*"
	ACCEPTANCE_MODE=$(1) ACCEPTANCE_CORNER=$* ACCEPTANCE_DB=$(ACCEPTANCE_DB) \
	ACCEPTANCE_SPEF=$(ACCEPTANCE_DIR)/parasitics/$*.spef ACCEPTANCE_SDC=$(ACCEPTANCE_SDC_$(1)) \
	ACCEPTANCE_CELL_LIB=$(ACCEPTANCE_CELL_LIB_$*) ACCEPTANCE_MEMORY_LIB=$(KIT_MEMORY_LIB) ACCEPTANCE_OUT=$@ \
	  $(LAYOUT_COMMAND) flow/acceptance.tcl > $(@D)/$(1)_$*.log 2>&1 || { tail -n 20 $(@D)/$(1)_$*.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/$(1)_$*.log
endef

$(ACCEPTANCE_DIR)/facts/func_%.tsv: $(ACCEPTANCE_DIR)/parasitics/%.spef $(ACCEPTANCE_DB) flow/acceptance.tcl flow/enable_check.tcl $(SDC_FILES)
	$(call acceptance_session,func)

$(ACCEPTANCE_DIR)/facts/shift_%.tsv: $(ACCEPTANCE_DIR)/parasitics/%.spef $(ACCEPTANCE_DB) flow/acceptance.tcl flow/enable_check.tcl $(SDC_FILES)
	$(call acceptance_session,shift)

$(ACCEPTANCE_DIR)/facts/start.tsv: $(ACCEPTANCE_START_DB) flow/acceptance_start.tcl
	@mkdir -p $(@D)
	@rm -f $@
	ACCEPTANCE_START_DB=$(ACCEPTANCE_START_DB) ACCEPTANCE_OUT=$@ \
	  $(LAYOUT_COMMAND) flow/acceptance_start.tcl > $(@D)/start.log 2>&1 || { tail -n 20 $(@D)/start.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/start.log

acceptance_facts: $(ACCEPTANCE_SPEFS) $(ACCEPTANCE_FACTS)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The report is written even when a session fails, and then lists the items
# that it could not measure as missed. It is not a file target, so a failing
# report stays in place for reading.
acceptance:
	@mkdir -p $(ACCEPTANCE_DIR)
	@rm -f $(ACCEPTANCE_DIR)/acceptance.rpt
	@/usr/bin/time -f "acceptance sessions: %e s" $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k acceptance_facts \
	  || echo "acceptance: a session failed; its items are reported as not measured"
	python3 scripts/acceptance.py --facts $(ACCEPTANCE_DIR)/facts --db $(ACCEPTANCE_DB) \
	  --start-db $(ACCEPTANCE_START_DB) --plan $(ACCEPTANCE_PLAN) --report $(ACCEPTANCE_DIR)/acceptance.rpt \
	  --rules ss $(ACCEPTANCE_RC_RULES_ss) --rules ff $(ACCEPTANCE_RC_RULES_ff) $(ACCEPTANCE_LIMITS)

# ------------------------------------------------------------------------------
# Report on a bad tree
# ------------------------------------------------------------------------------

# A copy of the final database with three delay cells ahead of one leaf clock
# driver and a buffer between the capture gate and its enable register must
# fail, and the report must name the skew at ff, which the routed tree meets,
# and the buffer as the gate's driver. The start of placement is the flow's
# own, so utilization fails beside insertion, skew and the driver while it
# stands at 54.0%. The case can be pointed at another database with a
# tightened target, for example FAILS_LIMITS="--window 1.0 1.5" and
# FAILS_EXPECTED="insertion direct".
FAILS_DIR         = $(ACCEPTANCE_DIR)/fails
FAILS_SOURCE_DB   ?= $(FINAL_DIR)/xpic.odb
FAILS_START_DB    ?= $(FLOW_DIR)/scan.odb
FAILS_PLAN        ?= $(dir $(FAILS_START_DB))floorplan_plan.json
FAILS_LIMITS      ?=
FAILS_EXPECTED    ?= insertion skew direct utilization
FAILS_MISS        ?= skew: skew [0-9.]+ ns at ff
FAILS_DRIVER_MISS ?= direct: $(ENABLE_FAILS_REGION) gate driven by enable_fails_buffer[0-9]*/X .*

$(FAILS_DIR)/route.odb: $(FAILS_SOURCE_DB) flow/acceptance_fails.tcl flow/enable_check.tcl flow/enable_check_fails.tcl
	@mkdir -p $(@D)
	@rm -f $@
	FAILS_SOURCE_DB=$(FAILS_SOURCE_DB) FAILS_OUT=$@ ACCEPTANCE_CELL_LIB=$(ACCEPTANCE_CELL_LIB_ss) ACCEPTANCE_MEMORY_LIB=$(KIT_MEMORY_LIB) \
	ENABLE_FAILS_REGION=$(ENABLE_FAILS_REGION) \
	  $(LAYOUT_COMMAND) flow/acceptance_fails.tcl > $(@D)/route.log 2>&1 || { tail -n 20 $(@D)/route.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/route.log
	@grep '^leaf driver' $(@D)/route.log
	@grep '^enable buffer' $(@D)/route.log

acceptance_fails: $(FAILS_DIR)/route.odb
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory acceptance ACCEPTANCE_DIR=$(FAILS_DIR) ACCEPTANCE_DB=$(FAILS_DIR)/route.odb \
	  ACCEPTANCE_START_DB=$(FAILS_START_DB) ACCEPTANCE_PLAN=$(FAILS_PLAN) \
	  ACCEPTANCE_SPEF_DIR= ACCEPTANCE_LIMITS="$(FAILS_LIMITS)"; then \
	  echo "acceptance passed the bad case $(FAILS_DIR)/route.odb"; exit 1; \
	fi
	@test "$$(tail -n 1 $(FAILS_DIR)/acceptance.rpt)" = "ACCEPTANCE FAIL $(FAILS_EXPECTED)" \
	  || { echo "acceptance failed the bad case for other items: $$(tail -n 1 $(FAILS_DIR)/acceptance.rpt)"; exit 1; }
	@grep -Eq '^  $(FAILS_MISS)$$' $(FAILS_DIR)/acceptance.rpt \
	  || { echo "acceptance did not report the bad case's miss: $(FAILS_MISS)"; exit 1; }
	@grep -Eq '^  $(FAILS_DRIVER_MISS)$$' $(FAILS_DIR)/acceptance.rpt \
	  || { echo "acceptance did not report the bad case's miss: $(FAILS_DRIVER_MISS)"; exit 1; }
	@echo "acceptance failed the bad case on $(FAILS_EXPECTED), with $(FAILS_MISS) and the buffered enable, as it must"
