# ------------------------------------------------------------------------------
# leaf_balance.tcl : clk_core leaf drivers sized on routed wires
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir $::env(CTS_DIR)
set started [clock seconds]
read_db $cts_dir/eco.odb
set ::clock_tree_built 1
read_timing

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $cts_dir/reports
set extract [list -ext_model_file $::env(RC_RULES_SLOW)]
file mkdir $reports

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The aim is on the scale of sign-off's slow-corner SPEF. On run 56 this
# extraction of eco.odb read each leaf's sinks earlier than sign-off read the
# final database, by 23.7 ps for every millimetre of routed clock wire above
# the leaf less 37 ps (residual 10.5 ps rms and 40 ps at most over 2,527
# leaves, against 25 ps rms for a constant). The leaf stage itself agreed
# within 16 ps. The fast corner is read here with the slow corner's wires,
# and sign-off read it 14.1 ps per millimetre plus 36 ps earlier.
set insertion_aim 3.75
set ss_per_um     0.0000237
set ss_offset     -0.0369
set ff_per_um     -0.0000141
set ff_offset     -0.0361

# Leaves within the dead band (ns) stay, and a size is taken only where it
# lowers the squared error of its net by at least min_gain.
set dead_band 0.02
set min_gain  0.02

set buffer_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_sizes   {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# A move shifts the capture clock of a leaf's registers and the launch clock
# of the paths that leave them, so its setup and hold effect is read from the
# slack at their data pins and outputs, shifted by the change in arrival. The
# slack comes from the routed repair's extraction with derates, worst of ss
# and ff, and the ss change is applied at ff too, which overstates it there.
# A move is refused where it takes a hold slack below hold_floor (the finish
# stage's margin) or further below, or a setup slack below setup_floor (the
# routed repair's aim) by more than setup_cost. The cost limit equals the 95th
# percentile of the sign-off conversion's error, so no move pays setup for a
# gain that the conversion cannot resolve.
set hold_floor  0.05
set setup_floor 0.10
set setup_cost  0.02

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

proc pin_of {iterm} {
  sta::db_to_sta_pin $iterm
}

proc without_derates {} {
  foreach edge {-early -late} {
    set_timing_derate $edge 1.0 -cell_delay
    set_timing_derate $edge 1.0 -net_delay
    set_timing_derate $edge 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  }
}

# Values of xpic_shared.sdc; reading the constraints again would move the
# port budgets, which count from the clock arrival at the time they are read.
proc with_derates {} {
  foreach {edge cells memory} {-early 0.95 0.90 -late 1.05 1.10} {
    set_timing_derate $edge $cells -cell_delay
    set_timing_derate $edge $cells -net_delay
    set_timing_derate $edge $memory -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  }
}

proc mean {values} {
  expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean sink arrival of a leaf at ss (late, rising) and ff (early, rising)
proc leaf_arrival {leaf} {
  set late  {}
  set early {}
  foreach pin [dict get $::leaves $leaf sinks] {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  list [mean $late] [mean $early]
}

proc worst_slacks {title} {
  foreach {check name} {max setup min hold} {
    foreach corner {ss ff} {
      sta::redirect_string_begin
      report_checks -path_delay $check -scenes $corner -format slack_only -digits 3
      set text [sta::redirect_string_end]
      set values [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
      if {![llength $values]} {
        error "no $name slack at $corner in: $text"
      }
      set slack [tcl::mathfunc::min {*}$values]
      dict set ::slacks $title $name $corner $slack
      puts [format "%s: %s slack at %s %8.3f ns" $title $name $corner $slack]
    }
  }
}

# Sinks by region, on the flow's scale and converted to sign-off's
proc report_leaves {title} {
  set by_region {}
  dict for {leaf entry} $::leaves {
    lassign [leaf_arrival $leaf] late early
    set length [dict get $entry length]
    set ss_signoff [expr {$::ss_per_um * $length + $::ss_offset}]
    set ff_signoff [expr {$::ff_per_um * $length + $::ff_offset}]
    foreach pin [dict get $entry sinks] {
      set ss [get_property $pin arrival_max_rise]
      set ff [get_property $pin arrival_min_rise]
      dict lappend by_region [dict get $entry region] [list $ss [expr {$ss + $ss_signoff}] $ff [expr {$ff + $ff_signoff}]]
      dict lappend by_region all [list $ss [expr {$ss + $ss_signoff}] $ff [expr {$ff + $ff_signoff}]]
    }
  }
  puts [format "%s %-10s %6s  %-29s %-29s %-14s %-14s %6s %6s" $title region sinks "ss flow min/mean/max" "ss sign-off min/mean/max" \
    "ff flow" "ff sign-off" spread late]
  dict for {region rows} $by_region {
    set columns {}
    foreach index {0 1 2 3} {
      set values [lmap row $rows { lindex $row $index }]
      lappend columns [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
    }
    set late [llength [lmap row $rows { expr {[lindex $row 1] > 4.0 ? 1 : [continue]} }]]
    puts [format "%s %-10s %6d  %.3f / %.3f / %.3f  %.3f / %.3f / %.3f  %.3f to %.3f %.3f to %.3f %6.3f %6d" $title $region [llength $rows] \
      {*}[lrange $columns 0 5] [lindex $columns 6] [lindex $columns 8] [lindex $columns 9] [lindex $columns 11] \
      [expr {[lindex $columns 5] - [lindex $columns 3]}] $late]
  }
}

# ------------------------------------------------------------------------------
# Routed timing before the moves
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
extract_parasitics -for_timing {*}$extract
with_derates
worst_slacks before
report_tns -max -digits 3
report_tns -min -digits 3

# ------------------------------------------------------------------------------
# Leaf drivers of clk_core
# ------------------------------------------------------------------------------

# A leaf is the buffer or gate that drives clk_core sinks. Its region is the
# first planned tree cell above it, and its length the routed wire of every
# clock net between it and the port.
set leaves {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set iterm  [$block findITerm [string map {\\ {}} [get_full_name $pin]]]
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  dict lappend sinks_of $leaf $pin
}

dict for {leaf sinks} $sinks_of {
  set master [[$leaf getMaster] getName]
  if {$master in $buffer_sizes} {
    set sizes $buffer_sizes
  } elseif {$master in $gate_sizes} {
    set sizes $gate_sizes
  } else {
    puts "leaf [$leaf getName] of $master is left as it is"
    continue
  }
  set region ""
  set length 0.0
  set net [[clock_input $leaf] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    if {[$net getWire] ne "NULL"} {
      set length [expr {$length + [[$net getWire] getLength] / double($dbu)}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {$region eq "" && [regexp {^clk_([a-z_]+?)_(root|leaf|[0-9])} [$cell getName] -> name]} { set region $name }
    set input [clock_input $cell]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$region eq ""} { set region other }

  set data_pins {}
  foreach sink $sinks {
    set inst [[$block findITerm [string map {\\ {}} [get_full_name $sink]]] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {$name in {CLK CLK_N clk0 clk1}} continue
      if {[$iterm isOutputSignal]} {
        lappend data_pins launch [pin_of $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend data_pins capture [pin_of $iterm]
      }
    }
  }
  dict set leaves $leaf [dict create sinks $sinks sizes $sizes region $region length $length data_pins $data_pins]
}
puts "clk_core leaf drivers: [dict size $leaves]"

# Room of each leaf in its row: the gap between its neighbours, within the
# row. A size must fit that gap, so no other cell moves; with the neighbours
# free the legalizer moved 4,781 cells for 614 leaves on run 56 and rerouted
# 10,109 nets, and with them locked it put larger leaves up to 2.3 mm away.
set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [lindex [$row getOrigin] 0]]
}
set cells_in_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend cells_in_row [[$inst getBBox] yMin] $inst
}

proc row_gap {leaf} {
  set box [$leaf getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set low -1
  foreach segment [dict get $::row_of [$box yMin]] {
    lassign $segment row_x0 row_x1 site origin
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      lassign [list $row_x0 $row_x1] low high
      break
    }
  }
  if {$low < 0} { error "[$leaf getName] lies in no row" }
  foreach inst [dict get $::cells_in_row [$box yMin]] {
    if {$inst eq $leaf} continue
    set other [$inst getBBox]
    if {[$other xMax] <= $x0} { set low [expr {max($low, [$other xMax])}] }
    if {[$other xMin] >= $x1} { set high [expr {min($high, [$other xMin])}] }
  }
  list $low $high $site $origin
}

dict for {leaf entry} $leaves {
  dict set leaves $leaf room [row_gap $leaf]
}

# Worst setup and hold slack of each leaf's capture and launch pins
dict for {leaf entry} $leaves {
  set worst [dict create capture_setup 1e9 capture_hold 1e9 launch_setup 1e9 launch_hold 1e9]
  foreach {side pin} [dict get $entry data_pins] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup ne "" && abs($setup) < 1e6} { dict set worst ${side}_setup [expr {min([dict get $worst ${side}_setup], $setup)}] }
    if {$hold ne "" && abs($hold) < 1e6} { dict set worst ${side}_hold [expr {min([dict get $worst ${side}_hold], $hold)}] }
  }
  dict set leaves $leaf slack $worst
}

without_derates
report_leaves "leaves before:"

# ------------------------------------------------------------------------------
# Sizes towards the aim
# ------------------------------------------------------------------------------

# A size changes the leaf's input load as well, which moves every other leaf
# on the same net: on run 56, sizing each late leaf up for its own sake made
# the mean 13 ps later. Each trial is therefore judged by the squared error
# of all sinks on that net, the other leaves being read at their inputs.
# Leaves are tried latest or earliest first, in two passes.
proc allowed {slack shift} {
  set checks [list \
    setup [dict get $slack capture_setup] $shift \
    setup [dict get $slack launch_setup]  [expr {-$shift}] \
    hold  [dict get $slack capture_hold]  [expr {-$shift}] \
    hold  [dict get $slack launch_hold]   $shift]
  foreach {check old change} $checks {
    if {$old > 1e6 || $change >= 0} continue
    set new [expr {$old + $change}]
    if {$check eq "hold" && $new < $::hold_floor} { return "hold $new" }
    if {$check eq "setup" && $new < $::setup_floor && -$change > $::setup_cost} { return "setup $new" }
  }
  return ""
}

proc leaf_error {leaf late} {
  expr {$late + $::ss_per_um * [dict get $::leaves $leaf length] + $::ss_offset - $::insertion_aim}
}

set feeding {}
dict for {leaf entry} $leaves {
  dict lappend feeding [[clock_input $leaf] getNet] $leaf
}

# Squared error of the sinks of the leaves on one net, from the arrival at
# each leaf's input and its stage delay
proc net_cost {leaves_on_net stages} {
  set cost 0.0
  foreach other $leaves_on_net {
    set input [get_property [pin_of [clock_input $other]] arrival_max_rise]
    set error [leaf_error $other [expr {$input + [dict get $stages $other]}]]
    set cost [expr {$cost + [llength [dict get $::leaves $other sinks]] * $error ** 2}]
  }
  return $cost
}

proc stage_delay {leaf} {
  expr {[lindex [leaf_arrival $leaf] 0] - [get_property [pin_of [clock_input $leaf]] arrival_max_rise]}
}

set moves    {}
set original {}
set refused  {}
for {set pass 0} {$pass < 2} {incr pass} {
  set errors {}
  dict for {leaf entry} $leaves {
    set error [leaf_error $leaf [lindex [leaf_arrival $leaf] 0]]
    if {abs($error) > $dead_band} { lappend errors [list $leaf [expr {abs($error)}]] }
  }
  set changed 0
  foreach item [lsort -real -decreasing -index 1 $errors] {
    set leaf  [lindex $item 0]
    set entry [dict get $leaves $leaf]
    set late  [lindex [leaf_arrival $leaf] 0]
    set group [dict get $feeding [[clock_input $leaf] getNet]]
    set stages {}
    foreach other $group {
      dict set stages $other [stage_delay $other]
    }
    set old  [$leaf getMaster]
    set best $old
    set best_cost [net_cost $group $stages]
    set best_late $late
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    lassign [dict get $entry room] low high
    foreach size [dict get $entry sizes] {
      if {$size eq [$old getName]} continue
      if {[[$db findMaster $size] getWidth] > $high - $low} continue
      $leaf swapMaster [$db findMaster $size]
      dict set stages $leaf [stage_delay $leaf]
      set trial [lindex [leaf_arrival $leaf] 0]
      set cost [net_cost $group $stages]
      if {$cost > $best_cost * (1 - $min_gain)} continue
      set reason [allowed [dict get $entry slack] [expr {$trial - $late}]]
      if {$reason ne ""} {
        lappend refused [list [$leaf getName] $size $reason]
        continue
      }
      set best [$db findMaster $size]
      set best_cost $cost
      set best_late $trial
    }
    $leaf swapMaster $best
    $leaf setDoNotTouch $held
    if {$best ne $old} {
      set shift [expr {$best_late - $late}]
      dict set leaves $leaf slack [dict map {key value} [dict get $entry slack] {
        expr {$key in {capture_setup launch_hold} ? $value + $shift : $value - $shift}
      }]
      if {![dict exists $original [$leaf getName]]} {
        dict set original [$leaf getName] [$old getName]
      }
      dict set moves [$leaf getName] [list [$best getName] [leaf_error $leaf $late] [leaf_error $leaf $best_late]]
      incr changed
    }
  }
  puts "pass $pass: [llength $errors] leaves outside the dead band, $changed sizes changed"
}

# Leaves that came back to their own size are no move
foreach name [dict keys $moves] {
  if {[lindex [dict get $moves $name] 0] eq [dict get $original $name]} {
    set moves [dict remove $moves $name]
  }
}

set kinds {}
foreach {leaf move} $moves {
  dict incr kinds [lindex $move 0]
}
puts "leaf drivers resized: [dict size $moves] ([join [lmap {size count} $kinds { format "%s %d" [string range $size 16 end] $count }] {, }])"
puts "moves refused for slack: [llength $refused]"
foreach item [lrange $refused 0 19] {
  puts "  refused [join $item { }]"
}
report_leaves "leaves resized, wires as before:"

# ------------------------------------------------------------------------------
# Legal places and routes of the resized drivers
# ------------------------------------------------------------------------------

# The sizes were chosen on the timer alone; they are put back and made again
# inside the incremental routing session, so that it sees them. Each resized
# leaf keeps its place, or slides left within its gap, and its own nets
# alone are routed again.
set resized [lmap name [dict keys $moves] { $block findInst $name }]
set held {}
foreach inst $resized {
  dict set held $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster [dict get $original [$inst getName]]]
}
# Two leaves side by side may both have chosen a larger size in one gap, so
# each gap is measured again as the sizes are made, and a size that no
# longer fits is dropped.
global_route -start_incremental
set dropped {}
foreach inst $resized {
  lassign [row_gap $inst] low high site origin
  set master [$db findMaster [lindex [dict get $moves [$inst getName]] 0]]
  set width  [$master getWidth]
  lassign [$inst getLocation] x y
  if {$x + $width > $high} {
    set x [expr {$origin + (($high - $width - $origin) / $site) * $site}]
  }
  if {$x < $low} {
    lappend dropped $inst
    $inst setDoNotTouch [dict get $held $inst]
    continue
  }
  $inst swapMaster $master
  $inst setDoNotTouch [dict get $held $inst]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
foreach inst $dropped {
  set moves [dict remove $moves [$inst getName]]
}
set resized [lmap inst $resized { expr {$inst in $dropped ? [continue] : $inst} }]
puts "sizes dropped for want of room: [llength $dropped]"
check_placement -verbose

set nets {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "leaves resized: [llength $resized], nets routed again: [llength $nets]"
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas -output_drc $reports/balance_drc.rpt

set file [open $reports/balance_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "routing violations after the moves: $violations"
if {$violations > 0} {
  error "the rerouted nets have $violations violations, see $reports/balance_drc.rpt"
}

# ------------------------------------------------------------------------------
# Routed timing after the moves
# ------------------------------------------------------------------------------

extract_parasitics -for_timing {*}$extract
without_derates
report_leaves "leaves after:"
with_derates
worst_slacks after

# The moves must leave hold where the routed repair left it, or above the
# floor, and setup within the cost limit of where it was.
foreach corner {ss ff} {
  set before [dict get $slacks before hold $corner]
  set after  [dict get $slacks after hold $corner]
  if {$after < min($before, $hold_floor)} {
    error "hold at $corner went from $before to $after ns"
  }
  set before [dict get $slacks before setup $corner]
  set after  [dict get $slacks after setup $corner]
  if {$after < min($before, $setup_floor) - $setup_cost} {
    error "setup at $corner went from $before to $after ns"
  }
}
report_tns -max -digits 3
report_tns -min -digits 3

write_db $cts_dir/balance.odb
puts "leaf balance: [expr {[clock seconds] - $started}] s"
