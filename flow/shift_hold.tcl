# ------------------------------------------------------------------------------
# shift_hold.tcl : hold of the shift mode on the placed clock tree
# ------------------------------------------------------------------------------

# One test clock drives all three trees in the shift mode, so the paths
# between the functional domains are timed there, and the clock stage
# repairs the functional mode alone. In run 67 the finish stage met these
# on the routed design only: the APB request to wdata_q and word_q paths
# read up to -0.19 ns at ff on the routes (+0.00 to +0.05 ns on this
# stage's estimates), and its 155 delay cells found no room in the rows
# round the register fields, 97 to 98% full, and stood 230 to 360 um off
# their 41 um paths. The request registers then drove those detours at 0.8
# to 0.9 ns, the slew repair grew them, and the legalizer moved one 195 um
# from its pclk leaf, whose clock pin read 151.66 ps at tt against 150 ps
# (runs/r67_make_signoff.rst). Repaired here, the delay cells are placed
# with the rest of the placement free to give way, and the routes are drawn
# with them. The finish stage repairs what is left at 0.05 ns.

source flow/corners.tcl
set cts_dir $::env(CTS_DIR)
read_db $cts_dir/cts.odb
set ::clock_tree_built 1
read_sdc -mode shift $::env(SDC_SHIFT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set hold_margin 0.10

estimate_parasitics -placement
read_port_budgets shift
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Delay cells on named branches
# ------------------------------------------------------------------------------

# As in the finish stage (flow/eco_branches.tcl): a first stage of a
# synchronizer short of the margin gets a delay cell in front of its D pin,
# so that the repair below never delays a whole crossing net, whose loads in
# the other domain missed setup by 0.489 ns when it did (run 43). The APB
# request registers' data and word reach the register block's wdata_q,
# word_q and write_q across the clocks; the functional mode times these
# paths only against a 9.4 ns data-path limit, so a delay cell in front of
# each capture register costs nothing there. The routes moved these ends by
# up to 0.2 ns in the shift mode (run 67: +0.00 to +0.05 ns here, down to
# -0.19 ns on the routes), so they get a cell below 0.25 ns here.
set branch_cells {
  *.stage1_q*/D             sky130_fd_sc_hd__dlygate4sd3_1 0.10
  u_apb.u_regs.wdata_q*/D   sky130_fd_sc_hd__dlygate4sd1_1 0.25
  u_apb.u_regs.word_q*/D    sky130_fd_sc_hd__dlygate4sd1_1 0.25
  u_apb.u_regs.write_q*/D   sky130_fd_sc_hd__dlygate4sd1_1 0.25
}
set delay_cells {}
foreach {pattern cell aim} $branch_cells {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "no pin matches the branch $pattern"
  }
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $aim} continue
    lassign [[[$block findITerm [get_full_name $pin]] getInst] getLocation] x y
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name branch_delay -net_name branch_delay]
    lappend delay_cells $inst
    puts [format "branch %-60s hold %7.3f ns, %s" [get_full_name $pin] $slack [$inst getName]]
  }
}
puts "delay cells on branches: [llength $delay_cells]"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The setup aim of this mode's 40 ns test clock lies far from any slack, and
# the functional mode's setup is repaired again on the global routes. Only
# the ends under the margin are repaired, and those to twice the margin: at
# a margin of 0.15 ns for every end, the repair found 753 ends, most of them
# scan paths within one domain that the routes hardly move, and added 692
# cells (trial d of run 68).
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -hold_beyond $hold_margin

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach scene {ff ss} {
  puts "hold ends under $hold_margin ns in the shift mode at $scene:"
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format end -slack_max $hold_margin
}

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

write_db  $cts_dir/shift_hold.odb
write_def $cts_dir/shift_hold.def
