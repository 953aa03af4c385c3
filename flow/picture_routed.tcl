# ------------------------------------------------------------------------------
# picture_routed.tcl : picture of the routed design
# ------------------------------------------------------------------------------

set final_dir $::env(FINAL_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(MEMORY_LEF)
read_def $final_dir/xpic.def

# Picture width and file
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set picture $final_dir/routed.png
if {[info exists ::env(PICTURE_FILE)]} {
  set picture $::env(PICTURE_FILE)
}

# Signal routes on met1 to met4 and the memories; the power straps, fill and
# cell outlines are left out so that the routing shows.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Layers/met5 false} \
  -display_option {Layers/via4 false} \
  $picture
