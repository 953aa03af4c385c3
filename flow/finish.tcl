# ------------------------------------------------------------------------------
# finish.tcl : shift-mode hold, fill, route checks and final views
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir   $::env(CTS_DIR)
set final_dir $::env(FINAL_DIR)
read_db $cts_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set block   [ord::get_db_block]
set reports $cts_dir/reports
set extract [list -ext_model_file $::env(RC_RULES_SLOW)]

# ------------------------------------------------------------------------------
# Hold in the shift mode
# ------------------------------------------------------------------------------

# One test clock drives all three trees in this mode, so paths between the
# functional domains are timed; the earlier stages repaired hold in the
# functional mode alone (run 38: 49 ends short at ff in the shift mode). The
# setup aim lies far below any slack, so only hold is repaired.
repair_routed_timing -rounds 3 -skip_design -setup_margin -20 -hold_margin 0.05 -extract_args $extract \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}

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
