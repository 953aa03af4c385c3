# ------------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_COMMAND = gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(CELL_LIB) $(MEMORY_LIB) \
                $(TECH_LEF) $(CELL_LEF) $(MEMORY_LEF) $(RTL_FILES)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT_COMMAND = laypnr -no_init -no_splash -threads 4 -exit

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIMULATE       = poppy sim
VERILATE       = poppy verilate
EQUIVALENCE    = eqcheck --config
