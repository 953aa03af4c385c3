# ------------------------------------------------------------------------------
# acceptance_extract.tcl : parasitics of the routed wires for acceptance
# ------------------------------------------------------------------------------

set_thread_count $::env(ACCEPTANCE_THREADS)
read_db $::env(ACCEPTANCE_DB)

source flow/cut_resistance.tcl
set_kit_cut_resistances $::env(ACCEPTANCE_TECH_LEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ACCEPTANCE_RC_RULES)
write_spef $::env(ACCEPTANCE_OUT).part
file rename -force $::env(ACCEPTANCE_OUT).part $::env(ACCEPTANCE_OUT)
