# ------------------------------------------------------------------------------
# scan_tree.tcl : buffer trees of scan_en and scan_mode
# ------------------------------------------------------------------------------

# Both modes hold the scan controls constant, so the timer sees no slew on
# their nets and the repairs pass them by, while sign-off judges that slew all
# the same. The placement stage plans a tree for each control, and for each
# net that an inverter or buffer carries it on to, with scan_tree::build once
# the loads are legalized; dont_touch keeps the trees through the later
# stages. The clock tree stage moves some loads afterwards; scan_tree::mend,
# called once its cells are placed, puts them back on a near leaf.

namespace eval scan_tree {

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Most loads and largest side (um) of a cluster at each level, from the sinks
# up; the last level repeats until one buffer drives the rest. Leaves of 32
# loads over 120 um read up to 0.62 ns at the scan enable pins at ss in
# sign-off (run 52), so leaves take 20 loads over 90 um.
variable tree_levels {
  {20    90}
  {8    250}
  {4    500}
  {4   1000}
  {4   2600}
}
variable gate_leaf  {4 200}
variable trunk_step 200

# Routed wires read slower than the placement estimate, so the trees are sized
# for 0.35 ns at ss against the 0.5 ns limit. The clock tree stage moves some
# loads by up to 0.45 mm (the APB registers by the north pins), which put a
# buf_4 leaf at 0.52 ns, so the smallest size is buf_8.
variable slew_aim 0.35
variable tree_sizes {
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc cell_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc load_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Cells of the trees, by the names that they are given here
proc is_tree_cell {inst} {
  regexp {^scan_(en|mode)(_[0-9]+)?_(input|tree_[0-9]+_[0-9]+|gates_[0-9]+|repeat_[0-9]+)$} [$inst getName]
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [load_pins [[$inst findITerm X] getNet]] {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  return $worst
}

# One size up for a tree buffer, which dont_touch holds otherwise; returns
# 0 at the largest size.
proc grow_buffer {inst} {
  variable tree_sizes
  set size [lsearch $tree_sizes [[$inst getMaster] getName]]
  if {$size >= [llength $tree_sizes] - 1} {
    return 0
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $tree_sizes $size+1]]
  $inst setDoNotTouch $held
  return 1
}

proc pin_slew {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

# Clusters of {x y item} points, cut at the longer side into parts of nearly
# equal count until each holds at most count points within span um.
proc clusters {points count span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total  [llength $points]
  if {$total <= $count && max($width, $height) <= $span} {
    return [list $points]
  }
  set parts [expr {max(2, ($total + $count - 1) / $count)}]
  set cut [expr {max(1, round(double($total) * ($parts / 2) / $parts))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  concat [clusters [lrange $sorted 0 $cut-1] $count $span] [clusters [lrange $sorted $cut end] $count $span]
}

# Member of a cluster nearest to its centroid; its cell stands in a row.
proc cluster_seat {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best {}
  set distance 1e12
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [lrange $point 0 1]
    }
  }
  return $best
}

# Center of the standard cell nearest to a point, for repeaters
proc cell_seat {x y} {
  variable row_seats
  set best {}
  set distance 1e12
  foreach seat $row_seats {
    lassign $seat cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $seat
    }
  }
  return $best
}

proc control_buffer {name seat loads {size 0}} {
  variable tree_sizes
  variable tree_cells
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $tree_sizes $size]]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign $seat x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend tree_cells $inst
  return $inst
}

# Buffers every trunk step on the way from a point to a load pin, along y
# first and then x; returns the pin that a driver at the point must reach.
proc repeat_path {prefix x0 y0 load} {
  variable trunk_step
  variable repeats
  lassign [cell_center [$load getInst]] x1 y1
  set rise   [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set steps  [expr {int(ceil($length / $trunk_step))}]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / $steps}]
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * max(0.0, $along - $rise)}]
    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * min($along, $rise)}]
    set inst [control_buffer ${prefix}_repeat_[incr repeats] [cell_seat $x $y] [list $load]]
    set load [$inst findITerm A]
  }
  return $load
}

# Tree for the loads of a net driven at a point. Each cluster of loads gets a
# buffer at the member nearest to its centroid, and the buffers of one level
# are the loads of the next; a lone buffer passes to the next level as it is. A load further than a trunk step from its buffer
# is reached through repeaters, as is the root from the driver. The clock tree
# stage copies local clock gates to the leaves of their trees, and each
# copy's test enable joins the original's net, so gates get leaves of their
# own, with the largest buffer, whose nets are left free for those copies.
# The register ahead of a gate's enable rides on the gate's leaf, since that
# stage places the regional gates' enable registers beside them.
# Returns the pin that the driver must reach and the counts for the report.
proc plan_tree {prefix net x y} {
  variable tree_levels
  variable gate_leaf
  variable repeats
  set beside_gate [dict create]
  foreach iterm [load_pins $net] {
    set gate [$iterm getInst]
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
    set driver [driver_inst [[$gate findITerm GATE] getNet]]
    while {$driver ne "NULL" && [regexp {__(inv|buf)_} [[$driver getMaster] getName]]} {
      set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    if {$driver ne "NULL"} {
      dict set beside_gate [$driver getName] [cell_center $gate]
    }
  }

  set points {}
  set gates {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend gates [list {*}[cell_center $inst] $iterm]
    } elseif {[dict exists $beside_gate [$inst getName]]} {
      lappend gates [list {*}[dict get $beside_gate [$inst getName]] $iterm]
    } else {
      lappend points [list {*}[cell_center $inst] $iterm]
    }
  }
  set sinks [expr {[llength $points] + [llength $gates]}]
  set first_repeat $repeats

  set gate_leaves {}
  if {[llength $gates]} {
    foreach group [clusters $gates {*}$gate_leaf] {
      set inst [control_buffer ${prefix}_gates_[llength $gate_leaves] [cluster_seat $group] \
        [lmap point $group { lindex $point 2 }] end]
      lappend gate_leaves [list {*}[cell_center $inst] [$inst findITerm A]]
    }
  }

  set counts {}
  set level 0
  while {1} {
    lassign [lindex $tree_levels [expr {min($level, [llength $tree_levels] - 1)}]] count span
    set groups [clusters $points $count $span]
    set points {}
    if {$level == 0} {
      set points $gate_leaves
    }
    set index 0
    foreach group $groups {
      if {$level > 0 && [llength $group] == 1} {
        lappend points [lindex $group 0]
        continue
      }
      set seat [cluster_seat $group]
      set loads [lmap point $group { repeat_path $prefix {*}$seat [lindex $point 2] }]
      set inst [control_buffer ${prefix}_tree_${level}_$index $seat $loads]
      lappend points [list {*}[cell_center $inst] [$inst findITerm A]]
      incr index
    }
    lappend counts $index
    incr level
    if {[llength $points] == 1} break
  }

  set head [repeat_path $prefix $x $y [lindex $points 0 2]]
  list $head [format "%6d sinks, buffers by level from the sinks %s, %d for clock gates, %d repeaters" \
    $sinks [join $counts " "] [llength $gate_leaves] [expr {$repeats - $first_repeat}]]
}

# Worst slew of a control's network, through its trees and the inverters and
# buffers on planned nets
proc control_slew {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set worst 0.0
  set pins 0
  set over 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [load_pins $net] {
      set slew [pin_slew $iterm]
      set worst [expr {max($worst, $slew)}]
      incr pins
      incr over [expr {$slew > 0.5}]
      set inst [$iterm getInst]
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      if {[is_tree_cell $inst] || ([regexp {__(inv|buf)_} [[$inst getMaster] getName]] && [$output isDoNotTouch])} {
        lappend pending $output
      }
    }
  }
  list $worst $pins $over
}

# The timer sees the controls' slew only with their case analysis removed.
proc report_slews {note} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  estimate_parasitics -placement
  set report [open $::env(FLOW_DIR)/reports/scan_tree.rpt a]
  foreach port {scan_en scan_mode} {
    lassign [control_slew $port] worst pins over
    puts $report [format "%-9s worst slew %.3f ns at ss over %d pins, %d over 0.5 ns, %s" $port $worst $pins $over $note]
  }
  close $report
  set_case_analysis 0 $controls
}

# ------------------------------------------------------------------------------
# Trees at placement
# ------------------------------------------------------------------------------

# A control's tree starts at a buffer by its pin. An inverter or buffer among
# its loads carries the control on, and the net that it drives gets a tree
# from a buffer beside it, unless its one load stands within a trunk step.
# The placement stage holds the controls' nets through its repair, so they
# are freed here.
proc build {} {
  variable trunk_step
  variable slew_aim
  variable tree_sizes
  variable row_seats
  variable repeats
  variable tree_cells
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set tree_cells {}
  set repeats    0
  set row_seats  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      lappend row_seats [cell_center $inst]
    }
  }

  set tops {}
  set summary {}
  foreach port {scan_en scan_mode} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pending [list [list $port [[$block findBTerm $port] getNet] $x $y]]
    set carried 0
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry prefix net x y
      unset_dont_touch [$net getName]
      set loads [load_pins $net]
      foreach iterm $loads {
        set inst [$iterm getInst]
        set output [output_net $inst]
        if {[regexp {__(inv|buf)_} [[$inst getMaster] getName]] && $output ne "NULL" && [llength [load_pins $output]]} {
          lappend pending [list ${port}_[incr carried] $output {*}[cell_center $inst]]
        }
      }

      if {$prefix ne $port && [llength $loads] == 1} {
        lassign [cell_center [[lindex $loads 0] getInst]] x1 y1
        if {abs($x1 - $x) + abs($y1 - $y) <= $trunk_step} {
          set_dont_touch [$net getName]
          lappend summary [format "%-11s %-10s one load beside its driver" $prefix [$net getName]]
          continue
        }
      }
      lassign [plan_tree $prefix $net $x $y] head counts
      set input [control_buffer ${prefix}_input [cell_seat $x $y] [list $head]]
      [$input findITerm A] connect $net
      set_dont_touch [$net getName]
      lappend tops $input
      lappend summary [format "%-11s %-10s %s" $prefix [$net getName] $counts]
    }
  }

  # Buffers are sized from the drivers down, depth by depth, so that each
  # sees its driver's final slew: one whose loads see more than the aim takes
  # the next size up, timed anew after each round. Further sweeps take up the
  # drivers that their larger loads pushed over.
  detailed_placement
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  estimate_parasitics -placement

  set depths {}
  set front $tops
  while {[llength $front]} {
    lappend depths $front
    set next {}
    foreach inst $front {
      foreach iterm [load_pins [[$inst findITerm X] getNet]] {
        if {[is_tree_cell [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  for {set sweep 0} {$sweep < 4} {incr sweep} {
    set sweep_grown 0
    foreach front $depths {
      for {set round 0} {$round < [llength $tree_sizes]} {incr round} {
        set grown 0
        foreach inst $front {
          if {[load_slew $inst] > $slew_aim} {
            incr grown [grow_buffer $inst]
          }
        }
        if {$grown == 0} break
        incr sweep_grown $grown
        estimate_parasitics -placement
      }
    }
    if {$sweep_grown == 0} break
  }
  set_case_analysis 0 $controls
  detailed_placement

  set_dont_touch [lmap inst $tree_cells { $inst getName }]
  foreach inst $tree_cells {
    set net [[$inst findITerm X] getNet]
    if {![string match *_gates_* [$inst getName]]} {
      set_dont_touch [$net getName]
    }
  }

  set sizes [dict create]
  foreach inst $tree_cells {
    dict incr sizes [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  }
  set report [open $::env(FLOW_DIR)/reports/scan_tree.rpt w]
  puts $report [join $summary \n]
  puts $report "buffer sizes: $sizes"
  close $report
  report_slews "legalized"
  puts [exec cat $::env(FLOW_DIR)/reports/scan_tree.rpt]
}

# ------------------------------------------------------------------------------
# Loads moved after placement
# ------------------------------------------------------------------------------

# A load further than a leaf's span from its leaf buffer moves to the nearest
# leaf of the same kind in the same tree, and a tree buffer whose loads then
# see more than the aim grows. The clock tree stage calls this once its own
# cells are placed; the gates' copies are made by then, so the gates' leaves
# are held as well.
proc mend {} {
  variable tree_levels
  variable slew_aim
  variable tree_sizes
  variable tree_cells
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(scan_(en|mode)(_[0-9]+)?_(tree_0|gates))_[0-9]+$} [$inst getName] -> tree]} {
      dict lappend leaves $tree [list {*}[cell_center $inst] $inst]
    }
  }

  set span  [lindex $tree_levels 0 1]
  set moved 0
  dict for {tree seats} $leaves {
    foreach seat $seats {
      lassign $seat lx ly leaf
      set net [[$leaf findITerm X] getNet]
      foreach iterm [load_pins $net] {
        lassign [cell_center [$iterm getInst]] x y
        if {abs($x - $lx) + abs($y - $ly) <= $span} continue
        set best $leaf
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        foreach other $seats {
          lassign $other ox oy candidate
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$d < $distance} {
            set distance $d
            set best $candidate
          }
        }
        if {$best eq $leaf} continue
        set target [[$best findITerm X] getNet]
        unset_dont_touch [list [$net getName] [$target getName]]
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
        [$iterm getInst] setDoNotTouch $held
        incr moved
      }
    }
    set_dont_touch [lmap seat $seats { [[[lindex $seat 2] findITerm X] getNet] getName }]
  }

  # Buffers left without loads go, up the tree.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_tree_cell $inst]} continue
      set net [[$inst findITerm X] getNet]
      if {[llength [load_pins $net]]} continue
      set input [[$inst findITerm A] getNet]
      unset_dont_touch [list [$net getName] [$input getName]]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set_dont_touch [$input getName]
      incr removed
      set found 1
    }
  }

  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  estimate_parasitics -placement
  set tree_cells [lmap inst [[ord::get_db_block] getInsts] { expr {[is_tree_cell $inst] ? $inst : [continue]} }]
  set grown 0
  for {set pass 0} {$pass < [llength $tree_sizes]} {incr pass} {
    set step 0
    foreach inst $tree_cells {
      if {[load_slew $inst] > $slew_aim} {
        incr step [grow_buffer $inst]
      }
    }
    if {$step == 0} break
    incr grown $step
    estimate_parasitics -placement
  }
  set_case_analysis 0 $controls
  if {$grown > 0} {
    detailed_placement
  }
  set note "$moved loads moved to a nearer leaf, $removed buffers without loads removed, $grown sizes up"
  puts "scan control trees: $note"
  report_slews "after the clock tree stage, $note"
}
}
