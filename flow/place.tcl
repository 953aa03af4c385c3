# ------------------------------------------------------------------------------
# place.tcl : electrical repair and detailed placement
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage stitch
read_timing

set block [ord::get_db_block]

# The read data registers were locked beside their memory pins, each with room
# for its cell's largest size. They are freed for repair, since locked ones
# kept their size and the repair then took all its changes back, and they go
# back to their places before legalization.
set read_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend read_registers [list $inst {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus PLACED
  }
}

proc place_read_registers {status} {
  foreach entry $::read_registers {
    lassign $entry inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own. The nets of the scan
# controls and synchronized resets are held for their trees, which are built
# once the loads stand in their rows.
source flow/scan_tree.tcl
scan_tree::hold_networks
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
place_read_registers LOCKED
detailed_placement
optimize_mirroring

# ------------------------------------------------------------------------------
# Scan control and reset trees
# ------------------------------------------------------------------------------

scan_tree::build

# The reset logic and the short reset nets that the trees leave free
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# Setup is repaired in the clock stage, on the built tree. A sizing repair
# here took every change back in run 56, and at commit 8c122cd it sized
# 30,562 cells up (2.3% more area), which put the clock stage at 72% and
# left detailed routing at 175,326 violations.
place_read_registers LOCKED
detailed_placement
optimize_mirroring
check_placement -verbose
scan_tree::hold_places

# Every cell's supply pins must be on the grid's nets.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Planned trees after the setup repair
scan_tree::report_slews "after setup repair"
scan_tree::report_resets "after setup repair"
puts [exec cat $flow_dir/reports/scan_tree.rpt]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_stage placed
