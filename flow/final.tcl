# ------------------------------------------------------------------------------
# final.tcl : antennas, fill, checks and views of the final routes
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir   $::env(CTS_DIR)
set final_dir $::env(FINAL_DIR)
read_db $cts_dir/closure.odb
set ::clock_tree_built 1
read_timing

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set block   [ord::get_db_block]
set reports $cts_dir/reports
set extract [list -ext_model_file $::env(RC_RULES_SLOW)]

source flow/slew_eco.tcl
source flow/antenna_areas.tcl
antenna_areas::set_signoff_areas $::env(MEMORY_LEF_ANTENNA) 1.0

# ------------------------------------------------------------------------------
# Antennas on the final routes
# ------------------------------------------------------------------------------

# Diodes raise the allowed ratio of a net but, without gate area of their
# own, no longer lower its ratio, so metal bridges go first and diodes take
# what they leave. Each round repairs with a margin and routes again, three
# rounds at most; the last check is at the rule itself.
proc antenna_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { lappend cells $inst }
  }
  return $cells
}

# The router keeps antenna faults on held nets, and the closure stage routes
# held clock nets again (clk_filter_tap_31_net at 3,720 against 3,436 on met4
# in run 77), so every net is free while the rounds repair and held again
# after them.
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $held_nets { $net setDoNotTouch 0 }
for {set round 0} {$round < 3} {incr round} {
  set faults [check_antennas -report_file $reports/final_antenna.rpt]
  puts "antenna round $round: $faults faults at the rule"
  if {$faults == 0} break
  set before [antenna_cells]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -jumper_only
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -diode_only
  set diodes [lmap cell [antenna_cells] { expr {$cell in $before ? [continue] : $cell} }]
  foreach net [legalize_new $diodes] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "antenna round $round: [llength $diodes] diodes added"
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_antenna_drc.rpt
}
foreach net $held_nets { $net setDoNotTouch 1 }
set faults [check_antennas -report_file $reports/final_antenna.rpt]
puts "antenna faults on the final routes: $faults"

# ------------------------------------------------------------------------------
# Rings on held nets
# ------------------------------------------------------------------------------

# The router leaves a ring of wire on a net under dont_touch (a leaf of the
# core reset tree after the routed repair). Such a net is freed, its wire
# taken off and routed again, and it is held again.
with_output_to_variable wiring { check_wiring -verbose }
set rings {}
foreach {- name} [regexp -all -inline -line {^Loop (\S+) } $wiring] {
  lappend rings [$block findNet $name]
}
set rings [lsort -unique $rings]
puts "nets with rings of wire: [llength $rings]"
if {[llength $rings]} {
  set held [lmap net $rings { $net isDoNotTouch }]
  foreach net $rings {
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_ring_drc.rpt
  foreach net $rings hold $held {
    $net setDoNotTouch $hold
  }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks of the final routes
# ------------------------------------------------------------------------------

drt::check_drc -output_file $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "final routing violations: $violations"
if {$violations > 0} {
  error "the final routes have $violations violations, see $reports/final_drc.rpt"
}
set opens [check_wiring]
puts "wiring faults: $opens"
if {$opens > 0} {
  error "the final routes have $opens wiring faults"
}

extract_parasitics -for_timing {*}$extract

# ------------------------------------------------------------------------------
# Slack of both modes
# ------------------------------------------------------------------------------

# The functional mode is this session's own. An extraction made once a
# second mode exists gives the first mode's nets loads several times too
# large (an a22o_1 at 3.2 ns), so the shift mode is set up after the last
# one, with its scenes ahead of its constraints.
foreach scene {ss ff} {
  foreach {check name} {max setup min hold} {
    puts "$name slack, func mode, $scene:"
    report_checks -path_delay $check -scenes $scene -format slack_only -digits 3
  }
}
set_mode shift
define_scene shift_ss -mode shift -liberty [list $::env(CELL_LIB) $::env(MEMORY_LIB)]
define_scene shift_ff -mode shift -liberty [list $::env(CELL_LIB_FAST) $::env(MEMORY_LIB)]
read_sdc -mode shift $::env(SDC_SHIFT)
foreach scene {shift_ss shift_ff} {
  foreach {check name} {max setup min hold} {
    puts "$name slack, shift mode, $scene:"
    report_checks -path_delay $check -scenes $scene -format slack_only -digits 3
  }
}

# ------------------------------------------------------------------------------
# Planned trees on the final routes
# ------------------------------------------------------------------------------

source flow/scan_tree.tcl
scan_tree::report_resets "final routes"
scan_tree::report_leaves "final routes"
scan_tree::check_leaves

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

file mkdir $final_dir
write_db      $final_dir/xpic.odb
write_def     $final_dir/xpic.def
write_verilog $final_dir/xpic.v
