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
# Input port buffers
# ------------------------------------------------------------------------------

# A timing model gives an input pin only a lumped load, so a long wire from
# the pin to its first cell makes the model read hold late. The APB pins
# stand over the channel and ls1, up to 300 um from the nearest rows, and in
# run 62 the clock stage's repairs took their buffers out or moved them: port
# wires of up to 680 um were left, and the model read hold 0.045 ns late at
# apb_wdata[4]. A buffer farther than 100 um from its pin is held (FIRM)
# where it is legalized, which keeps its place, size and port net through
# the later repairs. Since no repair can size it then, one weaker than the
# buf_4 that the constraints put outside each port becomes a buf_4.
proc port_wire {bterm} {
  lassign [[lindex [[$bterm getNet] getITerms] 0] getAvgXY] - x y
  set box [$bterm getBBox]
  expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / 1000.0}
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {__(clk)?buf_([0-9]+)$} [[$buffer getMaster] getName] -> - drive]} continue
  if {[port_wire $bterm] <= 100} continue
  if {$drive < 4} {
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  }
  lappend port_buffers [list $bterm $buffer]
}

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

set farthest {0 -}
foreach entry $port_buffers {
  lassign $entry bterm buffer
  $buffer setPlacementStatus FIRM
  if {[port_wire $bterm] > [lindex $farthest 0]} { set farthest [list [port_wire $bterm] [$bterm getName]] }
}
puts [format "input port buffers held: %d, farthest %.0f um from %s" [llength $port_buffers] {*}$farthest]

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
