# ------------------------------------------------------------------------------
# antenna_check.tcl : the router's antenna check on the final routes
# ------------------------------------------------------------------------------

# Stands in for sign-off's antenna check where that check reads no diffusion
# for a driver that joins the gate's piece of wire through a piece on a
# lower layer and a second piece on the gate's layer (signoff/pending). The
# gate areas are those that sign-off reads (flow/antenna_areas.tcl); with
# ANTENNA_GATE_SCALE under 1 the memory inputs count a smaller gate, the
# check's failing case. Any fault fails.
read_db $::env(FINAL_DIR)/xpic.odb
source flow/antenna_areas.tcl
set scale [expr {[info exists ::env(ANTENNA_GATE_SCALE)] ? $::env(ANTENNA_GATE_SCALE) : 1.0}]
antenna_areas::set_signoff_areas $::env(MEMORY_LEF_ANTENNA) $scale

set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired == 0} {
  error "the final database has no routed net"
}
puts "routed nets: $wired"
set faults [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna faults on the final routes: $faults (memory gate area scale $scale)"
if {$faults > 0} {
  error "$faults nets break the antenna rule, see $::env(ANTENNA_REPORT)"
}
