# ------------------------------------------------------------------------------
# tapcells.tcl : well taps, and rows cut around the memory halos
# ------------------------------------------------------------------------------

# Row pieces under 14 um would get no tap, so they are dropped.
tapcell \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance       14 \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  14
