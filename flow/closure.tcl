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
# and the sinks below it.
set passing {__(clkbuf|buf|inv|clkinv|clkdlybuf4s\d+|dlygate4sd\d)_\d+$}

proc trace_tree {} {
  set block [ord::get_db_block]
  set ::tree_parent {}
  set ::tree_sinks  {}
  set ::tree_order  {}
  set ::sink_driver {}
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
      } elseif {[[$inst getMaster] isBlock] && $term eq "clk1"} {
        continue
      } elseif {$term in {CLK clk0}} {
        set pin [sta::db_to_sta_pin $iterm]
        dict set ::sink_driver $pin $parent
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
set clock_slew_cap 0.40
set clock_steps    300
set setup_floor    0.02
set hold_floor     0.03

proc arrivals_of {pins} {
  foreach pin $pins { dict set ::arrival $pin [get_property $pin arrival_max_rise] }
}

proc set_master {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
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
    set_master $cell $next
    set new_low 1e9
    set new_high -1e9
    foreach sink $group {
      set value [get_property $sink arrival_max_rise]
      set new_low  [expr {min($new_low, $value)}]
      set new_high [expr {max($new_high, $value)}]
    }
    set good [expr {[load_slew $cell] <= max($::clock_slew_cap, $old_slew)}]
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
    set_master $cell $old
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
# Repairs
# ------------------------------------------------------------------------------

trace_tree
set tree_top [lindex $tree_order 0]
report_closure before

set balanced [balance_tree]
report_closure balanced

# Drivers over 0.47 ns at ss take a larger cell, or a repeater midway on a
# long route, as in the finish stage; 0.03 ns is kept for the routes that the
# changes move. This session reads the setup slack itself, so a driver is
# left only where its own or its inputs' slack is under 0.05 ns, not where
# an earlier stage marked it. A second pass gives the drivers still over
# with no larger cell a buf_4 beside them (in run 75 two and2_4 scan output
# gates and an a221oi_4 on short routes). The controls are left at their
# functional values afterwards.
set slewed [slew_eco::repair 0.47 0 {} 0.05 2]
read_modes
lappend slewed {*}[slew_eco::repair 0.47 0 {} 0.05 1]
read_modes

# The passes above leave nets with a held driver or load, the planned reset
# and scan trees. In run 75 a buf_12 that the finish stage had put midway on
# a reset tree net drove seven held repeaters over 1,251 um at 0.55 ns, five
# of them in a cluster 450 um from it; a repeater midway on the route landed
# beside the driver and took all the loads, and sign-off read 0.58 ns. Such a
# net's loads more than 150 um from its driver get a buf_12 of their own,
# placed halfway between the driver and their centre, with the tree's cells
# freed for the change and held again after it.
proc split_far_loads {inst net} {
  lassign [$inst getLocation] x0 y0
  set far {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > 150000} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {![llength $far]} { return "" }
  set x [expr {($x0 + $sx / [llength $far]) / 2000.0}]
  set y [expr {($y0 + $sy / [llength $far]) / 2000.0}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $far -location [list $x $y] \
    -buffer_name slew_split -net_name slew_split
}

set controls [get_ports {scan_en scan_mode}]
unset_case_analysis $controls
set over [slew_eco::drivers 0.47]
set_case_analysis 0 $controls
read_modes
foreach pin $over {
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  set cells  [lsort -unique [concat [list $inst] [lmap iterm [$net getITerms] { $iterm getInst }]]]
  set states [lmap cell $cells { $cell isDoNotTouch }]
  set net_held [$net isDoNotTouch]
  if {!$net_held && 1 ni $states} continue
  foreach cell $cells { $cell setDoNotTouch 0 }
  $net setDoNotTouch 0
  set buffer [split_far_loads $inst $net]
  foreach cell $cells state $states { $cell setDoNotTouch $state }
  $net setDoNotTouch $net_held
  if {$buffer eq ""} {
    puts "slew: [$inst getName] on a held net left, no load far from it"
    continue
  }
  puts "slew: [$inst getName] on a held net gave its far loads [$buffer getName]"
  lappend slewed $buffer
}
read_modes

# The drivers still over are those near setup paths under 0.05 ns, where a
# larger cell loads the path into it. Each is tried here, a larger cell
# first and a buf_4 beside it next, and a change stays if neither the worst
# setup nor hold in either mode became worse, so a driver on the late path
# itself, which its own edge delays, is mended too.
proc undo_buffer {buffer net} {
  set moved [lmap iterm [[[$buffer findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set own [[$buffer findITerm X] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $own
}

proc worse {now before} {
  foreach value $now old $before {
    if {$value < $old - 0.0005} { return 1 }
  }
  return 0
}

set controls [get_ports {scan_en scan_mode}]
unset_case_analysis $controls
set over [slew_eco::drivers 0.47]
set_case_analysis 0 $controls
read_modes
set before [slacks]
foreach pin $over {
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [slew_eco::is_register [$inst getMaster]]} continue
  set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
  if {[llength [lmap iterm [$net getITerms] { expr {[[$iterm getInst] isDoNotTouch] ? $iterm : [continue]} }]]} continue
  set old [$inst getMaster]
  set larger [slew_eco::larger $old]
  if {$larger ne ""} {
    $inst swapMaster $larger
    set now [slacks]
    if {![worse $now $before] && [get_property [get_pins $pin] slew_max] <= 0.47} {
      puts [format "slew: %s %s to %s on a late path, slacks %s" [$inst getName] [$old getName] [$larger getName] $now]
      set before $now
      lappend slewed $inst
      continue
    }
    $inst swapMaster $old
  }
  set buffer [slew_eco::buffer_behind $inst $net]
  set now [slacks]
  if {![worse $now $before]} {
    puts [format "slew: %s %s given %s on a late path, slacks %s" [$inst getName] [$old getName] [$buffer getName] $now]
    set before $now
    lappend slewed $buffer
    continue
  }
  undo_buffer $buffer $net
  puts "slew: [$inst getName] left, each change cost slack"
}
read_modes
puts "drivers over 0.47 ns given a larger cell or a buffer: [llength $slewed]"
report_closure slew

# Setup ends under setup_floor take larger cells on their paths, one cell at
# a time, each kept if its end gained and neither the worst setup nor hold
# in either mode fell below its floor or its old figure. The router's own
# repair estimates every wire again, which here read -0.32 ns and 29 pins
# over the slew limit on wires that sign-off reads at -0.013 ns and 13.
# Worst setup slack at one end, over every clock group that reaches it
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
      $inst swapMaster $larger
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
        $inst swapMaster $old
      }
    }
  }
  return $sized
}
# Rounds of 20 ends each, while the worst setup is under the floor and the
# round sized a cell.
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
# Legalization and routes of the changed cells
# ------------------------------------------------------------------------------

# The clock stage leaves its cells FIRM, which legalization does not move,
# so a tree cell that grew would overlap its neighbour; the changed ones are
# free while they are legalized.
# The changed cells are legalized with the cells within 40 um of them free
# to give way and every other cell locked where its routes lie. With every
# other cell locked, a trial on the netlist of 5457664 found no room nearer
# than 2.6 mm for some grown cells in the full rows, whose pins the router
# then could not reach; with every cell free, 3,493 cells moved for 111
# changes, 112 of them by more than 12 rows, and the routes began with 15,886
# violations.
set changed [lsort -unique [concat $balanced $slewed $repaired]]
set firm [lmap inst $changed { expr {[$inst getPlacementStatus] eq "FIRM" ? $inst : [continue]} }]
foreach inst $firm { $inst setPlacementStatus PLACED }
set window 40000
set near {}
foreach inst $changed {
  lassign [$inst getLocation] x y
  for {set gx [expr {($x - $window) / $window}]} {$gx <= ($x + $window) / $window} {incr gx} {
    for {set gy [expr {($y - $window) / $window}]} {$gy <= ($y + $window) / $window} {incr gy} {
      dict set near "$gx,$gy" 1
    }
  }
}
set locked {}
set places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {[dict exists $near "[expr {$x / $window}],[expr {$y / $window}]"]} {
    dict set places $inst [list $x $y]
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement 30
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $firm { $inst setPlacementStatus FIRM }
set moved {}
dict for {inst place} $places {
  if {[$inst getLocation] ne $place} { lappend moved $inst }
}
puts "cells free to move: [dict size $places], moved: [llength $moved], changed: [llength $changed]"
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
if {[llength $changed]} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/closure_drc.rpt
}
puts "cells changed on sign-off's parasitics: [llength $changed]"

write_db $cts_dir/closure.odb
