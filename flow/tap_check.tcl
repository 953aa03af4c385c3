# ------------------------------------------------------------------------------
# tap_check.tcl : leaf drivers on each tap of the clk_core trees
# ------------------------------------------------------------------------------

# A tap drives at most its budget of leaf drivers (specification, clock
# structure section). A block without taps fails too, since the check then
# found nothing to judge.
proc check_taps {block limit} {
  set taps 0
  set over {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk_[a-z_]+_tap_[0-9]+(_gate)?$} [$inst getName]]} continue
    incr taps
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $limit} { lappend over "[$inst getName] ($loads)" }
  }
  if {!$taps} {
    error "tap check: no tap of a clk_core tree found"
  }
  if {[llength $over]} {
    error "tap check: [llength $over] of $taps taps drive more than $limit leaf drivers: [lrange $over 0 9]"
  }
  puts "tap check: $taps taps, none drives more than $limit leaf drivers"
}

# Alone, on a saved database
if {[info exists ::env(TAP_CHECK_DB)]} {
  read_db $::env(TAP_CHECK_DB)
  check_taps [ord::get_db_block] $::env(TAP_CHECK_LIMIT)
}
