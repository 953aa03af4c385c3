# ------------------------------------------------------------------------------
# equivalence.mk : proof of the last netlist against the RTL
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

EQ_DIR       ?= build/eqcheck
EQ_DB        ?=
EQ_NETLIST   ?= $(if $(EQ_DB),$(EQ_DIR)/netlist/$(basename $(notdir $(EQ_DB))).v,build/final/xpic.v)
EQ_BUDGET_S  ?= 1200
EQ_BUDGET_GB ?= 12

# The broken copy inverts one bit of the capture write data, at a buffer
# between its register and the memory. A fault in logic before a register
# ends the free-register proof with no answer (exit 2) rather than a
# difference, so it would not show that a difference is found.
EQ_BREAK_FROM  ?= buf
EQ_BREAK_TO    ?= inv
EQ_BREAK_PIN   ?= X:Y
EQ_BREAK_INPUT ?= u_capture\.cap_[hv]_wdata

EQ_REFERENCE = $(EQ_DIR)/reference/xpic_ref.v
EQ_STAGES    = $(SYNTH_DIR)/stages
EQ_INPUTS    = $(EQ_REFERENCE) $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/job.yaml \
               tools/eqcheck/remove_ports.py

.PHONY: eqcheck eqcheck_fails eqcheck_reference

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

$(EQ_REFERENCE): $(RTL_FILES) tools/eqcheck/reference.tcl
	@mkdir -p $(@D)
	gatesyn tools/eqcheck/reference.tcl $@ $(CELL_LIB) $(KIT_MEMORY_LIB) $(RTL_FILES) \
	  > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

eqcheck_reference: $(EQ_REFERENCE)

# A netlist written from a layout database, for EQ_DB=path.odb
$(EQ_DIR)/netlist/%.v: $(EQ_DB) tools/eqcheck/netlist.tcl
	@mkdir -p $(@D)
	EQ_DB=$(EQ_DB) EQ_OUT=$@ $(LAYOUT_COMMAND) tools/eqcheck/netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Proof runs
# ------------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so each run works in the real path of its folder, with its inputs
# one folder below.
define eq_prepare
	@test -f $(EQ_STAGES)/hints.lec || { echo "eqcheck: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/in
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(1)/in/
	cp -r $(EQ_STAGES) $(1)/in/stages
	sed -e 's|@CELL_LIB@|$(realpath $(CELL_LIB))|' -e 's|@MEMORY_LIB@|$(realpath $(KIT_MEMORY_LIB))|' \
	    -e 's|@BUDGET_S@|$(EQ_BUDGET_S)|' -e 's|@BUDGET_GB@|$(EQ_BUDGET_GB)|' tools/eqcheck/job.yaml > $(1)/job.yaml
endef

# Only exit 0 is a proof; 1 is a difference and any other status no answer.
define eq_run
	cd "$$(readlink -f $(1))" && { /usr/bin/time -f "%e s, %M kB" -o eqcheck.time \
	  $(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.rc; }
	@grep -h 'Verdict:' $(1)/eqcheck.out || tail -n 20 $(1)/eqcheck.out
	@echo "eqcheck: exit $$(cat $(1)/eqcheck.rc), $$(tail -n 1 $(1)/eqcheck.time)"
endef

eqcheck: $(EQ_INPUTS)
	$(call eq_prepare,$(EQ_DIR)/proof)
	python3 tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/proof/in/xpic.v --top xpic --port scan_out
	$(call eq_run,$(EQ_DIR)/proof)
	@test "$$(cat $(EQ_DIR)/proof/eqcheck.rc)" = 0 \
	  || { echo "eqcheck: $(EQ_NETLIST) is not proved equal to the RTL"; exit 1; }
	@echo "eqcheck: $(EQ_NETLIST) is equal to the RTL"

eqcheck_fails: $(EQ_INPUTS) tools/eqcheck/break_gate.py
	$(call eq_prepare,$(EQ_DIR)/broken)
	python3 tools/eqcheck/break_gate.py $(EQ_NETLIST) $(EQ_DIR)/broken_netlist.v \
	  --from $(EQ_BREAK_FROM) --to $(EQ_BREAK_TO) --output-pin '$(EQ_BREAK_PIN)' \
	  --input '$(EQ_BREAK_INPUT)' | tee $(EQ_DIR)/broken_gate.txt
	python3 tools/eqcheck/remove_ports.py $(EQ_DIR)/broken_netlist.v $(EQ_DIR)/broken/in/xpic.v --top xpic --port scan_out
	$(call eq_run,$(EQ_DIR)/broken)
	@test "$$(cat $(EQ_DIR)/broken/eqcheck.rc)" = 1 \
	  || { echo "eqcheck_fails: the broken netlist was not found different (exit $$(cat $(EQ_DIR)/broken/eqcheck.rc))"; exit 1; }
	@echo "eqcheck_fails: the broken netlist fails the proof, as it must"

# ------------------------------------------------------------------------------
# Names that the rest of the project uses
# ------------------------------------------------------------------------------

.PHONY: equivalence equivalence_fails

equivalence: eqcheck

equivalence_fails: eqcheck_fails
