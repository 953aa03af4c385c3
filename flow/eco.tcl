# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed design, fill and final views
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir   $::env(CTS_DIR)
set final_dir $::env(FINAL_DIR)
read_db $cts_dir/route.odb
set ::clock_tree_built 1
read_timing

set block   [ord::get_db_block]
set reports $cts_dir/reports
set extract [list -ext_model_file $::env(RC_RULES)]

# ------------------------------------------------------------------------------
# Routed slack before the repair
# ------------------------------------------------------------------------------

extract_parasitics {*}$extract
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Clock skew on the routed wires
# ------------------------------------------------------------------------------

# Detours round the memories put leaves by the outer rows up to 0.6 ns behind
# the placed estimate, so the tree is evened out once more on the routes.
set_propagated_clock [all_clocks]
repair_clock_tree -max_skew 0.4 -rounds 3 -extract_args $extract \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
report_clock_skew -digits 3

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the changed nets and extracts
# again; a round that ends worse is undone. Hold keeps the margin of the
# clock stage at both corners.
repair_routed_timing -rounds 4 -hold_margin 0.03 -extract_args $extract \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}

# ------------------------------------------------------------------------------
# Antennas after the repair
# ------------------------------------------------------------------------------

set faults [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna faults after the repair: $faults"
if {$faults > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/eco_drc.rpt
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

extract_parasitics {*}$extract
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

file mkdir $final_dir
write_db      $final_dir/xpic.odb
write_def     $final_dir/xpic.def
write_verilog $final_dir/xpic.v
