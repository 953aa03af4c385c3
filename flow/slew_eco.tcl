# ------------------------------------------------------------------------------
# slew_eco.tcl : larger drivers for nets over the slew limit on routed wires
# ------------------------------------------------------------------------------

# The routed repair's rounds are judged by setup, hold and limits together,
# and undo a round that mends limits where it costs setup; the hold rounds
# of the finish stage mend no limits at all. This ECO gives each driver of a
# net over the limit a larger cell of its own kind, at least twice its drive
# and at least a 4, where it stands; a cell with no larger kind gets a buf_4
# behind it, or with buffers at 2 a buf_12 midway on its route. It chooses by the limits alone, so it serves in a session of
# either mode. Clock nets are left to the tree's own stages, and nets with a
# driver or load under dont_touch (the planned trees) to their own repair.

# The scene whose slews are judged; a session with modes names its own.
namespace eval slew_eco {
  variable scene ss
}

# The repeaters below take their paths and seats from the planned trees'
# helpers.
if {[info commands scan_tree::path_points] eq ""} {
  source flow/scan_tree.tcl
}

# New cells are legalized with their neighbours free to give way by up to
# 30 um. The rows round the APB bus registers are full, so with every other
# cell locked the delay cell of ack_toggle found room only 477 um from its
# register; with the neighbours free it lies 21 um away, and 97 cells moved
# by up to 21 um (run 45). Returns the nets of the new cells and of every
# cell that moved.
proc legalize_new {cells} {
  set block  [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set places $inst [$inst getLocation] }
  }
  detailed_placement -max_displacement 30
  set moved $cells
  dict for {inst place} $places {
    if {[$inst getLocation] ne $place} { lappend moved $inst }
  }
  puts "cells placed or moved: [llength [lsort -unique $moved]]"
  set nets {}
  foreach inst [lsort -unique $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}

# Pins over the given slew at ss: the design's limit is set to it for the
# report, so the caller reads its constraints again afterwards. Returns the
# full names of the drivers' pins of those nets.
proc slew_eco::drivers {limit} {
  set_max_transition $limit [current_design]
  variable scene
  with_output_to_variable report { report_check_types -max_slew -violators -scenes $scene }
  set drivers [dict create]
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set p [get_pins -quiet $pin]
    if {$p eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $p] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [dict keys $drivers]
}

# The smallest usable master of the same kind with at least twice the
# drive and at least a 4, or "" if there is none.
proc slew_eco::larger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> kind size]} { return "" }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*_)(\d+)$} [$other getName] -> other_kind other_size]} continue
      if {$other_kind ne $kind || $other_size < max(2 * $size, 4)} continue
      set cells [get_lib_cells -quiet [$other getName]]
      if {![llength $cells] || [get_property [lindex $cells 0] dont_use]} continue
      if {$best eq "" || $other_size < $best_size} { set best $other; set best_size $other_size }
    }
  }
  return $best
}

# A cell that grows must stay where it stands. In run 77 the ECO stage grew
# an xor2_1 on the correlator's late path to an xor2_4 in full rows, and the
# legalizer moved it 150 um: its input net grew from 46 to 231 um on a buf_1
# (1.26 ns at ss) and the path fell from -0.262 to -0.574 ns on sign-off's
# parasitics. A register must also stay beside its clock leaf. In run 67 the
# finish stage grew 22 APB request registers from sedfxtp_1 to sedfxtp_4 in
# rows 97 to 98% full, and the legalizer moved them up to 195 um: their pclk
# leaf net grew from 74 to 572 um of wire and one clock pin read 151.66 ps
# at tt against sign-off's 150 ps (the clock pin's capacitance is the same
# at every size, 1.767 to 1.774 fF at tt). A cell therefore takes its
# larger cell over its own place and is held there while the legalizer
# moves its neighbours; with free sites only, trial h of run 68 left a
# register's output at 0.84 ns. Returns the x (database units) at which the
# larger cell covers the old one's place, overlaps no cell that the
# legalizer cannot move (held, fixed or marked setup_held) and overlaps
# the least of the others, or "" where there is none.
proc slew_eco::register_room {inst master} {
  variable occupied
  variable row_spans
  set block [ord::get_db_block]
  if {![info exists occupied]} {
    set occupied [dict create]
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] eq "NONE" || [[$other getMaster] isBlock]} continue
      set box [$other getBBox]
      set mark [odb::dbBoolProperty_find $other setup_held]
      set fixed [expr {[$other getPlacementStatus] ne "PLACED" || ($mark ne "NULL" && [$mark getValue])}]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $other $fixed]
    }
    set row_spans [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
    }
  }
  set box   [$inst getBBox]
  set y     [$box yMin]
  set x0    [$box xMin]
  set width [$master getWidth]
  if {![dict exists $row_spans $y]} { return "" }
  set extra [expr {$width - [$box dx]}]
  set best ""
  set best_overlap 0
  foreach span [dict get $row_spans $y] {
    lassign $span row_x0 row_x1 site
    if {$x0 < $row_x0 || $x0 >= $row_x1} continue
    for {set x [expr {$x0 - $extra}]} {$x <= $x0} {incr x $site} {
      if {$x < $row_x0 || $x + $width > $row_x1} continue
      set blocked 0
      set overlap 0
      foreach cell [dict get $occupied $y] {
        lassign $cell a b other fixed
        if {$other eq $inst || $a >= $x + $width || $b <= $x} continue
        if {$fixed} { set blocked 1; break }
        incr overlap [expr {min($b, $x + $width) - max($a, $x)}]
      }
      if {$blocked} continue
      if {$best eq "" || $overlap < $best_overlap} {
        set best $x
        set best_overlap $overlap
      }
    }
  }
  return $best
}

# A driver of the largest size of its kind over the limit drives a long
# route: in run 67 buffers and inverters of sizes 12 and 16 drove 1.05 to
# 1.44 mm at 0.50 to 0.53 ns at ss in sign-off, and the scan enable's buf_12
# repeaters 1.4 to 2.5 mm round the memories. Such a net of over
# repeat_wire um of routed wire gets a buf_12 midway on the path from the
# driver to its loads' centroid that goes round the memories
# (scan_tree::path_points), at the standard cell nearest to that point, and
# the buffer takes all the loads. Returns the buffer, or "" for a short net.
namespace eval slew_eco {
  variable repeat_wire 500.0
  variable gaps_only 0
}

proc slew_eco::repeater {inst net} {
  variable repeat_wire
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] / 1000.0 < $repeat_wire} { return "" }
  set loads {}
  set xs 0.0
  set ys 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [scan_tree::cell_center [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  if {![llength $loads]} { return "" }
  lassign [scan_tree::cell_center $inst] dx dy
  set points [scan_tree::path_points $dx $dy [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
  set length 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] xa ya
    lassign [lindex $points $k] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  if {![info exists ::scan_tree::row_seats]} { scan_tree::find_seats }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
  set place {}
  foreach reach {20.0 60.0} {
    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
      lassign [scan_tree::point_along $points [expr {$length * $share}]] px py
      set place [free_place $px $py [$master getWidth] $reach]
      if {[llength $place]} break
    }
    if {[llength $place]} break
  }
  if {[llength $place]} {
    lassign $place at row orient
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $loads \
      -location [list [expr {$at / 1000.0}] [expr {$row / 1000.0}]] -buffer_name slew_repeater -net_name slew_repeater_net]
    set_in_gap $buffer $at $row $orient
    return $buffer
  }
  variable gaps_only
  if {$gaps_only} { return "" }
  if {![info exists ::scan_tree::row_seats]} { scan_tree::find_seats }
  set seat [scan_tree::cell_seat {*}[scan_tree::point_along $points [expr {$length / 2}]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $loads -location $seat \
    -buffer_name slew_repeater -net_name slew_repeater_net
}

# Free gaps of the rows, row y -> list of {x0 x1} in database units, taken
# once a pass and carved as new buffers take them. A repeater or buffer set
# into a gap makes no neighbour move; where the legalizer had to find room
# for it, in rows full round its aim, it moved it up to 190 um (run 79's
# trial on the default-effort netlist) and the buffer was taken out again.
# A repeater takes the gap nearest to a point of its route within 20 um,
# from the route's middle outwards, or within 60 um where none is nearer.
proc slew_eco::build_gaps {} {
  variable gaps
  variable gap_orient
  variable gap_site
  set block [ord::get_db_block]
  set gaps [dict create]
  set gap_orient [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set gap_site [[$row getSite] getWidth]
    dict set gap_orient $y [$row getOrient]
    set taken [expr {[dict exists $cells $y] ? [lsort -integer -index 0 [dict get $cells $y]] : {}}]
    set x $x0
    foreach cell $taken {
      lassign $cell c0 c1
      if {$c1 <= $x0 || $c0 >= $x1} continue
      if {$c0 > $x} { dict lappend gaps $y [list $x $c0] }
      set x [expr {max($x, $c1)}]
    }
    if {$x < $x1} { dict lappend gaps $y [list $x $x1] }
  }
}

# The free place nearest to (x, y) um for a cell of the given width (dbu),
# within reach um: {x row_y orient} in database units, or {} where none is.
# The place is taken out of its gap.
proc slew_eco::free_place {x y width reach} {
  variable gaps
  variable gap_orient
  variable gap_site
  if {![info exists gaps]} { build_gaps }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x * $dbu}]
  set y [expr {$y * $dbu}]
  set reach [expr {$reach * $dbu}]
  set best {}
  dict for {row list} $gaps {
    if {abs($row - $y) > $reach} continue
    foreach gap $list {
      lassign $gap g0 g1
      if {$g1 - $g0 < $width} continue
      set at [expr {max($g0, min(int($x) - $width / 2, $g1 - $width))}]
      set at [expr {$g0 + (($at - $g0 + $gap_site - 1) / $gap_site) * $gap_site}]
      if {$at + $width > $g1} continue
      set cost [expr {abs($at + $width / 2 - $x) + abs($row - $y)}]
      if {$cost <= $reach && (![llength $best] || $cost < [lindex $best 0])} {
        set best [list $cost $at $row $gap]
      }
    }
  }
  if {![llength $best]} { return {} }
  lassign $best - at row gap
  lassign $gap g0 g1
  set list [dict get $gaps $row]
  set index [lsearch -exact $list $gap]
  set parts {}
  if {$at > $g0} { lappend parts [list $g0 $at] }
  if {$at + $width < $g1} { lappend parts [list [expr {$at + $width}] $g1] }
  dict set gaps $row [lreplace $list $index $index {*}$parts]
  list $at $row [dict get $gap_orient $row]
}

# Puts a new buffer, as the buffer command returns it, into its free place.
proc slew_eco::set_in_gap {buffer at row orient} {
  set inst [[ord::get_db_block] findInst [$buffer getName]]
  $inst setOrient $orient
  $inst setLocation $at $row
  $inst setPlacementStatus PLACED
}

# Whether a driver of one of the cell's inputs is marked setup_critical: a
# larger cell loads those drivers, and a session of the shift mode alone
# cannot read the functional mode's slack through them.
proc slew_eco::input_marked {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set mark [odb::dbBoolProperty_find [$other getInst] setup_critical]
      if {$mark ne "NULL" && [$mark getValue]} { return 1 }
    }
  }
  return 0
}

proc slew_eco::is_register {master} {
  regexp {__(s?e?df|dlx|dlr)} [$master getName]
}

# Setup slack through a pin, with no constraint read as ample.
proc slew_eco::slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return 1e30 }
  return $slack
}

# A buf_4 beside the driver takes over all the loads of its net.
proc slew_eco::buffer_behind {inst net} {
  set loads [lmap it [$net getITerms] { expr {[$it isInputSignal] ? "[[$it getInst] getName]/[[$it getMTerm] getName]" : [continue]} }]
  set box [$inst getBBox]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set place [free_place [expr {[$box xMax] / 1000.0 + 2}] [expr {[$box yMin] / 1000.0}] [$master getWidth] 20.0]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -buffer_name slew_buffer -net_name slew_net \
    -location [list [expr {[$box xMax] / 1000.0 + 2}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]]
  if {[llength $place]} { set_in_gap $buffer {*}$place }
  return $buffer
}

# Resizes or buffers the drivers of nets over the limit; with a list of
# cells, only drivers of nets that touch one of them. With a guard over 0
# (ns, in a session of the functional mode), a driver is left as it is where
# the setup slack through it, or through a driver of one of its inputs,
# which then sees a larger load, is under the guard; a driver marked
# setup_critical (slew_eco::mark_critical) is left too. A larger cell takes
# the driver's own place, or the driver gets, where that place is held by
# cells that may not move or it has no larger kind, a buf_4 behind it with
# buffers at 1, a buf_12 midway on a long route with buffers at 2, and
# nothing with buffers at 0. The slews are read with
# the scan controls free, and the controls are held at the mode's value
# again before the slack is read. Returns the cells that changed.
proc slew_eco::repair {limit controls_value {only {}} {guard 0} {buffers 1}} {
  variable occupied
  variable gaps
  unset -nocomplain occupied gaps
  set block [ord::get_db_block]
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  set touch [dict create]
  foreach inst $only {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touch [[$iterm getNet] getName] 1 }
    }
  }
  set over [drivers $limit]
  set_case_analysis $controls_value $controls
  set changed {}
  foreach pin $over {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    if {[llength $only] && ![dict exists $touch [$net getName]]} continue
    set held_loads [lmap it [$net getITerms] { expr {[[$it getInst] isDoNotTouch] ? $it : [continue]} }]
    if {[llength $held_loads]} continue
    set mark [odb::dbBoolProperty_find $inst setup_critical]
    if {$mark ne "NULL" && [$mark getValue]} {
      puts "slew: [$inst getName] left, marked setup_critical"
      continue
    }
    if {$guard <= 0 && [input_marked $inst]} {
      puts "slew: [$inst getName] left, a driver of its inputs is marked setup_critical"
      continue
    }
    if {$guard > 0} {
      set near [slack [get_pins $pin]]
      foreach input [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach feed [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          set near [expr {min($near, [slack $feed])}]
        }
      }
      if {$near < $guard} {
        puts "slew: [$inst getName] left, [format %.3f $near] ns of setup slack near it"
        continue
      }
    }
    set larger [larger [$inst getMaster]]
    set x ""
    if {$larger ne ""} {
      set x [register_room $inst $larger]
    }
    if {$x ne ""} {
      set y [lindex [$inst getLocation] 1]
      variable restore
      dict set restore $inst [$inst getPlacementStatus]
      puts "slew: [$inst getName] [[$inst getMaster] getName] to [$larger getName] in its place"
      replace_cell [$inst getName] [$larger getName]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      variable occupied
      dict lappend occupied $y [list $x [expr {$x + [$larger getWidth]}] $inst 1]
      lappend changed $inst
    } elseif {$larger ne "" && $buffers == 1} {
      set buffer [buffer_behind $inst $net]
      puts "slew: [$inst getName] [[$inst getMaster] getName] given [$buffer getName], its place held by cells close to [$larger getName]"
      lappend changed $buffer
    } elseif {$larger ne "" && $buffers == 0} {
      puts "slew: [$inst getName] [[$inst getMaster] getName] left, its place held by cells close to [$larger getName]"
    } elseif {$buffers == 2} {
      set repeater [repeater $inst $net]
      if {$repeater eq ""} {
        puts "slew: [$inst getName] [[$inst getMaster] getName] left, no larger cell of its kind and a short route"
        continue
      }
      puts "slew: [$inst getName] [[$inst getMaster] getName] given [$repeater getName] midway on its route"
      lappend changed $repeater
    } elseif {$buffers} {
      set buffer [buffer_behind $inst $net]
      puts "slew: [$inst getName] [[$inst getMaster] getName] given [$buffer getName]"
      lappend changed $buffer
    } else {
      puts "slew: [$inst getName] [[$inst getMaster] getName] left, no larger cell of its kind"
    }
  }
  return $changed
}

# Marks each cell with an output whose setup slack is under the guard with
# the database property setup_critical, and each whose slack is under
# hold_guard with setup_held, and clears the marks of the others, so that a
# later session of the shift mode alone, which cannot see the functional
# mode's slack, still knows them. A driver marked setup_critical is left as
# it is; a cell marked setup_held does not give way to a changed cell. In
# run 79's finish stage a legalization with only the cells under 0.3 ns
# held moved a neighbour on an aligner path of 0.525 ns by 88 um, and the
# new routes took that path to -0.175 ns on sign-off's parasitics. Returns
# the count marked setup_critical.
namespace eval slew_eco { variable hold_guard 1.0 }

proc slew_eco::mark_critical {guard} {
  variable hold_guard
  set count 0
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set least 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set least [expr {min($least, [slack [get_pins [$inst getName]/[[$iterm getMTerm] getName]]])}]
    }
    foreach name {setup_critical setup_held} limit [list $guard $hold_guard] {
      set value [expr {$least < $limit}]
      set mark [odb::dbBoolProperty_find $inst $name]
      if {$mark ne "NULL"} {
        $mark setValue $value
      } elseif {$value} {
        odb::dbBoolProperty_create $inst $name 1
      }
    }
    incr count [expr {$least < $guard}]
    incr held [expr {$least < $hold_guard}]
  }
  puts "cells marked setup_critical (under $guard ns of setup slack): $count"
  puts "cells marked setup_held (under $hold_guard ns of setup slack): $held"
  return $count
}

# Legalizes the changed cells with their neighbours free to give way, as
# legalize_new does, but holds every cell marked setup_held where it
# stands: in a trial (run 65) neighbours of resized drivers moved by up to
# 17 um on the worst paths of the aligner and the correlator and cost them
# 0.055 ns, and in another a move of 0.92 um beside the APB register fields
# and the routes again cost the correlator's worst path 0.115 ns. A new
# buffer that the legalizer puts more than far_move um from its aim, in
# rows full round it, is taken out again and its loads go back to the
# driver. Returns the nets to route again.
namespace eval slew_eco {
  variable far_move 25.0
  variable destroyed [dict create]
}

# The cells of a list that no legalization here has taken out again
proc slew_eco::alive {cells} {
  variable destroyed
  lmap inst $cells { expr {[dict exists $destroyed $inst] ? [continue] : $inst} }
}

proc slew_eco::legalize {changed} {
  variable far_move
  set block [ord::get_db_block]
  set own [dict create]
  set aims [dict create]
  foreach inst $changed {
    dict set own $inst 1
    dict set aims $inst [$inst getLocation]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $own $inst]} continue
    set mark [odb::dbBoolProperty_find $inst setup_held]
    if {$mark ne "NULL" && [$mark getValue]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "cells held for their setup slack while the changed cells are legalized: [llength $held]"
  set nets [legalize_new $changed]
  foreach inst $held { $inst setPlacementStatus PLACED }
  variable restore
  set grown [dict create]
  if {[info exists restore]} {
    dict for {inst status} $restore {
      $inst setPlacementStatus $status
      dict set grown $inst 1
    }
    unset restore
  }
  set gone [dict create]
  set dropped 0
  variable destroyed
  foreach inst $changed {
    if {[dict exists $grown $inst] || ![regexp {^slew_(buffer|repeater)} [$inst getName]]} continue
    lassign [dict get $aims $inst] ax ay
    set cell [$block findInst [$inst getName]]
    lassign [$inst getLocation] x y
    if {(abs($x - $ax) + abs($y - $ay)) / 1000.0 <= $far_move} continue
    set input  [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    puts [format "slew: %s taken out again, placed %.0f um from its aim" [$inst getName] [expr {(abs($x - $ax) + abs($y - $ay)) / 1000.0}]]
    set input_held [$input isDoNotTouch]
    $input setDoNotTouch 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $load_held
    }
    $output setDoNotTouch 0
    $cell setDoNotTouch 0
    dict set gone $output 1
    dict set destroyed $inst 1
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input setDoNotTouch $input_held
    incr dropped
  }
  puts "new buffers taken out again, placed far from their aims: $dropped"
  lmap net $nets { expr {[dict exists $gone $net] ? [continue] : $net} }
}
