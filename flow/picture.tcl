# ------------------------------------------------------------------------------
# picture.tcl : small picture of the placed design
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(MEMORY_LEF)
read_def $flow_dir/placed.def

# Memories and the placement density, without wires or layers
save_image -width 600 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $flow_dir/placed.png
