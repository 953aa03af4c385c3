# ------------------------------------------------------------------------------
# extract.tcl : parasitics of a routed DEF with sign-off's extractor
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MEMORY_LEF)
read_def $::env(EXTRACT_DEF)

source flow/cut_resistance.tcl
set_kit_cut_resistances $::env(TECH_LEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_OUT).part
file rename -force $::env(EXTRACT_OUT).part $::env(EXTRACT_OUT)
