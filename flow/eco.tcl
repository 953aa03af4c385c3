# ------------------------------------------------------------------------------
# eco.tcl : clock, limit and timing repair on the routed design
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir   $::env(CTS_DIR)
read_db $cts_dir/route.odb
set ::clock_tree_built 1
read_timing

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set block   [ord::get_db_block]
set reports $cts_dir/reports
source flow/slew_eco.tcl
# Sign-off extracts the slow corner with the kit's maximum rules, which read
# sinks about 0.2 ns later and slews higher than the flow platform's rules.
# Hold at ff is then read with more load than sign-off gives it, so hold
# keeps a margin.
set extract [list -ext_model_file $::env(RC_RULES_SLOW)]

# The marks of setup-critical cells below are read on sign-off's own
# extractor's parasitics at ss (flow/extract.tcl, as the closure stage reads
# them). On the router's extraction, which read run 75's final routes
# 0.13 ns worse than sign-off, the last marks held some 30,000 cells in
# run 77, and the finish stage's slew passes left their drivers over the
# limit.
proc signoff_parasitics {tag} {
  set reports $::env(CTS_DIR)/reports
  set def $reports/$tag.def
  set spef $reports/${tag}_ss.spef
  write_def $def
  file delete $spef
  exec sh -c "env EXTRACT_DEF=$def EXTRACT_RULES=$::env(RC_RULES_SLOW) EXTRACT_OUT=$spef $::env(EXTRACT_COMMAND) flow/extract.tcl > $reports/${tag}_ss.log 2>&1"
  read_spef -corner ss $spef
}

# ------------------------------------------------------------------------------
# Routed slack before the repair
# ------------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract
read_port_budgets
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Clock skew on the routed wires
# ------------------------------------------------------------------------------

# Detours round the memories put leaves by the outer rows up to 0.6 ns behind
# the placed estimate, so the tree is evened out once more on the routes.
# Holding these rounds to a slew as well (run 41) kept a round that put 57
# pins over the limit and setup at -0.104 ns, so they are judged by skew and
# slack alone.
set_propagated_clock [all_clocks]
repair_clock_tree -max_skew 0.4 -rounds 3 -extract_args $extract \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
report_clock_skew -digits 3

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# The nets of scan_en and scan_mode are held constant in this mode, so the
# timer finds no slew on them, while sign-off judges their slew all the same
# (run 37: 533 pins over 0.5 ns at ss, up to 2.4 ns). A first pass repairs
# limits alone with them free; its setup aim lies far below any slack.
# The planned trees of the placement stage (flow/scan_tree.tcl) are held
# by dont_touch so that the earlier repairs, which see the controls as
# constants, leave them alone. Routes round the memories left nets of up to
# 1.4 mm on some repeaters (run 47: 0.72 ns at ss in sign-off), so the
# buffers whose loads see more than 0.4 ns on the routed wires are freed for
# this pass, with their nets, and the reset trees' buffers by the same rule.
# Freeing every tree cell (run 48) rerouted 2,251 nets in the pass and cost
# the later rounds 0.35 ns of setup. The flow's extraction reads slews about
# 0.03 ns under sign-off's on these nets (run 67: repeaters of 1.2 to 1.4 mm
# at 0.48 to 0.50 ns here and 0.50 to 0.53 ns in sign-off), so the pass keeps
# a tenth of the limit in hand.
set scan_controls [get_ports {scan_en scan_mode}]
source flow/scan_tree.tcl
unset_case_analysis $scan_controls
set freed 0
foreach inst [$block getInsts] {
  if {![scan_tree::is_tree_cell $inst] || [scan_tree::load_slew $inst] <= 0.4} continue
  $inst setDoNotTouch 0
  [[$inst findITerm X] getNet] setDoNotTouch 0
  incr freed
}
puts "scan control tree buffers freed for the limits pass: $freed"
repair_routed_timing -rounds 2 -skip_hold -setup_margin -20 -extract_args $extract \
  -design_args {-case_ports -slew_margin 10} -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
set_case_analysis 0 $scan_controls

# Each round repairs on extracted wires, routes the changed nets and extracts
# again; a round that ends worse is undone. Hold keeps a margin at both
# corners, since ff is read here with the slow corner's wires. Run 54 ended
# these rounds at -0.320 ns here and sign-off read -0.143 ns at 32 ends, a
# narrow miss, so rounds are made for any gain, and at their end late nets
# that go round are shortened and late registers' clocks moved.
repair_routed_timing -rounds 6 -all_gains -setup_margin 0.1 -hold_margin 0.08 -extract_args $extract \
  -route_args {-bottom_routing_layer met1 -top_routing_layer met4}

# ------------------------------------------------------------------------------
# Drivers of nets over the slew limit
# ------------------------------------------------------------------------------

# The rounds above undo a round that mends limits where it costs setup: in
# run 64 the limits pass would have taken the pins at or over the limits
# from 253 to 82 and 75 for 0.04 ns of setup and was undone, and sign-off
# read about 60 pins over 0.5 ns at ss on repeaters of long routes
# (load_slew*) and the like. Each driver of a net over 0.46 ns gets a larger
# cell (flow/slew_eco.tcl), with its neighbours free to give way, but
# drivers and neighbours within 0.3 ns of setup slack stay as they are; a
# register grows only where the larger cell fits on free sites over its own
# place. The threshold was 0.48 ns in run 67, where sign-off read these nets
# 0.02 to 0.03 ns above the flow's extraction. The same ECO ahead of the
# rounds, at 0.45 ns and without that guard, changed 207 drivers and moved
# 1,922 cells, and the routed setup fell from -0.136 to -0.456 ns (run 65).
# A driver with no larger kind gets a buf_12 midway on its route where that
# is over 500 um; a buf_4 beside such a driver, among cells held in place,
# found no pin access in a trial of run 65, and a trial of run 68 left 26
# drivers of the largest sizes over 0.46 ns. Two more rounds follow.
signoff_parasitics eco_slew
read_port_budgets
slew_eco::mark_critical 0.3
set changed [slew_eco::repair 0.46 0 {} 0.3 2]
read_port_budgets
puts "drivers over 0.46 ns given a larger cell or a buffer: [llength $changed]"
if {[llength $changed]} {
  foreach net [slew_eco::legalize $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/eco_slew_drc.rpt
  repair_routed_timing -rounds 2 -all_gains -setup_margin 0.1 -hold_margin 0.08 -extract_args $extract \
    -route_args {-bottom_routing_layer met1 -top_routing_layer met4}
}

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
# Cells near the worst setup slack
# ------------------------------------------------------------------------------

# The finish stage times the shift mode alone, so the cells within 0.3 ns of
# setup slack on sign-off's parasitics are marked in the database, and its
# ECO holds them where they stand (flow/slew_eco.tcl).
signoff_parasitics eco_marks
read_port_budgets
slew_eco::mark_critical 0.3

write_db $cts_dir/eco.odb
