# ------------------------------------------------------------------------------
# picture.tcl : small picture of the placed design
# ------------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(MEMORY_LEF)
read_def $flow_dir/placed.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 800 $flow_dir/placed.png
