# ------------------------------------------------------------------------------
# cts_route.mk : clock tree, clock report and routing stages
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

CTS_DIR       ?= build/cts
FINAL_DIR     ?= build/final
PLACE_DIR     := $(FLOW_DIR)
CELL_LIB_FAST  = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES       = $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
RC_RULES_SLOW  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

CTS_SCRIPTS    = flow/corners.tcl flow/cts.tcl flow/clock_plan.py flow/tap_check.tcl flow/enable_check.tcl \
                 flow/scan_tree.tcl

# clk_core's trees below the regional gates: matched levels from the
# insertion budget, or the bisected levels of release 1.1
CLOCK_TREE    ?= matched
SHIFT_SCRIPTS  = flow/corners.tcl flow/shift_hold.tcl
ROUTE_SCRIPTS  = flow/corners.tcl flow/route.tcl flow/overflow_map.py
ECO_SCRIPTS    = flow/corners.tcl flow/eco.tcl flow/scan_tree.tcl flow/slew_eco.tcl flow/extract.tcl flow/cut_resistance.tcl
FINISH_SCRIPTS = flow/corners.tcl flow/finish.tcl flow/eco_branches.tcl flow/scan_tree.tcl flow/slew_eco.tcl flow/antenna_areas.tcl
CLOSURE_SCRIPTS = flow/closure.tcl flow/slew_eco.tcl flow/scan_tree.tcl flow/extract.tcl flow/cut_resistance.tcl
FINAL_SCRIPTS  = flow/corners.tcl flow/final.tcl flow/slew_eco.tcl flow/scan_tree.tcl flow/antenna_areas.tcl

# The last repairs read sign-off's own extractor's parasitics, since the
# router's extraction reads paths and slews differently (flow/closure.tcl).
EXTRACT_COMMAND = openroad -no_init -no_splash -threads 4 -exit

export CTS_DIR FINAL_DIR PLACE_DIR CELL_LIB_FAST RC_RULES RC_RULES_SLOW RC_RULES_FAST TECH_LEF CELL_LEF MEMORY_LEF EXTRACT_COMMAND CLOCK_TREE

.PHONY: cts route eco picture_routed picture_routed_small

# The stages below write their logs through run_stage, which puts them in
# FLOW_DIR; here that is the clock and routing folder. The value is private,
# so the placement stages that these depend on keep their own folder.
$(CTS_DIR)/cts.odb $(CTS_DIR)/shift_hold.odb $(CTS_DIR)/route.odb $(CTS_DIR)/eco.odb $(CTS_DIR)/finish.odb $(CTS_DIR)/closure.odb $(FINAL_DIR)/xpic.odb: private override FLOW_DIR = $(CTS_DIR)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(CTS_DIR)/cts.stamp: FORCE $(PLACE_DIR)/placed.odb
	$(call content_stamp,$(PLACE_DIR)/placed.def $(CTS_SCRIPTS) $(SDC_FILES) $(MEMORY_LIB),CLOCK_TREE=$(CLOCK_TREE))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/cts.stamp
	@mkdir -p $(CTS_DIR)/reports
	$(call run_stage,cts)

# Hold of the shift mode on the placed tree (flow/shift_hold.tcl)
$(CTS_DIR)/shift_hold.stamp: FORCE $(CTS_DIR)/cts.odb
	$(call content_stamp,$(CTS_DIR)/cts.def $(SHIFT_SCRIPTS) $(SDC_FILES) $(MEMORY_LIB))

$(CTS_DIR)/shift_hold.odb: $(CTS_DIR)/shift_hold.stamp
	$(call run_stage,shift_hold)

cts: $(CTS_DIR)/shift_hold.odb

# The clock stage fails when a tap drives more leaf drivers than the budget
# allows (flow/tap_check.tcl). Its failing case judges the built tree against
# a budget of four, which the taps of the large trees exceed, and must fail.
.PHONY: tap_check_fails

tap_check_fails: $(CTS_DIR)/cts.odb flow/tap_check.tcl
	@if TAP_CHECK_DB=$(CTS_DIR)/cts.odb TAP_CHECK_LIMIT=4 $(LAYOUT_COMMAND) flow/tap_check.tcl > $(CTS_DIR)/tap_check_fails.log 2>&1; then \
	  tail -n 5 $(CTS_DIR)/tap_check_fails.log; echo "tap check passed taps of more than four leaf drivers"; exit 1; fi
	@grep -E "tap check: [0-9]+ of [0-9]+ taps drive more than 4 leaf drivers" $(CTS_DIR)/tap_check_fails.log \
	  || { tail -n 20 $(CTS_DIR)/tap_check_fails.log; echo "tap check failed without counting taps"; exit 1; }

# The clock stage also fails when a regional gate's GATE pin is not driven by
# its own enable register (flow/enable_check.tcl). Its failing case is a copy
# of the stage's database with a buffer between the capture gate and its
# register, and must fail on that gate alone.
.PHONY: enable_check_fails

ENABLE_FAILS_DIR    = $(CTS_DIR)/enable_fails
ENABLE_FAILS_REGION = capture

$(ENABLE_FAILS_DIR)/cts.odb: $(CTS_DIR)/cts.odb flow/enable_check.tcl flow/enable_check_fails.tcl
	@mkdir -p $(@D)
	@rm -f $@
	ENABLE_FAILS_SOURCE_DB=$(CTS_DIR)/cts.odb ENABLE_FAILS_REGION=$(ENABLE_FAILS_REGION) ENABLE_FAILS_OUT=$@ \
	  $(LAYOUT_COMMAND) flow/enable_check_fails.tcl > $(@D)/copy.log 2>&1 || { tail -n 20 $(@D)/copy.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/copy.log
	@grep '^enable buffer' $(@D)/copy.log

enable_check_fails: $(ENABLE_FAILS_DIR)/cts.odb
	@if ENABLE_CHECK_DB=$< $(LAYOUT_COMMAND) flow/enable_check.tcl > $(ENABLE_FAILS_DIR)/check.log 2>&1; then \
	  tail -n 5 $(ENABLE_FAILS_DIR)/check.log; echo "enable check passed a buffer before the $(ENABLE_FAILS_REGION) gate"; exit 1; fi
	@grep -E "enable check: 1 of 4 regional gates not driven directly by their enable register: $(ENABLE_FAILS_REGION) by enable_fails_buffer[0-9]*/X$$" \
	  $(ENABLE_FAILS_DIR)/check.log \
	  || { tail -n 20 $(ENABLE_FAILS_DIR)/check.log; echo "enable check failed without naming the buffer"; exit 1; }

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The memory's LEF states no antenna gate area, so nets into it could break
# the rule in the layout while the check passes. Routing reads a copy that
# gives each input pin the area of a small gate.
MEMORY_LEF_ANTENNA = $(CTS_DIR)/lef/$(notdir $(MEMORY_LEF))

$(MEMORY_LEF_ANTENNA): $(MEMORY_LEF)
	@mkdir -p $(@D)
	awk '/^ *PIN /{ pin = 1 } /DIRECTION INPUT/ && pin { print; print "    ANTENNAGATEAREA 0.06 ;"; next } \
	  /^ *END / { pin = 0 } { print }' $< > $@
	@test "$$(grep -c 'ANTENNAGATEAREA 0.06' $@)" -eq "$$(grep -c 'DIRECTION INPUT' $<)"

export MEMORY_LEF_ANTENNA

$(CTS_DIR)/route.stamp: FORCE $(CTS_DIR)/shift_hold.odb $(MEMORY_LEF_ANTENNA)
	$(call content_stamp,$(CTS_DIR)/shift_hold.def $(ROUTE_SCRIPTS) $(MEMORY_LEF_ANTENNA) $(SDC_FILES))

$(CTS_DIR)/route.odb: $(CTS_DIR)/route.stamp
	$(call run_stage,route)

route: $(CTS_DIR)/route.odb

# ------------------------------------------------------------------------------
# Repair on the routed design
# ------------------------------------------------------------------------------

$(CTS_DIR)/eco.stamp: FORCE $(CTS_DIR)/route.odb
	$(call content_stamp,$(CTS_DIR)/route.def $(ECO_SCRIPTS) $(SDC_FILES) $(RC_RULES_SLOW) $(TECH_LEF))

$(CTS_DIR)/eco.odb: $(CTS_DIR)/eco.stamp
	$(call run_stage,eco)

# ------------------------------------------------------------------------------
# Shift-mode hold and slew repairs
# ------------------------------------------------------------------------------

$(CTS_DIR)/finish.stamp: FORCE $(CTS_DIR)/eco.odb
	$(call content_stamp,$(CTS_DIR)/eco.odb $(FINISH_SCRIPTS) $(SDC_FILES) $(RC_RULES_SLOW))

$(CTS_DIR)/finish.odb: $(CTS_DIR)/finish.stamp
	$(call run_stage,finish)

# ------------------------------------------------------------------------------
# Last repairs on sign-off's parasitics
# ------------------------------------------------------------------------------

$(CTS_DIR)/closure.stamp: FORCE $(CTS_DIR)/finish.odb
	$(call content_stamp,$(CTS_DIR)/finish.odb $(CLOSURE_SCRIPTS) $(SDC_FILES) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(TECH_LEF))

$(CTS_DIR)/closure.odb: $(CTS_DIR)/closure.stamp
	$(call run_stage,closure)

# ------------------------------------------------------------------------------
# Antennas, fill, checks and final views
# ------------------------------------------------------------------------------

$(CTS_DIR)/final.stamp: FORCE $(CTS_DIR)/closure.odb
	$(call content_stamp,$(CTS_DIR)/closure.odb $(FINAL_SCRIPTS) $(SDC_FILES) $(RC_RULES_SLOW))

$(FINAL_DIR)/xpic.odb: $(CTS_DIR)/final.stamp
	$(call run_stage,final)

$(FINAL_DIR)/xpic.def $(FINAL_DIR)/xpic.v: $(FINAL_DIR)/xpic.odb ;

eco: $(FINAL_DIR)/xpic.odb

# ------------------------------------------------------------------------------
# Picture of the routed design
# ------------------------------------------------------------------------------

$(FINAL_DIR)/routed.png: $(FINAL_DIR)/xpic.odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }

picture_routed: $(FINAL_DIR)/routed.png

# The README's small picture, drawn by the same script at a smaller width.
# PICTURE_DIR may lie outside FINAL_DIR, so a database that must not be
# written can still be drawn.
PICTURE_DIR         ?= $(FINAL_DIR)
PICTURE_SMALL_WIDTH ?= 650

$(PICTURE_DIR)/routed_small.png: $(FINAL_DIR)/xpic.odb flow/picture_routed.tcl
	@mkdir -p $(@D)
	PICTURE_WIDTH=$(PICTURE_SMALL_WIDTH) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(@D)/picture_small.log 2>&1 \
	  || { tail -n 20 $(@D)/picture_small.log; exit 1; }

picture_routed_small: $(PICTURE_DIR)/routed_small.png

# ------------------------------------------------------------------------------
# Calibration of the clock wires
# ------------------------------------------------------------------------------

# Error of the clock stage's estimates against sign-off's slow-corner SPEF of
# a routed design, at each scale of the met3 and met4 capacitance.
CALIBRATION_DB     ?= $(FINAL_DIR)/xpic.odb
CALIBRATION_SPEF   ?= build/signoff/xpic/parasitics/ss_100C_1v60.spef
CALIBRATION_SCALES ?= 1.00 1.10 1.16 1.20 1.32

.PHONY: clock_calibration

clock_calibration:
	@mkdir -p build/calibration
	CALIBRATION_DB=$(CALIBRATION_DB) CALIBRATION_SPEF=$(CALIBRATION_SPEF) CALIBRATION_SCALES="$(CALIBRATION_SCALES)" \
	CALIBRATION_OUT=build/calibration/clock_wires.txt \
	  $(LAYOUT_COMMAND) flow/clock_calibration.tcl > build/calibration/clock_wires.log 2>&1 \
	  || { tail -n 20 build/calibration/clock_wires.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) build/calibration/clock_wires.log
	cat build/calibration/clock_wires.txt

# ------------------------------------------------------------------------------
# Antenna check on the final routes
# ------------------------------------------------------------------------------

# The router's check with sign-off's gate areas, beside sign-off's own. It
# stood in for sign-off's check on the net of a tool row of signoff/pending
# in runs 64 to 67; since run 69 sign-off's check passes too. Its failing
# case gives the memory inputs a tenth of their gate area, which puts about
# 300 of their nets over the rule, and must fail.
ANTENNA_DIR = build/antenna

antenna_run = mkdir -p $(ANTENNA_DIR) && ANTENNA_GATE_SCALE=$(1) ANTENNA_REPORT=$(ANTENNA_DIR)/$(2).rpt \
  $(LAYOUT_COMMAND) flow/antenna_check.tcl > $(ANTENNA_DIR)/$(2).log 2>&1

.PHONY: antenna_check antenna_check_fails

antenna_check: $(FINAL_DIR)/xpic.odb $(MEMORY_LEF_ANTENNA) flow/antenna_check.tcl flow/antenna_areas.tcl
	@$(call antenna_run,1.0,check) || { tail -n 20 $(ANTENNA_DIR)/check.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(ANTENNA_DIR)/check.log
	@grep "antenna faults on the final routes: 0 " $(ANTENNA_DIR)/check.log

antenna_check_fails: $(FINAL_DIR)/xpic.odb $(MEMORY_LEF_ANTENNA) flow/antenna_check.tcl flow/antenna_areas.tcl
	@if $(call antenna_run,0.1,fails); then tail -n 5 $(ANTENNA_DIR)/fails.log; \
	  echo "antenna_check passed the memory inputs at a tenth of their gate area"; exit 1; fi
	@grep -E "antenna faults on the final routes: [1-9][0-9]* \(memory gate area scale 0.1\)" $(ANTENNA_DIR)/fails.log \
	  || { tail -n 20 $(ANTENNA_DIR)/fails.log; echo "antenna_check failed without counting faults"; exit 1; }
