# ------------------------------------------------------------------------------
# eco_branches.tcl : delay cells on named branches of crossing nets
# ------------------------------------------------------------------------------

# In the shift mode the APB bus registers on pclk are clocked up to 1.2 ns
# after the register block on clk_core's always-on branch (run 42 at ss), so
# the acknowledge toggle misses hold at the first stage of its synchronizer.
# The hold repair, which sees this mode alone, could not mend it in run 42,
# and one of run 43 delayed the whole ack_toggle net, whose clk_core loads
# then missed setup by 0.489 ns. A delay cell in front of the first stage's
# D pin delays that branch alone. Every first stage of a synchronizer is
# named, and each one below the repair's hold margin gets a cell, so that
# the repair that follows never buffers a net into a synchronizer.
set branch_cells {
  *.stage1_q*/D  sky130_fd_sc_hd__dlygate4sd3_1
}

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set touched {}
set delay_cells {}
foreach {pattern cell} $branch_cells {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "no pin matches the branch $pattern"
  }
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} continue
    set load [$block findITerm [get_full_name $pin]]
    set net  [$load getNet]
    lassign [[$load getInst] getLocation] x y
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name branch_delay -net_name branch_delay]
    lappend delay_cells $inst
    lappend touched $net [[$inst findITerm X] getNet]
    puts [format "branch %-44s hold %7.3f ns, %s" [get_full_name $pin] $slack [$inst getName]]
  }
}
puts "delay cells on branches: [llength $delay_cells]"

foreach net [lsort -unique [concat $touched [legalize_new $delay_cells]]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $delay_cells {
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    puts [format "%s placed %.1f um from %s" [$inst getName] [expr {(abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}] [[$iterm getInst] getName]]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas -output_drc $reports/branch_drc.rpt

# ------------------------------------------------------------------------------
# Slack of the branches
# ------------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract
foreach {pattern cell} $branch_cells {
  foreach pin [get_pins $pattern] {
    set slack [get_property $pin slack_min]
    if {$slack < $hold_margin} {
      puts [format "branch %-44s hold %7.3f ns after the repair" [get_full_name $pin] $slack]
    }
  }
}
report_worst_slack -min -digits 3
