# ------------------------------------------------------------------------------
# views.mk : hand-off views of the final design and their checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

VIEWS_DIR     ?= build/views
VIEWS_DB      ?= $(FINAL_DIR)/xpic.odb
VIEWS_THREADS ?= 4
VIEW_CORNERS   = ss tt ff
VIEW_MODES     = func shift

RC_RULES_KIT   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

VIEWS_CELL_LIB_ss = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS_CELL_LIB_tt = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_CELL_LIB_ff = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEWS_RC_RULES_ss = $(RC_RULES_SLOW)
VIEWS_RC_RULES_tt = $(RC_RULES_KIT).nom.calibre
VIEWS_RC_RULES_ff = $(RC_RULES_KIT).min.calibre
VIEWS_CORNER_ss   = ss_100C_1v60
VIEWS_CORNER_tt   = tt_025C_1v80
VIEWS_CORNER_ff   = ff_n40C_1v95

VIEWS_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/xpic_$(corner).spef)

export VIEWS_THREADS

.PHONY: views views_spef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's rules for each corner (maximum RC at ss, nominal at tt, minimum at
# ff) and the kit's via resistances, through the acceptance extraction script.
$(VIEWS_DIR)/spef/xpic_%.spef: $(VIEWS_DB) flow/acceptance_extract.tcl
	@mkdir -p $(@D)
	@echo "views: extract $(VIEWS_DB) for $*"
	ACCEPTANCE_THREADS=$(VIEWS_THREADS) ACCEPTANCE_DB=$(VIEWS_DB) ACCEPTANCE_RC_RULES=$(VIEWS_RC_RULES_$*) \
	ACCEPTANCE_TECH_LEF=$(TECH_LEF) ACCEPTANCE_OUT=$@ \
	  $(LAYOUT_COMMAND) flow/acceptance_extract.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/$*.log

views_spef: $(VIEWS_SPEFS)

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

# The GDS is the one that the GDS stage merges from the final DEF.
$(VIEWS_DIR)/xpic.gds: $(GDS_OUT)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/xpic.lef: $(VIEWS_DB) flow/views_lef.tcl scripts/views_lef.py
	@mkdir -p $(@D)/lef
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(@D)/lef/xpic.lef \
	  $(LAYOUT_COMMAND) flow/views_lef.tcl > $(@D)/lef/lef.log 2>&1 || { tail -n 20 $(@D)/lef/lef.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/lef/lef.log
	python3 scripts/views_lef.py $(@D)/lef/xpic.lef.abstract $(@D)/lef/xpic.lef.shapes --out $@

$(VIEWS_DIR)/xpic.v: $(FINAL_DIR)/xpic.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/xpic_lvs.v: $(VIEWS_DB) flow/views_netlist.tcl
	@mkdir -p $(@D)/netlist
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@ \
	  $(LAYOUT_COMMAND) flow/views_netlist.tcl > $(@D)/netlist/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist/netlist.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(@D)/netlist/netlist.log

# ------------------------------------------------------------------------------
# Constraints and timing models
# ------------------------------------------------------------------------------

# One session for each mode and corner: with several corners loaded, the fast
# model takes the slow corner's clock-to-output, and the port budgets would
# take one reference pin for all corners.
VIEWS_SDC_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/xpic_$(mode)_$(corner).sdc))
VIEWS_LIB_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/xpic_$(mode)_$(corner).lib))

VIEWS_SDC_func  = $(SDC_FUNC)
VIEWS_SDC_shift = $(SDC_SHIFT)

# $(1) script, $(2) mode, $(3) corner
define views_session
	@mkdir -p $$(@D)
	@echo "views: $(1) $(2) $(3)"
	VIEWS_MODE=$(2) VIEWS_CORNER_NAME=$(VIEWS_CORNER_$(3)) VIEWS_DB=$(VIEWS_DB) \
	VIEWS_SPEF=$(VIEWS_DIR)/spef/xpic_$(3).spef VIEWS_SDC=$(VIEWS_SDC_$(2)) \
	VIEWS_CELL_LIB=$(VIEWS_CELL_LIB_$(3)) VIEWS_MEMORY_LIB=$(KIT_MEMORY_LIB) VIEWS_OUT=$$@ \
	  $(LAYOUT_COMMAND) flow/views_$(1).tcl > $$(@D)/$(2)_$(3).log 2>&1 || { tail -n 20 $$(@D)/$(2)_$(3).log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $$(@D)/$(2)_$(3).log
endef

define views_mode_corner
$(VIEWS_DIR)/sdc/xpic_$(1)_$(2).sdc: $(VIEWS_DB) $(VIEWS_DIR)/spef/xpic_$(2).spef flow/views_sdc.tcl $(SDC_FILES)
$(call views_session,sdc,$(1),$(2))

$(VIEWS_DIR)/lib/xpic_$(1)_$(2).lib: $(VIEWS_DB) $(VIEWS_DIR)/spef/xpic_$(2).spef flow/views_lib.tcl $(SDC_FILES)
$(call views_session,lib,$(1),$(2))
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_mode_corner,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# All views
# ------------------------------------------------------------------------------

VIEWS = $(VIEWS_DIR)/xpic.gds $(VIEWS_DIR)/xpic.lef $(VIEWS_DIR)/xpic.v $(VIEWS_DIR)/xpic_lvs.v \
        $(VIEWS_SPEFS) $(VIEWS_SDC_FILES) $(VIEWS_LIB_FILES)

views: $(VIEWS)
	@ls -l $(VIEWS)
