# ------------------------------------------------------------------------------
# route.tcl : global routing, antenna repair, detailed routing and fill
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir $::env(CTS_DIR)
read_db $cts_dir/shift_hold.odb
set ::clock_tree_built 1
read_timing

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $cts_dir/reports

# ------------------------------------------------------------------------------
# Antenna gate area of the memory inputs
# ------------------------------------------------------------------------------

# The database holds the memory as the kit's LEF gives it, without antenna
# values. The areas of the routing copy of that LEF go onto its pins.
set lef  [open $::env(MEMORY_LEF_ANTENNA)]
set pins 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set mterm [$master findMTerm $name]
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry [expr {round($area * $dbu * $dbu)}]
    incr pins
  }
}
close $lef
if {$pins == 0} {
  error "no antenna gate area in $::env(MEMORY_LEF_ANTENNA)"
}
puts "memory input pins with an antenna gate area: $pins"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# met5 carries the power straps only. The lower layers lose more of their
# capacity to pin access and the cells' own met1, the upper ones less. Clock
# nets keep to met3 and met4, whose resistance is a fifth of met1's and met2's
# and which the tree was built on: with them on met1 and met2 the mean sink
# came about 0.65 ns later at sign-off than placed, the compact output
# region's about 0.4 ns (run 35, without derates).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose

# Overflow is the sum over the crowded gcell edges of the tracks they lack.
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  set file [open $reports/route_congestion.rpt]
  foreach {- lacking} [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
    incr overflow $lacking
  }
  close $file
}
puts "global routing overflow: $overflow"

estimate_parasitics -global_routing
read_port_budgets
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

write_db  $cts_dir/route_global.odb
write_def $cts_dir/route_global.def
write_guides $cts_dir/route_global.guide

# The overflow is counted against the reduced capacities above, which steer
# the route off the lower layers. Run 32d detailed-routed an overflow of
# 10,107 such tracks with no violation, so it is mapped and not a stop; the
# detailed route below decides.
exec python3 flow/overflow_map.py $reports/route_congestion.rpt $cts_dir/route_global.def > $reports/overflow_map.txt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt

# Rerouted nets can break the antenna rules again. The check counts faults at
# the rule itself, and the sign-off check found nets 1 to 3% over it where
# this one found none (run 32d), so each round repairs with the margin and
# routes again while the repair adds diodes, three rounds at most.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr count }
  }
  return $count
}

for {set round 0} {$round < 3} {incr round} {
  set faults [check_antennas -report_file $reports/antenna.rpt]
  set before [diode_count]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  set added [expr {[diode_count] - $before}]
  puts "antenna round $round: $faults faults at the rule, $added diodes added"
  if {$added == 0} break
  detailed_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt
}

# A violation the router leaves stops the flow here.
set file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "detailed routing violations: $violations"
if {$violations > 0} {
  error "detailed routing leaves $violations violations, see $reports/route_drc.rpt"
}

global_connect
write_db  $cts_dir/route.odb
write_def $cts_dir/route.def
