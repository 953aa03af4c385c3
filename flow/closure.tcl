# ------------------------------------------------------------------------------
# closure.tcl : last repairs on sign-off's parasitics
# ------------------------------------------------------------------------------

set_thread_count 4
set cts_dir $::env(CTS_DIR)
read_liberty $::env(CELL_LIB)
read_liberty $::env(CELL_LIB_FAST)
read_liberty $::env(MEMORY_LIB)
read_db $cts_dir/finish.odb
set ::clock_tree_built 1
remove_fillers

set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set block   [ord::get_db_block]
set reports $cts_dir/reports
source flow/slew_eco.tcl
set slew_eco::gaps_only 1

# ------------------------------------------------------------------------------
# Sign-off's parasitics and both modes
# ------------------------------------------------------------------------------

# The earlier stages extract for the timer alone, and their last slack and
# slews differ from sign-off's: on run 75's final database the router's
# own extraction, with the kit's via resistances and rules, read -0.144 ns
# of setup, 33 pins over 0.5 ns and a clk_core spread of 0.761 ns, where
# sign-off read -0.012 ns, 13 pins and 0.711 ns. Sign-off's extractor is
# run on a DEF of the database for each corner (flow/extract.tcl), side by
# side, and its files are read back. Each mode then times its slow and fast
# scene on them, as sign-off does one session a scene; on run 75's database
# this session read sign-off's setup, hold and slew figures in both modes.
set def $reports/closure.def
write_def $def
set commands {}
foreach corner {ss ff} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
  set spef $reports/closure_$corner.spef
  file delete $spef
  lappend commands "env EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_OUT=$spef $::env(EXTRACT_COMMAND) flow/extract.tcl > $reports/closure_$corner.log 2>&1"
}
exec sh -c "[lindex $commands 0] & first=\$!; [lindex $commands 1]; second=\$?; wait \$first && exit \$second"
foreach corner {ss ff} {
  read_spef -name signoff_$corner $reports/closure_$corner.spef
}

set_mode func
define_scene func_ss -mode func -liberty [list $::env(CELL_LIB) $::env(MEMORY_LIB)] -spef signoff_ss
define_scene func_ff -mode func -liberty [list $::env(CELL_LIB_FAST) $::env(MEMORY_LIB)] -spef signoff_ff
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
define_scene shift_ss -mode shift -liberty [list $::env(CELL_LIB) $::env(MEMORY_LIB)] -spef signoff_ss
define_scene shift_ff -mode shift -liberty [list $::env(CELL_LIB_FAST) $::env(MEMORY_LIB)] -spef signoff_ff
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
set slew_eco::scene func_ss

# The port budgets count from the clock arrivals, so each mode reads its
# constraints again after the changes to the tree; a single step moves the
# mean arrival too little to matter.
proc read_modes {} {
  set_mode shift
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
  read_sdc -mode func $::env(SDC_FUNC)
}

# Worst slack of one check in one scene, over its path groups
proc worst {check scene} {
  with_output_to_variable report { report_checks -path_delay $check -scenes $scene -format slack_only -digits 4 }
  set worst 1e9
  foreach {- slack} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $report] {
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == 1e9} {
    error "no slack in the report of $check at $scene"
  }
  return $worst
}

# Setup in the functional mode at ss, hold in both modes at ff
proc slacks {} {
  list [worst max func_ss] [worst min func_ff] [worst min shift_ff]
}

proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators -scenes func_ss }
  read_sdc -mode func $::env(SDC_FUNC)
  regexp -all -line {\(VIOLATED\)} $report
}

proc report_closure {tag} {
  lassign [slacks] setup hold shift_hold
  lassign [sink_window] low high
  puts [format "closure %s: setup %.3f ns at ss, hold %.3f ns at ff, shift-mode hold %.3f ns at ff, %d pins over 0.5 ns at ss" \
    $tag $setup $hold $shift_hold [slew_violators 0.5]]
  puts [format "closure %s: clk_core sinks at ss %.3f to %.3f ns with the constraints' derates, spread %.3f ns" \
    $tag $low $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# clk_core tree on the routed wires
# ------------------------------------------------------------------------------

# The tree is traced from the port as the acceptance report traces it. Each
# cell below the regional gates and the always-on split records its parent
# and the sinks below it. Register clock pins and both memory clock pins are
# sinks wherever they are on the tree; the tied read clocks of ls0 and ls1
# are on no clock net.
set passing {__(clkbuf|buf|inv|clkinv|clkdlybuf4s\d+|dlygate4sd\d)_\d+$}

proc trace_tree {} {
  set block [ord::get_db_block]
  set ::tree_parent {}
  set ::tree_sinks  {}
  set ::tree_order  {}
  set ::sink_driver {}
  set ::leaf_cells {}
  set pending [list [list [[$block findBTerm clk_core] getNet] ""]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parent
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term   [[$iterm getMTerm] getName]
      set gate   [expr {[regexp {__sdlclkp_} $master] && $term eq "CLK"}]
      if {$gate || ([regexp $::passing $master] && $term eq "A")} {
        set output [$inst findITerm [expr {$gate ? "GCLK" : ([$inst findITerm X] ne "NULL" ? "X" : "Y")}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        dict set ::tree_parent $inst $parent
        lappend ::tree_order $inst
        lappend pending [list [$output getNet] $inst]
      } elseif {$term in {CLK clk0 clk1}} {
        set pin [sta::db_to_sta_pin $iterm]
        dict set ::sink_driver $pin $parent
        dict set ::leaf_cells $parent 1
        for {set up $parent} {$up ne ""} {set up [dict get $::tree_parent $up]} {
          dict lappend ::tree_sinks $up $pin
        }
      }
    }
  }
}

proc sink_window {} {
  set low 1e9
  set high -1e9
  foreach pin [dict get $::tree_sinks $::tree_top] {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  list $low $high
}

# Larger and smaller masters of the same kind that the flow may use.
proc size_steps {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> kind size]} { return {} }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*_)(\d+)$} [$other getName] -> other_kind other_size] || $other_kind ne $kind} continue
      set cells [get_lib_cells -quiet [$other getName]]
      if {![llength $cells] || [get_property [lindex $cells 0] dont_use]} continue
      lappend sizes [list $other_size $other]
    }
  }
  set sizes [lsort -integer -index 0 $sizes]
  set index [lsearch -exact -index 1 $sizes $master]
  list [lindex $sizes [expr {$index - 1}] 1] [lindex $sizes [expr {$index + 1}] 1]
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $load] slew_max])}]
    }
  }
  return $worst
}


# The clock stage balances the tree on estimated wires, and the routes then
# spread it: in run 75 sign-off's sinks lay from 3.464 to 4.175 ns, with all
# sixteen inverters of one level-4 net in the solve tree 0.2 ns late and the
# delay cells of the capture and always-on branches 0.16 ns over the mean,
# while the sinks of any one leaf driver lay within 6 ps. The spread lies
# between cells of the tree, so the cells on the paths to the extreme sinks
# are sized. Each step takes the latest sink, or the earliest, and tries the
# cells above it from the leaf driver up: the next larger size for the
# latest, the next smaller for the earliest. A cell's size changes the load
# on its parent's net, so the step times the sinks below the parent again.
# The change stays if the extreme among them moved inward without any of
# them passing the other end of the window, the slew at the cell's loads
# stays within clock_slew_cap or its old figure, and neither setup at ss nor
# hold at ff in either mode falls below its floor, or below its old figure
# where that was lower. A sink whose cells all fail ends its side. The
# trunk and the regional gates are left alone, and no cell is added or
# removed on the routed tree. Arrivals carry the constraints' derates, which
# scale every path of the tree alike. In a trial on run 75's database
# without the slack floors, the spread fell from 0.711 to 0.559 ns in 32
# steps, and setup fell to -0.32 ns and shift-mode hold to -0.16 ns.
# A leaf driver, whose loads are register and memory clock pins, keeps them
# within 0.23 ns at ss. Sign-off's edges at these pins at tt are 0.62 of
# those at ss (run 77: 154.8 ps at tt where ss read 0.249 ns at the eight
# registers of one clkbuf_8), so 0.23 ns holds sign-off's 150 ps at tt with
# 7 ps to spare.
set clock_slew_cap 0.40
set leaf_slew_cap  0.23
set clock_steps    300
set setup_floor    0.02
set hold_floor     0.03

proc arrivals_of {pins} {
  foreach pin $pins { dict set ::arrival $pin [get_property $pin arrival_max_rise] }
}


proc extreme_sink {side} {
  set best ""
  dict for {pin value} $::arrival {
    if {$best eq "" || ($side eq "late" ? $value > $best_value : $value < $best_value)} {
      set best $pin
      set best_value $value
    }
  }
  list $best $best_value
}

proc try_step {pin side low high} {
  set inst [dict get $::sink_driver $pin]
  for {set cell $inst} {$cell ne "" && ![regexp {^(clk_trunk|u_clocks\.u_gate_|clk_split)} [$cell getName]]} {set cell [dict get $::tree_parent $cell]} {
    if {[dict exists $::tried $side $cell]} continue
    dict set ::tried $side $cell 1
    lassign [size_steps [$cell getMaster]] smaller larger
    set next [expr {$side eq "late" ? $larger : $smaller}]
    if {$next eq ""} continue
    set parent [dict get $::tree_parent $cell]
    set group  [dict get $::tree_sinks $parent]
    set old_slew [load_slew $cell]
    set old [$cell getMaster]
    set box [$cell getBBox]
    set bx [$box xMin]
    set by [$box yMin]
    if {![resize_in_place $cell $next 1]} continue
    set new_low 1e9
    set new_high -1e9
    foreach sink $group {
      set value [get_property $sink arrival_max_rise]
      set new_low  [expr {min($new_low, $value)}]
      set new_high [expr {max($new_high, $value)}]
    }
    set cap [expr {[dict exists $::leaf_cells $cell] ? $::leaf_slew_cap : $::clock_slew_cap}]
    set good [expr {[load_slew $cell] <= max($cap, min($old_slew, $::clock_slew_cap))}]
    if {$side eq "late"} {
      set good [expr {$good && $new_high < $high - 0.001 && $new_low >= $low}]
    } else {
      set good [expr {$good && $new_low > $low + 0.001 && $new_high <= $high}]
    }
    if {$good} {
      set now [slacks]
      foreach value $now before $::slack_state floor [list $::setup_floor $::hold_floor $::hold_floor] {
        if {$value < min($before, $floor)} { set good 0 }
      }
    }
    if {$good} {
      puts [format "clock %s: %s %s to %s, slacks %s" $side [$cell getName] [$old getName] [$next getName] $now]
      set ::slack_state $now
      arrivals_of $group
      dict set ::resized $cell 1
      dict unset ::tried late
      dict unset ::tried early
      return 1
    }
    restore_master $cell $old $bx $by
    set ::needs_room [lsearch -all -inline -not -exact $::needs_room $cell]
  }
  return 0
}

proc balance_tree {} {
  set ::resized {}
  set ::tried {late {} early {}}
  set ::arrival {}
  set ::slack_state [slacks]
  arrivals_of [dict get $::tree_sinks $::tree_top]
  set open {late 1 early 1}
  for {set step 0} {$step < $::clock_steps && ([dict get $open late] || [dict get $open early])} {incr step} {
    foreach side {late early} {
      if {![dict get $open $side]} continue
      lassign [extreme_sink early] - low
      lassign [extreme_sink late] - high
      set pin [lindex [extreme_sink $side] 0]
      if {![try_step $pin $side $low $high]} {
        dict set open $side 0
        puts [format "clock balance: the %s side ends at %s" $side [get_full_name $pin]]
      }
    }
  }
  read_modes
  puts [format "clock balance: %d steps, %d cells resized" $step [dict size $::resized]]
  dict keys $::resized
}

# ------------------------------------------------------------------------------
# Room in the rows
# ------------------------------------------------------------------------------

# Every change here keeps the other cells where they stand: a larger cell
# takes the free sites beside it, and a new cell a free gap near its aim,
# or the change is not made. Trials that let legalization move neighbours
# moved 3,800 to 4,700 cells for 110 to 170 changes, and the routes of their
# nets read -1.0 ns and 90 to 160 pins over the slew limit at sign-off where
# this session had read -0.29 ns and 18 pins before routing.
proc build_rows {} {
  set block [ord::get_db_block]
  set ::row_segments {}
  set ::row_orient {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::row_orient [$box yMin] [$row getOrient]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
  }
  set ::row_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Free interval of row y around x, leaving out one cell, or {} if none
proc free_span {y x {skip ""}} {
  if {![dict exists $::row_segments $y]} { return {} }
  set low ""
  foreach segment [dict get $::row_segments $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} { set low $x0; set high $x1 }
  }
  if {$low eq ""} { return {} }
  if {[dict exists $::row_cells $y]} {
    foreach entry [dict get $::row_cells $y] {
      lassign $entry c0 c1 inst
      if {$inst eq $skip} continue
      if {$c1 <= $x && $c1 > $low} { set low $c1 }
      if {$c0 > $x && $c0 < $high} { set high $c0 }
      if {$c0 <= $x && $c1 > $x} { return {} }
    }
  }
  list $low $high
}

proc move_entry {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  foreach key [dict keys $::row_cells] {
    set entries [dict get $::row_cells $key]
    set index [lsearch -index 2 -exact $entries $inst]
    if {$index >= 0} { dict set ::row_cells $key [lreplace $entries $index $index] }
  }
  dict lappend ::row_cells $y [list [$box xMin] [$box xMax] $inst]
}

# A larger master in the cell's own row span, or 0 where it does not fit.
# With make_room, a cell that does not fit still takes the master where it
# stands and is listed in needs_room, for its neighbours to give way.
set needs_room {}
proc resize_in_place {inst master {make_room 0}} {
  set box [$inst getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set span [free_span $y $x $inst]
  set width [$master getWidth]
  if {![llength $span] || [lindex $span 1] - [lindex $span 0] < $width} {
    if {!$make_room} { return 0 }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    move_entry $inst
    if {$inst ni $::needs_room} { lappend ::needs_room $inst }
    return 1
  }
  lassign $span low high
  set new_x [expr {min($x, $high - $width)}]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set status [$inst getPlacementStatus]
  $inst swapMaster $master
  if {$new_x != $x} {
    $inst setPlacementStatus PLACED
    $inst setLocation $new_x $y
    $inst setPlacementStatus $status
  }
  $inst setDoNotTouch $held
  move_entry $inst
  return 1
}

proc restore_master {inst master x y} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set status [$inst getPlacementStatus]
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setDoNotTouch $held
  move_entry $inst
}

# A new cell into the free gap nearest (x, y) within reach, or 0
proc place_in_gap {inst x y {reach 40000}} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set row_y [expr {$y - ($y % $::row_height)}]
  foreach key [dict keys $::row_segments] {
    if {abs($key - $row_y) > $reach} continue
    foreach segment [dict get $::row_segments $key] {
      lassign $segment x0 x1
      set edges [list $x0]
      if {[dict exists $::row_cells $key]} {
        foreach entry [dict get $::row_cells $key] {
          lassign $entry c0 c1
          if {$c1 >= $x0 && $c1 <= $x1 && abs($c1 - $x) <= $reach} { lappend edges $c1 }
        }
      }
      foreach edge $edges {
        set span [free_span $key $edge]
        if {![llength $span]} continue
        lassign $span low high
        if {$high - $low < $width} continue
        set at [expr {max($low, min($x - $width / 2, $high - $width))}]
        set at [expr {$x0 + (($at - $x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$at + $width > $high} continue
        set cost [expr {abs($at + $width / 2 - $x) + abs($key - $y)}]
        if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $at $key] }
      }
    }
  }
  if {$best eq ""} { return 0 }
  lassign $best - at key
  $inst setOrient [dict get $::row_orient $key]
  $inst setLocation $at $key
  $inst setPlacementStatus PLACED
  move_entry $inst
  return 1
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

# The global routes follow every change from here on, so the nets that the
# changes touch are routed again on guides of their own.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental
build_rows

trace_tree
set tree_top [lindex $tree_order 0]
report_closure before

# Leaf drivers of every clock tree (clk_core, clk_smp, pclk and the
# scan-clock paths) whose clock pins are over the leaf cap take the next
# larger size of their kind, with the cells within 20 um free to give way
# where it does not fit, until the pins are within the cap or no size is
# left. The run 77 layout left eight register clock pins at 154.8 ps at tt
# on a clk_core leaf that the clock stage had built and no later stage had
# resized, and a trial of run 79 seven on a pclk leaf at 165.1 ps.
proc repair_leaves {} {
  set grown {}
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks && ![[$driver getMaster] isBlock]} { dict set leaves $driver 1 }
  }
  foreach leaf [dict keys $leaves] {
    while {[set slew [load_slew $leaf]] > $::leaf_slew_cap} {
      set larger [lindex [size_steps [$leaf getMaster]] 1]
      if {$larger eq ""} {
        puts [format "leaf %s %s left at %.3f ns, no larger size" [$leaf getName] [[$leaf getMaster] getName] $slew]
        break
      }
      set old [$leaf getMaster]
      resize_in_place $leaf $larger 1
      puts [format "leaf %s %s to %s, %.3f to %.3f ns at its clock pins" [$leaf getName] [$old getName] [$larger getName] $slew [load_slew $leaf]]
      lappend grown $leaf
    }
  }
  read_modes
  puts "leaf drivers grown for their clock pins: [llength [lsort -unique $grown]]"
  lsort -unique $grown
}
set leaves [repair_leaves]
report_closure leaves

set balanced [concat $leaves [balance_tree]]
report_closure balanced

# Cells with at least give_slack ns of setup slack at ss may give way to a
# grown cell: in a trial of run 79 the neighbours of six grown tree cells
# moved by up to 92 um, and a lane's path of the solve that had met fell to
# -0.555 ns on the new routes.
set give_slack 1.0
proc cell_slack {inst} {
  set least 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack]} { set least [expr {min($least, $slack)}] }
  }
  return $least
}

# Each driver over 0.47 ns at ss takes the next larger cell of its kind
# where it fits, a buf_12 in a free gap along a route of over 500 um, or a
# buf_4 in a free gap within 40 um, 80 um where its own slack is at least
# give_slack, and keeps the change if
# neither the worst setup nor hold in either mode fell and its own edge
# came down; 0.03 ns is kept for the routes. A held net of the planned reset
# and scan trees (a buf_12 that the finish stage put on a reset net drove
# seven held repeaters over 1,251 um at 0.55 ns in run 75, five of them
# 450 um away) gives its loads more than 150 um from the driver a buf_12 of
# their own halfway to them. The controls keep their functional values.
proc undo_buffer {buffer net} {
  set own [[$buffer findITerm X] getNet]
  foreach iterm [$own getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  foreach key [dict keys $::row_cells] {
    set entries [dict get $::row_cells $key]
    set index [lsearch -index 2 -exact $entries $buffer]
    if {$index >= 0} { dict set ::row_cells $key [lreplace $entries $index $index] }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $own
}

proc worse {now before} {
  foreach value $now old $before {
    if {$value < min($old - 0.0005, 0.0)} { return 1 }
  }
  return 0
}

proc add_buffer {master loads x y name {reach 40000}} {
  set made [insert_buffer -buffer_cell $master -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name $name]
  set buffer [[ord::get_db_block] findInst [$made getName]]
  if {![place_in_gap $buffer $x $y $reach]} {
    return [list $buffer 0]
  }
  list $buffer 1
}

proc repair_slews {limit} {
  set block [ord::get_db_block]
  set changed {}
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  set over [slew_eco::drivers $limit]
  set_case_analysis 0 $controls
  read_modes
  set before [slacks]
  foreach pin $over {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set cells  [lsort -unique [concat [list $inst] [lmap iterm [$net getITerms] { $iterm getInst }]]]
    set states [lmap cell $cells { $cell isDoNotTouch }]
    set net_held [$net isDoNotTouch]
    lassign [$inst getLocation] x y
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {$net_held || 1 in $states} {
      # held tree net: its far loads get a buf_12 halfway to them
      set far {}
      set sx 0.0
      set sy 0.0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        if {abs($lx - $x) + abs($ly - $y) > 150000} {
          lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set sx [expr {$sx + $lx}]
          set sy [expr {$sy + $ly}]
        }
      }
      if {![llength $far]} {
        puts "slew: [$inst getName] on a held net left, no load far from it"
        continue
      }
      foreach cell $cells { $cell setDoNotTouch 0 }
      $net setDoNotTouch 0
      set mid_x [expr {int(($x + $sx / [llength $far]) / 2)}]
      set mid_y [expr {int(($y + $sy / [llength $far]) / 2)}]
      lassign [add_buffer sky130_fd_sc_hd__buf_12 $far $mid_x $mid_y slew_split] buffer placed
      if {!$placed} { undo_buffer $buffer $net }
      foreach cell $cells state $states { $cell setDoNotTouch $state }
      $net setDoNotTouch $net_held
      if {$placed} {
        puts "slew: [$inst getName] on a held net gave its far loads [$buffer getName]"
        lappend changed $buffer
      } else {
        puts "slew: [$inst getName] on a held net left, no free gap halfway"
      }
      continue
    }
    set old [$inst getMaster]
    set old_slew [get_property [get_pins $pin] slew_max]
    set larger [lindex [size_steps $old] 1]
    set roomy [expr {[cell_slack $inst] >= $::give_slack}]
    if {$larger ne "" && (![slew_eco::is_register $old] || $roomy)} {
      lassign [[$inst getBBox] xMin] bx
      set by [[$inst getBBox] yMin]
      if {[resize_in_place $inst $larger]} {
        set now [slacks]
        if {![worse $now $before] && [get_property [get_pins $pin] slew_max] < $old_slew - 0.005} {
          puts [format "slew: %s %s to %s, slacks %s" [$inst getName] [$old getName] [$larger getName] $now]
          set before $now
          lappend changed $inst
          continue
        }
        restore_master $inst $old $bx $by
      }
    }
    # a long route takes a buf_12 in a free gap along it
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] / 1000.0 >= $slew_eco::repeat_wire} {
      unset -nocomplain slew_eco::gaps
      set made [slew_eco::repeater $inst $net]
      if {$made ne ""} {
        set buffer [$block findInst [$made getName]]
        move_entry $buffer
        set now [slacks]
        if {![worse $now $before]} {
          puts [format "slew: %s %s given %s midway on its route, slacks %s" [$inst getName] [$old getName] [$buffer getName] $now]
          set before $now
          lappend changed $buffer
          continue
        }
        undo_buffer $buffer $net
      }
    }
    set names [lmap iterm $loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    set box [$inst getBBox]
    lassign [add_buffer sky130_fd_sc_hd__buf_4 $names [$box xMax] [$box yMin] slew_buffer [expr {$roomy ? 80000 : 40000}]] buffer placed
    if {$placed} {
      set now [slacks]
      if {![worse $now $before]} {
        puts [format "slew: %s %s given %s, slacks %s" [$inst getName] [$old getName] [$buffer getName] $now]
        set before $now
        lappend changed $buffer
        continue
      }
    }
    undo_buffer $buffer $net
    puts "slew: [$inst getName] left, [expr {$placed ? "each change cost slack" : "no room beside it"}]"
  }
  read_modes
  return $changed
}

set slewed [repair_slews 0.47]
lappend slewed {*}[repair_slews 0.47]
puts "drivers over 0.47 ns given a larger cell or a buffer: [llength $slewed]"
report_closure slew

# Setup ends under setup_floor take larger cells on their paths where the
# cells fit, one cell at a time, each kept if its end gained and neither the
# worst setup nor hold in either mode fell below its floor or its old figure.
# The router's own repair estimates every wire again, which here read
# -0.32 ns and 29 pins over the slew limit on wires that sign-off reads at
# -0.013 ns and 13.
proc end_slack {pin} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay max -scenes func_ss -to $pin -group_path_count 20 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc size_paths {floor limit} {
  set sized {}
  set ::slack_state [slacks]
  set ends [find_timing_paths -path_delay max -scenes func_ss -group_path_count $limit -endpoint_path_count 1 -slack_max $floor]
  foreach end $ends {
    set pin  [get_property $end endpoint]
    set slack [get_property $end slack]
    set cells {}
    foreach point [get_property $end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $inst in $cells} continue
      if {[[$inst getMaster] getType] ne "CORE" || [regexp {__s?e?df|__dl} [[$inst getMaster] getName]]} continue
      lappend cells $inst
    }
    foreach inst $cells {
      if {$slack >= $floor} break
      set larger [lindex [size_steps [$inst getMaster]] 1]
      if {$larger eq ""} continue
      set old [$inst getMaster]
      set box [$inst getBBox]
      set bx [$box xMin]
      set by [$box yMin]
      if {![resize_in_place $inst $larger]} continue
      set now [slacks]
      set gained [end_slack $pin]
      set good [expr {$gained > $slack + 0.001}]
      foreach value $now before $::slack_state floor [list -1e9 $::hold_floor $::hold_floor] {
        if {$value < min($before, $floor)} { set good 0 }
      }
      if {[lindex $now 0] < min([lindex $::slack_state 0], $::setup_floor) && [lindex $now 0] < $gained} { set good 0 }
      if {$good} {
        puts [format "setup %s: %s %s to %s, %.4f to %.4f ns" [get_full_name $pin] [$inst getName] [$old getName] [$larger getName] $slack $gained]
        set slack $gained
        set ::slack_state $now
        lappend sized $inst
      } else {
        restore_master $inst $old $bx $by
      }
    }
  }
  return $sized
}

set repaired {}
for {set round 0} {$round < 4} {incr round} {
  set sized [size_paths $setup_floor 20]
  lappend repaired {*}$sized
  if {![llength $sized] || [lindex [slacks] 0] >= $setup_floor} break
}
read_modes
puts "cells sized for setup: [llength $repaired]"
report_closure repaired

# ------------------------------------------------------------------------------
# Routes of the changed cells
# ------------------------------------------------------------------------------

# The changed cells stand on free sites already; legalization with every
# other cell locked only confirms it, and the nets of the changed cells are
# routed again.
set changed [lsort -unique [concat $balanced $slewed $repaired]]
set firm [lmap inst $changed { expr {[$inst getPlacementStatus] eq "FIRM" ? $inst : [continue]} }]
foreach inst $firm { $inst setPlacementStatus PLACED }
set own [dict create]
set places [dict create]
foreach inst $changed {
  dict set own $inst 1
  dict set places $inst [$inst getLocation]
}
# Cells that grew without room have the cells within 20 um of them free to
# give way, those with at least give_slack ns of setup slack.
set window 20000
set near {}
foreach inst $needs_room {
  lassign [$inst getLocation] x y
  for {set gx [expr {($x - $window) / $window}]} {$gx <= ($x + $window) / $window} {incr gx} {
    for {set gy [expr {($y - $window) / $window}]} {$gy <= ($y + $window) / $window} {incr gy} {
      dict set near "$gx,$gy" 1
    }
  }
}
set locked {}
set given 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $own $inst]} continue
  lassign [$inst getLocation] x y
  if {[dict exists $near "[expr {$x / $window}],[expr {$y / $window}]"] && [cell_slack $inst] >= $give_slack} {
    dict set places $inst [list $x $y]
    incr given
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "cells free to give way to grown tree cells: $given"

detailed_placement -max_displacement 20
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $firm { $inst setPlacementStatus FIRM }
set moved {}
dict for {inst place} $places {
  if {[$inst getLocation] ne $place} { lappend moved $inst }
}
puts "changed cells: [llength $changed], cells grown without room: [llength $needs_room], cells moved by legalization: [llength $moved]"
set changed [lsort -unique [concat $changed $moved]]

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
}
foreach net [lsort -unique $nets] {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net setDoNotTouch $held
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/closure_drc.rpt
}

write_db $cts_dir/closure.odb
