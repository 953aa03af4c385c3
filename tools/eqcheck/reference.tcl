# ------------------------------------------------------------------------------
# reference.tcl : RTL reference of the block for the equivalence proof
# ------------------------------------------------------------------------------

lassign $argv out_file cell_lib memory_lib
set sources [lrange $argv 3 end]

read_liberty $cell_lib
read_liberty $memory_lib

read_rtl -top xpic {*}$sources

# The RTL ties the scan outputs low until the chains are stitched, so they are
# left out here and in the netlist's copy.
remove_ports scan_out

write_reference -findings $out_file.findings $out_file
