# ------------------------------------------------------------------------------
# enable_check_fails.tcl : copy with a buffer before one regional gate
# ------------------------------------------------------------------------------

source flow/enable_check.tcl

# A buffer between a region's enable register and its gate's GATE pin, the
# fault that the enable check must find
proc buffer_enable {block region} {
  set gate [dict get [regional_gates $block] $region]
  set net  [[$gate findITerm GATE] getNet]
  set dbu  [$block getDbUnitsPerMicron]
  lassign [$gate getLocation] x y

  # The clock stage holds the gate and its enable net with dont_touch.
  $gate setDoNotTouch 0
  $net setDoNotTouch 0
  set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins [$gate getName]/GATE] \
              -location [list [expr {double($x) / $dbu - 5}] [expr {double($y) / $dbu}]] \
              -buffer_name enable_fails_buffer -net_name enable_fails_net]
  $gate setDoNotTouch 1
  puts "enable buffer [get_full_name $cell] between [plain_name [$net getName]] and [plain_name [$gate getName]]/GATE"
}

# Alone, on a copy of a placed database
if {[info exists ::env(ENABLE_FAILS_SOURCE_DB)]} {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(MEMORY_LIB)
  read_db $::env(ENABLE_FAILS_SOURCE_DB)
  set block [ord::get_db_block]

  buffer_enable $block $::env(ENABLE_FAILS_REGION)
  detailed_placement
  check_placement

  write_db $::env(ENABLE_FAILS_OUT).part.odb
  file rename -force $::env(ENABLE_FAILS_OUT).part.odb $::env(ENABLE_FAILS_OUT)
}
