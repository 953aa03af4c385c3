# ------------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement stages
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

SYNTH_DIR  ?= build/synth
FLOW_DIR   ?= build/flow
# Outline frozen with the RTL; auto would size the die for the target utilization
OUTLINE    ?= 2585.2
# Global placement's target density. At N = 4 the solve's wider datapath
# fills the middle band, and at 0.78 the placer packed the west strip beside
# the inner sample banks until global routing lacked 41,641 tracks there;
# 0.60 spreads it to 8,118 and routes with no violation (runs/r74_lane_count.rst).
DENSITY    ?= 0.60
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow

KIT            = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB       = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF       = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF       = $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
MEMORY_LEF     = $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
KIT_MEMORY_LIB = $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
MEMORY_LIB    := $(FLOW_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

SDC_FUNC   = constraints/xpic_func.sdc
SDC_SHIFT  = constraints/xpic_shift.sdc
SDC_FILES  = $(SDC_FUNC) $(SDC_SHIFT) constraints/xpic_shared.sdc

SYNTH_NETLIST = $(SYNTH_DIR)/xpic.v

export PDK_ROOT FLOW_HOME DENSITY TIMING_MODE FLOW_DIR CELL_LIB MEMORY_LIB MEMORY_LEF SYNTH_NETLIST OUTLINE SDC_FUNC SDC_SHIFT

.DELETE_ON_ERROR:
.PHONY: flow_to_placement synth floorplan macro_pins scan global_place stitch place route_global timing picture \
        check_floorplan check_floorplan_fails flow_clean

# Synthesis to placed timing, global routing, the floorplan check and the lists
# for the sign-off configuration
flow_to_placement: timing route_global check_floorplan picture macro_pins

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes: its stamp holds
# their hashes and the settings, and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

define run_stage
	@echo "stage $(1)"
	@/usr/bin/time -f "stage $(1): %e s, %M kB" -o $(FLOW_DIR)/$(1).time \
	  $(LAYOUT_COMMAND) flow/$(or $(2),$(1)).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(FLOW_DIR)/$(1).log
	@cat $(FLOW_DIR)/$(1).time
endef

FORCE:

# ------------------------------------------------------------------------------
# Memory view without the address pins' slew limit
# ------------------------------------------------------------------------------

# The memory's 0.04 ns limit on its address and mask pins stops repair, so the
# flow reads a copy without it and the constraints set the limit instead.
$(MEMORY_LIB): $(KIT_MEMORY_LIB)
	@mkdir -p $(@D)
	sed 's/^\s*max_transition\s*:\s*0\.04\s*;//' $< > $@
	@! grep -q 'max_transition *: *0\.04' $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH_DIR)/synth.stamp: FORCE $(MEMORY_LIB)
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(MEMORY_LIB),$(RTL_FILES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "stage synth"
	@/usr/bin/time -f "stage synth: %e s, %M kB" -o $(SYNTH_DIR)/synth.time \
	  $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/synth.time

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/floorplan.py flow/macros.tcl \
                    flow/tapcells.tcl flow/pins.tcl flow/pdn.tcl

$(FLOW_DIR)/floorplan.stamp: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(MEMORY_LIB),OUTLINE=$(OUTLINE))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(FLOW_DIR)/scan.stamp: FORCE $(FLOW_DIR)/floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/floorplan.def flow/setup.tcl flow/scan.tcl)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_stage,scan)

$(FLOW_DIR)/global_place.stamp: FORCE $(FLOW_DIR)/scan.odb
	$(call content_stamp,$(FLOW_DIR)/scan.def flow/setup.tcl flow/global_place.tcl $(SDC_FILES),DENSITY=$(DENSITY))

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.stamp
	$(call run_stage,global_place)

$(FLOW_DIR)/stitch.stamp: FORCE $(FLOW_DIR)/global_place.odb
	$(call content_stamp,$(FLOW_DIR)/global_place.def flow/setup.tcl flow/stitch.tcl flow/enable_check.tcl)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.stamp
	$(call run_stage,stitch)

$(FLOW_DIR)/place.stamp: FORCE $(FLOW_DIR)/stitch.odb
	$(call content_stamp,$(FLOW_DIR)/stitch.def flow/setup.tcl flow/place.tcl flow/scan_tree.tcl $(SDC_FILES))

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place)

$(FLOW_DIR)/route_global.stamp: FORCE $(FLOW_DIR)/placed.odb
	$(call content_stamp,$(FLOW_DIR)/placed.def flow/setup.tcl flow/route_global.tcl)

$(FLOW_DIR)/route_global.odb: $(FLOW_DIR)/route_global.stamp
	$(call run_stage,route_global)

$(FLOW_DIR)/timing.stamp: FORCE $(FLOW_DIR)/placed.odb
	$(call content_stamp,$(FLOW_DIR)/placed.def flow/setup.tcl flow/timing.tcl $(SDC_FILES))

$(FLOW_DIR)/reports/timing_%.txt: TIMING_MODE = $*
$(FLOW_DIR)/reports/timing_%.txt: $(FLOW_DIR)/timing.stamp
	$(call run_stage,timing_$*,timing)

floorplan:    $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/macro_pins.toml
macro_pins:   $(FLOW_DIR)/macro_pins.toml
scan:         $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
stitch:       $(FLOW_DIR)/stitch.odb
place:        $(FLOW_DIR)/placed.odb
route_global: $(FLOW_DIR)/route_global.odb
timing:       $(FLOW_DIR)/reports/timing_func.txt $(FLOW_DIR)/reports/timing_shift.txt

# ------------------------------------------------------------------------------
# Lists for the sign-off configuration
# ------------------------------------------------------------------------------

# The grid's feed points (power_sources.toml) come from the floorplan stage.
$(FLOW_DIR)/macro_pins.toml: $(FLOW_DIR)/floorplan.odb flow/macro_pins.py
	python3 flow/macro_pins.py $(FLOW_DIR)/floorplan_facts.json $(KIT_MEMORY_LIB) --out $@

# ------------------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------------------

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

picture: $(FLOW_DIR)/placed.png

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(MEMORY_LEF) --lef $(CELL_LEF)

check_floorplan: $(FLOW_DIR)/placed.odb
	$(CHECK_FLOORPLAN) --start $(FLOW_DIR)/scan.def $(FLOW_DIR)/placed.def | tee $(FLOW_DIR)/reports/check_floorplan.rpt

# The generated bad floorplan must fail the check, for the faults put into it.
FLOORPLAN_CASE = tests/cases/floorplan_bad

check_floorplan_fails:
	@mkdir -p $(FLOW_DIR)
	@if $(CHECK_FLOORPLAN) --start $(FLOORPLAN_CASE)/placed.def $(FLOORPLAN_CASE)/placed.def \
	  > $(FLOW_DIR)/check_floorplan_bad.log; then \
	  cat $(FLOW_DIR)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -v '^#' $(FLOORPLAN_CASE)/expected.txt | while read -r fault; do \
	  grep -qF "$$fault" $(FLOW_DIR)/check_floorplan_bad.log \
	    || { cat $(FLOW_DIR)/check_floorplan_bad.log; echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad floorplan on its three faults, as it must"

flow_clean:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)
