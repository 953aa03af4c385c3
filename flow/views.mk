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

.PHONY: views views_gds views_lef views_netlist views_spef views_sdc views_lib

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's rules for each corner (maximum RC at ss, nominal at tt, minimum at
# ff) and the kit's via resistances, through the acceptance extraction script.
$(VIEWS_DIR)/spef/xpic_%.spef: $(VIEWS_DB) flow/acceptance_extract.tcl flow/cut_resistance.tcl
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

views_gds:     $(VIEWS_DIR)/xpic.gds
views_lef:     $(VIEWS_DIR)/xpic.lef
views_netlist: $(VIEWS_DIR)/xpic.v $(VIEWS_DIR)/xpic_lvs.v
views_sdc:     $(VIEWS_SDC_FILES)
views_lib:     $(VIEWS_LIB_FILES)

views: $(VIEWS)
	@ls -l $(VIEWS)

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------

VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_FAILS_DIR = $(VIEWS_DIR)/fails
VIEWS_PAIRS     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.PHONY: views_check views_check_fails views_check_lef views_check_lef_fails views_check_sdc views_check_sdc_fails \
        views_check_lib views_check_lib_fails

# One timing session: $(1) output, $(2) constraints, $(3) corner, $(4) more
# settings. The project's constraints and the hand-off file are timed on the
# hand-off netlist and SPEF as sign-off times them; the hand-off file also as
# the model is held to it (flat), and the model in a wrapper.
define views_timing
	@mkdir -p $(dir $(1))
	@echo "views check: $(notdir $(1))"
	VIEWS_SDC=$(2) VIEWS_NETLIST=$(VIEWS_DIR)/xpic.v VIEWS_SPEF=$(VIEWS_DIR)/spef/xpic_$(3).spef \
	VIEWS_CELL_LIB=$(VIEWS_CELL_LIB_$(3)) VIEWS_MEMORY_LIB=$(KIT_MEMORY_LIB) VIEWS_OUT=$(1) $(4) \
	  $(LAYOUT_COMMAND) flow/views_check_timing.tcl > $(basename $(1)).log 2>&1 || { tail -n 20 $(basename $(1)).log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(basename $(1)).log
endef

VIEWS_TIMED = flow/views_check_timing.tcl $(VIEWS_DIR)/xpic.v

define views_check_mode_corner
$(VIEWS_CHECK_DIR)/project_$(1)_$(2).tsv: $(VIEWS_TIMED) $(VIEWS_DIR)/spef/xpic_$(2).spef $(SDC_FILES)
	$$(call views_timing,$$@,$(VIEWS_SDC_$(1)),$(2))

$(VIEWS_CHECK_DIR)/handoff_$(1)_$(2).tsv: $(VIEWS_TIMED) $(VIEWS_DIR)/spef/xpic_$(2).spef $(VIEWS_DIR)/sdc/xpic_$(1)_$(2).sdc
	$$(call views_timing,$$@,$(VIEWS_DIR)/sdc/xpic_$(1)_$(2).sdc,$(2))

$(VIEWS_CHECK_DIR)/flat_$(1)_$(2).tsv: $(VIEWS_TIMED) $(VIEWS_DIR)/spef/xpic_$(2).spef $(VIEWS_DIR)/sdc/xpic_$(1)_$(2).sdc
	$$(call views_timing,$$@,$(VIEWS_DIR)/sdc/xpic_$(1)_$(2).sdc,$(2),VIEWS_FOR_MODEL=1)

$(VIEWS_CHECK_DIR)/model_$(1)_$(2).tsv: $(VIEWS_TIMED) $(VIEWS_DIR)/lib/xpic_$(1)_$(2).lib $(VIEWS_CHECK_DIR)/flat_$(1)_$(2).tsv
	$$(call views_timing,$$@,$(VIEWS_DIR)/sdc/xpic_$(1)_$(2).sdc,$(2),VIEWS_MODEL=$(VIEWS_DIR)/lib/xpic_$(1)_$(2).lib VIEWS_ARRIVALS=$(VIEWS_CHECK_DIR)/flat_$(1)_$(2).tsv)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_check_mode_corner,$(mode),$(corner)))))

views_check: views_check_lef views_check_sdc views_check_lib

views_check_fails: views_check_lef_fails views_check_sdc_fails views_check_lib_fails

# A failing case must fail, and for the faults that its builder put in.
# $(1) report, $(2) file of expected lines, $(3) name
define views_must_fail
	@while read -r fault; do \
	  grep -qF "$$fault" $(1) || { cat $(1); echo "$(3) missed: $$fault"; exit 1; }; \
	done < $(2)
	@echo "$(3) failed the bad case on its $$(wc -l < $(2)) expected faults, as it must"
endef

# ------------------------------------------------------------------------------
# LEF abstract against the final DEF
# ------------------------------------------------------------------------------

# $(1) LEF, $(2) listing
define views_lef_listing
	@mkdir -p $(dir $(2))
	VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(1) VIEWS_OUT=$(2) \
	  $(LAYOUT_COMMAND) flow/views_check_lef.tcl > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(basename $(2)).log
endef

views_check_lef: $(VIEWS_DIR)/xpic.lef $(FINAL_DIR)/xpic.def flow/views_check_lef.tcl
	$(call views_lef_listing,$(VIEWS_DIR)/xpic.lef,$(VIEWS_CHECK_DIR)/lef.tsv)
	python3 scripts/views_check_lef.py --listing $(VIEWS_CHECK_DIR)/lef.tsv --def $(FINAL_DIR)/xpic.def \
	  | tee $(VIEWS_CHECK_DIR)/lef.rpt; exit $${PIPESTATUS[0]}

views_check_lef_fails: $(VIEWS_DIR)/xpic.lef $(FINAL_DIR)/xpic.def flow/views_check_lef.tcl
	python3 scripts/views_check_lef.py --make-bad $(VIEWS_DIR)/xpic.lef $(VIEWS_FAILS_DIR)/xpic.lef
	$(call views_lef_listing,$(VIEWS_FAILS_DIR)/xpic.lef,$(VIEWS_FAILS_DIR)/lef.tsv)
	@if python3 scripts/views_check_lef.py --listing $(VIEWS_FAILS_DIR)/lef.tsv --def $(FINAL_DIR)/xpic.def \
	  > $(VIEWS_FAILS_DIR)/lef.rpt; then cat $(VIEWS_FAILS_DIR)/lef.rpt; echo "views_check_lef passed a bad abstract"; exit 1; fi
	$(call views_must_fail,$(VIEWS_FAILS_DIR)/lef.rpt,$(VIEWS_FAILS_DIR)/xpic.lef.expected,views_check_lef)

# ------------------------------------------------------------------------------
# Hand-off constraints against the project's
# ------------------------------------------------------------------------------

views_check_sdc: $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_CHECK_DIR)/project_$(pair).tsv $(VIEWS_CHECK_DIR)/handoff_$(pair).tsv)
	python3 scripts/views_check_sdc.py $(foreach pair,$(VIEWS_PAIRS),--pair $(subst _, ,$(pair)) \
	  $(VIEWS_CHECK_DIR)/project_$(pair).tsv $(VIEWS_CHECK_DIR)/handoff_$(pair).tsv) \
	  | tee $(VIEWS_CHECK_DIR)/sdc.rpt; exit $${PIPESTATUS[0]}

# The bad case is the hand-off file of func at ss without its derates.
views_check_sdc_fails: $(VIEWS_CHECK_DIR)/project_func_ss.tsv $(VIEWS_DIR)/sdc/xpic_func_ss.sdc $(VIEWS_TIMED)
	python3 scripts/views_check_sdc.py --make-bad $(VIEWS_DIR)/sdc/xpic_func_ss.sdc $(VIEWS_FAILS_DIR)/xpic_func_ss.sdc
	$(call views_timing,$(VIEWS_FAILS_DIR)/handoff_func_ss.tsv,$(VIEWS_FAILS_DIR)/xpic_func_ss.sdc,ss)
	@if python3 scripts/views_check_sdc.py --pair func ss $(VIEWS_CHECK_DIR)/project_func_ss.tsv \
	  $(VIEWS_FAILS_DIR)/handoff_func_ss.tsv > $(VIEWS_FAILS_DIR)/sdc.rpt; then \
	  cat $(VIEWS_FAILS_DIR)/sdc.rpt; echo "views_check_sdc passed constraints without derates"; exit 1; fi
	@printf '%s\n' "setup" "DIFFERENT" "views_check_sdc: FAIL" > $(VIEWS_FAILS_DIR)/sdc.expected
	$(call views_must_fail,$(VIEWS_FAILS_DIR)/sdc.rpt,$(VIEWS_FAILS_DIR)/sdc.expected,views_check_sdc)

# ------------------------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------------------------

views_check_lib: $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_CHECK_DIR)/flat_$(pair).tsv $(VIEWS_CHECK_DIR)/model_$(pair).tsv)
	python3 scripts/views_check_lib.py $(foreach pair,$(VIEWS_PAIRS),--pair $(subst _, ,$(pair)) \
	  $(VIEWS_CHECK_DIR)/flat_$(pair).tsv $(VIEWS_CHECK_DIR)/model_$(pair).tsv) \
	  | tee $(VIEWS_CHECK_DIR)/lib.rpt; exit $${PIPESTATUS[0]}

# The bad case is an ff model that holds the ss delays, as a session with
# both corners loaded would write it.
views_check_lib_fails: $(VIEWS_CHECK_DIR)/flat_func_ff.tsv $(VIEWS_DIR)/lib/xpic_func_ss.lib $(VIEWS_DIR)/sdc/xpic_func_ff.sdc $(VIEWS_TIMED)
	python3 scripts/views_check_lib.py --make-bad $(VIEWS_DIR)/lib/xpic_func_ss.lib $(VIEWS_FAILS_DIR)/xpic_func_ff.lib \
	  xpic_func_$(VIEWS_CORNER_ff)
	$(call views_timing,$(VIEWS_FAILS_DIR)/model_func_ff.tsv,$(VIEWS_DIR)/sdc/xpic_func_ff.sdc,ff,\
	  VIEWS_MODEL=$(VIEWS_FAILS_DIR)/xpic_func_ff.lib VIEWS_ARRIVALS=$(VIEWS_CHECK_DIR)/flat_func_ff.tsv)
	@if python3 scripts/views_check_lib.py --pair func ff $(VIEWS_CHECK_DIR)/flat_func_ff.tsv \
	  $(VIEWS_FAILS_DIR)/model_func_ff.tsv > $(VIEWS_FAILS_DIR)/lib.rpt; then \
	  cat $(VIEWS_FAILS_DIR)/lib.rpt; echo "views_check_lib passed an ff model with ss delays"; exit 1; fi
	@printf '%s\n' "func ff FAULT" "views_check_lib: FAIL" > $(VIEWS_FAILS_DIR)/lib.expected
	$(call views_must_fail,$(VIEWS_FAILS_DIR)/lib.rpt,$(VIEWS_FAILS_DIR)/lib.expected,views_check_lib)
