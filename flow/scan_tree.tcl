# ------------------------------------------------------------------------------
# scan_tree.tcl : buffer trees of the scan controls and synchronized resets
# ------------------------------------------------------------------------------

# Both modes hold the scan controls constant, so the timer sees no slew on
# their nets and the repairs pass them by, while sign-off judges that slew all
# the same. The synchronized resets are timed, but left to repair they grew
# chains of up to 27 buffers (run 56). The placement stage plans a tree for
# each of these nets, and for each net that a buffer or inverter carries it
# on to, with scan_tree::build once the loads are legalized. dont_touch keeps
# the trees through the later stages, and FIRM keeps their cells in place.
# The clock tree stage moves some loads afterwards; scan_tree::mend, called
# once its cells are placed, puts them back on a near leaf with room.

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

# Reset trees, which are timed, take fewer levels and longer steps.
variable timed_levels {
  {20    90}
  {8    300}
  {8   2600}
}
variable timed_step 300
variable leaf_limit [lindex $tree_levels 0 0]
variable leaf_span  [lindex $tree_levels 0 1]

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
  regexp {^(scan_(en|mode)|rst_[a-z]+)(_[0-9]+)?_(input|tree_[0-9]+_[0-9]+|gates_[0-9]+|repeat_[0-9]+)$} [$inst getName]
}

# Leaf buffers, by tree; the tree name is the leaf's name less its index.
proc leaf_tree {inst} {
  if {[regexp {^((scan_(en|mode)|rst_[a-z]+)(_[0-9]+)?_(tree_0|gates))_[0-9]+$} [$inst getName] -> tree]} {
    return $tree
  }
  return ""
}

# Loads of a leaf, antenna diodes aside
proc leaf_loads {net} {
  lmap iterm [load_pins $net] { expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm} }
}

# Second stage of each reset synchronizer, by reset name
proc reset_flops {} {
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_clocks\.u_rst_([a-z]+)\.stage2_q} [$inst getName] -> name]} {
      dict set flops $name $inst
    }
  }
  if {[dict size $flops] != 3} {
    error "found [dict size $flops] reset synchronizers, not 3"
  }
  return $flops
}

# Net that a load carries a control or reset on: the output of a buffer or
# inverter, and on a reset also that of a multiplexer which takes it on a
# data input (the synchronizers' scan bypass).
proc carried_net {iterm reset} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set output [output_net $inst]
  if {$output eq "NULL" || ![llength [load_pins $output]]} {
    return "NULL"
  }
  if {[regexp {__(clk)?(inv|buf)_} $master]} {
    return $output
  }
  if {$reset && [regexp {__mux2i?_} $master] && [[$iterm getMTerm] getName] in {A0 A1}} {
    return $output
  }
  return "NULL"
}

# Nets of the planned trees' networks, from each scan port and from each
# synchronizer's output, as {prefix net x y reset} with the driver's place
proc networks {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port {scan_en scan_mode} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    lappend roots [list $port [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0]
  }
  dict for {name flop} [reset_flops] {
    lappend roots [list rst_$name [[$flop findITerm Q] getNet] {*}[cell_center $flop] 1]
  }

  set found {}
  foreach root $roots {
    lassign $root base net x y reset
    set pending [list [list $base $net $x $y]]
    set carried 0
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lappend found [list {*}$entry $reset]
      foreach iterm [load_pins [lindex $entry 1]] {
        set output [carried_net $iterm $reset]
        if {$output ne "NULL"} {
          lappend pending [list ${base}_[incr carried] $output {*}[cell_center [$iterm getInst]]]
        }
      }
    }
  }
  return $found
}

# Held from the start of placement, so that its repair leaves them to build
proc hold_networks {} {
  variable leaf_limit
  set held {}
  foreach entry [networks] {
    lassign $entry prefix net x y reset
    if {!$reset || [llength [load_pins $net]] > $leaf_limit} {
      lappend held [$net getName]
    }
  }
  set_dont_touch $held
}

# Tree cells held in place once the placement is final. Later legalizations
# moved leaf buffers by up to 600 um from their loads (run 56), and the read
# registers of the memories take back their reserved places only at the end
# of placement.
proc hold_places {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_tree_cell $inst]} {
      $inst setPlacementStatus FIRM
    }
  }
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

# Centers of the placed standard cells, where a new buffer can stand, in
# bins of seat_bin um
variable seat_bin 50.0

proc find_seats {} {
  variable row_seats
  variable seat_bin
  set row_seats [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_ANTENNACELL}} {
      lassign [cell_center $inst] x y
      dict lappend row_seats "[expr {int($x / $seat_bin)}] [expr {int($y / $seat_bin)}]" [list $x $y]
    }
  }
}

# Center of the standard cell nearest to a point, searched ring by ring of
# bins; a seat beyond ring r lies at least r bins away.
proc cell_seat {x y} {
  variable row_seats
  variable seat_bin
  set bx [expr {int($x / $seat_bin)}]
  set by [expr {int($y / $seat_bin)}]
  set best {}
  set distance 1e12
  for {set ring 0} {$ring < 200} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $row_seats "$i $j"]} continue
        foreach seat [dict get $row_seats "$i $j"] {
          lassign $seat cx cy
          set d [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$d < $distance} {
            set distance $d
            set best $seat
          }
        }
      }
    }
    if {[llength $best] && $distance <= $ring * $seat_bin} break
  }
  return $best
}

# Centroid of a list of {x y ...}
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Moves a load pin onto a net; held cells and nets are freed for the move and
# held again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old  [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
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
    reconnect $iterm $net
  }
  lassign $seat x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend tree_cells $inst
  return $inst
}

# Memories, in um, for the paths below
proc macro_boxes {} {
  variable macro_boxes
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend macro_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / double($dbu)} }]
    }
  }
  return $macro_boxes
}

# Whether the straight leg from one point to another, along x or along y,
# crosses a memory
proc leg_blocked {xa ya xb yb} {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {max($xa, $xb) > $x0 && min($xa, $xb) < $x1 && max($ya, $yb) > $y0 && min($ya, $yb) < $y1} { return 1 }
  }
  return 0
}

# Corner points of a path from one point to another that goes round the
# memories: along y first and then x where that crosses none, else along x
# first, else along the shortest path on a grid of path_bin um cells that
# the memories close (the routes can pass no memory, since the memories
# close met1 to met4).
variable path_bin 20.0

proc path_points {x0 y0 x1 y1} {
  if {![leg_blocked $x0 $y0 $x0 $y1] && ![leg_blocked $x0 $y1 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  if {![leg_blocked $x0 $y0 $x1 $y0] && ![leg_blocked $x1 $y0 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  variable path_bin
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set nx [expr {int(ceil([$die xMax] / $dbu / $path_bin))}]
  set ny [expr {int(ceil([$die yMax] / $dbu / $path_bin))}]
  set closed [dict create]
  foreach box [macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    for {set i [expr {int($bx0 / $path_bin)}]} {$i <= int($bx1 / $path_bin)} {incr i} {
      for {set j [expr {int($by0 / $path_bin)}]} {$j <= int($by1 / $path_bin)} {incr j} {
        set cx [expr {($i + 0.5) * $path_bin}]
        set cy [expr {($j + 0.5) * $path_bin}]
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} { dict set closed "$i $j" 1 }
      }
    }
  }
  set start "[expr {int($x0 / $path_bin)}] [expr {int($y0 / $path_bin)}]"
  set goal  "[expr {int($x1 / $path_bin)}] [expr {int($y1 / $path_bin)}]"
  set from [dict create $start ""]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell eq $goal} break
    lassign $cell i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}] [expr {$j + $dj}]"
      lassign $next ni nj
      if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} continue
      if {[dict exists $from $next] || [dict exists $closed $next]} continue
      dict set from $next $cell
      lappend queue $next
    }
  }
  if {![dict exists $from $goal]} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set cells {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $from $cell]} {
    set cells [linsert $cells 0 $cell]
  }
  # corners of the cell path, with the true end points
  set points [list [list $x0 $y0]]
  set previous ""
  for {set k 1} {$k < [llength $cells] - 1} {incr k} {
    lassign [lindex $cells [expr {$k - 1}]] ai aj
    lassign [lindex $cells [expr {$k + 1}]] bi bj
    if {$ai != $bi && $aj != $bj} {
      lassign [lindex $cells $k] i j
      lappend points [list [expr {($i + 0.5) * $path_bin}] [expr {($j + 0.5) * $path_bin}]]
    }
  }
  lappend points [list $x1 $y1]
  return $points
}

# Point at a length along a path of corner points
proc point_along {points along} {
  set done 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] xa ya
    lassign [lindex $points $k] xb yb
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$done + $leg >= $along && $leg > 0} {
      set f [expr {($along - $done) / $leg}]
      return [list [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
    }
    set done [expr {$done + $leg}]
  }
  return [lindex $points end]
}

# Buffers every trunk step on the way from a point to a load pin, along y
# first and then x; returns the pin that a driver at the point must reach.
# A straight step across a memory row leaves its route to go round the
# memory through a channel: in run 67 repeaters of the scan enable stood 446
# to 451 um apart across the north memories, and their routes took 1,401 to
# 2,471 um (0.52 to 0.81 ns at ss in sign-off). Steps along the paths round
# the memories (path_points), with no repeater where no seat lies within
# half a step, raised global routing's overflow from 3,042 to 3,949 and
# left its slack after repair at -0.387 ns against +0.073 ns in trial g2
# of run 68 (one build each; builds that differ by one register have
# differed by 0.34 ns there), so the steps stay straight, and the routing
# stage's slew ECO (flow/slew_eco.tcl) puts a repeater midway on such
# routes.
proc repeat_path {prefix x0 y0 load {step 0}} {
  variable trunk_step
  variable repeats
  if {$step == 0} {
    set step $trunk_step
  }
  lassign [cell_center [$load getInst]] x1 y1
  set rise   [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set steps  [expr {int(ceil($length / $step))}]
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

# Tree of a reset, which is timed. It is clustered from the loads up as
# above, with wider groups higher up (timed_levels), and then built from the
# root down: each buffer stands at the point of its loads' bounding box
# nearest to the buffer above it. The boxes nest, so the path from the driver
# to every load is no longer than the direct one; buffers on members nearest
# to their clusters' centroids took one reset over 3 mm of the die (24 cells
# and 6.5 ns on the placement). Returns as plan_tree does.
proc plan_timed {prefix net x y} {
  variable timed_levels
  variable timed_step
  variable repeats
  variable names
  set nodes [lmap iterm [load_pins $net] { list {*}[cell_center [$iterm getInst]] load $iterm }]
  set sinks [llength $nodes]
  set first_repeat $repeats
  set level 0
  while {$level == 0 || [llength $nodes] > 1} {
    lassign [lindex $timed_levels [expr {min($level, [llength $timed_levels] - 1)}]] count span
    set next {}
    foreach group [clusters $nodes $count $span] {
      if {$level > 0 && [llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set box {1e12 1e12 -1e12 -1e12}
      foreach node $group {
        lassign $box x0 y0 x1 y1
        if {[lindex $node 2] eq "load"} {
          lassign $node nx ny
          set inner [list $nx $ny $nx $ny]
        } else {
          set inner [lindex $node 4]
        }
        set box [list [expr {min($x0, [lindex $inner 0])}] [expr {min($y0, [lindex $inner 1])}] \
          [expr {max($x1, [lindex $inner 2])}] [expr {max($y1, [lindex $inner 3])}]]
      }
      lappend next [list {*}[centroid $group] group $group $box $level]
    }
    set nodes $next
    incr level
  }

  set names [dict create]
  set head [build_timed $prefix [lindex $nodes 0] $x $y]
  set head [repeat_path $prefix $x $y $head $timed_step]
  set counts [lmap level [lsort -integer [dict keys $names]] { dict get $names $level }]
  list $head [format "%6d sinks, buffers by level from the sinks %s, %d repeaters" \
    $sinks [join $counts " "] [expr {$repeats - $first_repeat}]]
}

proc build_timed {prefix node x y} {
  variable timed_step
  variable names
  lassign $node - - - children box level
  lassign $box x0 y0 x1 y1
  set seat [cell_seat [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  set loads {}
  foreach child $children {
    if {[lindex $child 2] eq "load"} {
      lappend loads [repeat_path $prefix {*}$seat [lindex $child 3] $timed_step]
    } else {
      lappend loads [repeat_path $prefix {*}$seat [build_timed $prefix $child {*}$seat] $timed_step]
    }
  }
  dict incr names $level
  set inst [control_buffer ${prefix}_tree_${level}_[expr {[dict get $names $level] - 1}] $seat $loads]
  $inst findITerm A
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

# A control's tree starts at a buffer by its pin, and a reset's at a buffer
# beside its synchronizer. A buffer or inverter among its loads carries it
# on, as does the bypass multiplexer of a reset, and the net that it drives
# gets a tree from a buffer beside it, unless its one load stands within a
# trunk step. A net of a reset with no more loads than a leaf takes is left
# to repair. The placement stage holds these nets through its repair, so
# they are freed here.
proc build {} {
  variable trunk_step
  variable slew_aim
  variable tree_sizes
  variable leaf_limit
  variable repeats
  variable tree_cells
  set block [ord::get_db_block]
  set tree_cells {}
  set repeats    0
  find_seats

  set tops {}
  set summary {}
  foreach entry [networks] {
    lassign $entry prefix net x y reset
    unset_dont_touch [$net getName]
    set loads [load_pins $net]
    if {$reset && [llength $loads] <= $leaf_limit} {
      lappend summary [format "%-11s %-10s %6d sinks, left to repair" $prefix [$net getName] [llength $loads]]
      continue
    }
    if {!$reset && ![llength [$net getBTerms]] && [llength $loads] == 1} {
      lassign [cell_center [[lindex $loads 0] getInst]] x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) <= $trunk_step} {
        set_dont_touch [$net getName]
        lappend summary [format "%-11s %-10s one load beside its driver" $prefix [$net getName]]
        continue
      }
    }

    # Logic that takes a reset as data (port handshakes, crossings) leads to
    # ports and registers with budgets that a tree's depth would break (the
    # ready ports missed by 4 ns behind it). It is driven from a buffer
    # beside the driver, whose net is left to the timing repair.
    set logic {}
    foreach iterm $loads {
      if {$reset && [[$iterm getMTerm] getName] ni {RESET_B SET_B} && [carried_net $iterm 1] eq "NULL"} {
        lappend logic $iterm
      }
    }
    if {[llength $logic]} {
      set logic [control_buffer ${prefix}_logic [cell_seat $x $y] $logic]
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $logic]
    }

    if {$reset} {
      lassign [plan_timed $prefix $net $x $y] head counts
    } else {
      lassign [plan_tree $prefix $net $x $y] head counts
    }
    set input [control_buffer ${prefix}_input [cell_seat $x $y] [list $head]]
    [$input findITerm A] connect $net
    if {[llength $logic]} {
      [$logic findITerm A] connect $net
    }
    set_dont_touch [$net getName]
    lappend tops $input
    lappend summary [format "%-11s %-10s %s" $prefix [$net getName] $counts]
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
  report_leaves "legalized"
  report_resets "legalized"
  puts [exec cat $::env(FLOW_DIR)/reports/scan_tree.rpt]
}

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

# Loads of the leaves, by kind of tree
proc leaf_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set tree [leaf_tree $inst]
    if {$tree eq ""} continue
    set kind [expr {[string match scan_* $tree] ? "scan" : "reset"}]
    dict lappend counts $kind [list [llength [leaf_loads [[$inst findITerm X] getNet]]] [$inst getName]]
  }
  return $counts
}

proc report_leaves {note} {
  variable leaf_limit
  set report [open $::env(FLOW_DIR)/reports/scan_tree.rpt a]
  dict for {kind entries} [leaf_counts] {
    set sorted [lsort -integer -decreasing -index 0 $entries]
    set over [llength [lmap entry $sorted { expr {[lindex $entry 0] > $leaf_limit ? 1 : [continue]} }]]
    puts $report [format "%-9s %5d leaves, most loads %3d (%s), %d over %d, %s" $kind [llength $sorted] \
      {*}[lindex $sorted 0] $over $leaf_limit $note]
  }
  close $report
}

# Stops the flow where a leaf drives more loads than the trees allow.
proc check_leaves {} {
  variable leaf_limit
  set over {}
  dict for {kind entries} [leaf_counts] {
    foreach entry $entries {
      if {[lindex $entry 0] > $leaf_limit} {
        lappend over $entry
      }
    }
  }
  if {[llength $over]} {
    set worst [lrange [lsort -integer -decreasing -index 0 $over] 0 4]
    error "[llength $over] leaves of the planned trees drive more than $leaf_limit loads: [join $worst {, }]"
  }
  puts "leaves of the planned trees within $leaf_limit loads"
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
  set pin [pin_of $iterm]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Each reset's network from its synchronizer: buffers and inverters, the
# most of them on the way to one load, worst slew, the latest load after the
# synchronizer's output, and recovery and removal slack at the flops.
proc report_resets {note} {
  set report [open $::env(FLOW_DIR)/reports/scan_tree.rpt a]
  dict for {name flop} [reset_flops] {
    set output [$flop findITerm Q]
    set start [pin_arrival $output]
    set pending [list [list [$output getNet] 0]]
    set cells 0
    set depth 0
    set loads 0
    set slew 0.0
    set delay 0.0
    set latest ""
    set recovery 1e9
    set removal 1e9
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net level
      foreach iterm [leaf_loads $net] {
        set slew [expr {max($slew, [pin_slew $iterm])}]
        set carried [carried_net $iterm 1]
        if {$carried ne "NULL"} {
          set buffer [regexp {__(clk)?(inv|buf)_} [[[$iterm getInst] getMaster] getName]]
          incr cells $buffer
          lappend pending [list $carried [expr {$level + $buffer}]]
          continue
        }
        incr loads
        set depth [expr {max($depth, $level)}]
        set arrival [expr {[pin_arrival $iterm] - $start}]
        if {$arrival > $delay} {
          set delay $arrival
          set latest [[$iterm getInst] getName]
        }
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          set pin [pin_of $iterm]
          set recovery [expr {min($recovery, [get_property $pin slack_max])}]
          set removal  [expr {min($removal, [get_property $pin slack_min])}]
        }
      }
    }
    puts $report [format "rst_%-5s %5d loads, %3d buffers and inverters, depth %2d, slew %.3f ns, %.3f ns to %s, recovery %+.3f ns, removal %+.3f ns, %s" \
      $name $loads $cells $depth $slew $delay $latest $recovery $removal $note]
  }
  close $report
}

# ------------------------------------------------------------------------------
# Loads moved after placement
# ------------------------------------------------------------------------------

# A load further than a leaf's span from its leaf buffer, or beyond the
# leaf's limit counted from its nearest load, moves to the nearest leaf of the
# same tree that has room within the span. Moving to the nearest leaf alone
# put 25 loads on one leaf by the APB bus (run 56, 0.70 ns at ss in sign-off).
# Loads that find no such leaf are clustered, and each cluster gets a new
# leaf beside it, fed from the net that feeds the nearest leaf. A tree buffer
# whose loads then see more than the aim grows. The clock tree stage calls
# this once its own cells are placed; the gates' copies are made by then, so
# the gates' leaves are held as well.
proc mend {} {
  variable leaf_limit
  variable leaf_span
  variable slew_aim
  variable tree_sizes
  variable tree_cells
  variable repeats
  set block [ord::get_db_block]
  find_seats
  set tree_cells {}
  set repeats 0
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set tree [leaf_tree $inst]
    if {$tree ne ""} {
      dict lappend leaves $tree $inst
    }
    if {[is_tree_cell $inst] && [regexp {_repeat_([0-9]+)$} [$inst getName] -> index]} {
      set repeats [expr {max($repeats, $index)}]
    }
  }

  set moved 0
  set new_leaves 0
  dict for {tree insts} $leaves {
    set count [dict create]
    set leaving {}
    set last 0
    foreach leaf $insts {
      regexp {_([0-9]+)$} [$leaf getName] -> index
      set last [expr {max($last, $index)}]
      lassign [cell_center $leaf] lx ly
      set loads {}
      foreach iterm [leaf_loads [[$leaf findITerm X] getNet]] {
        lassign [cell_center [$iterm getInst]] x y
        lappend loads [list [expr {abs($x - $lx) + abs($y - $ly)}] $x $y $iterm]
      }
      set kept 0
      foreach load [lsort -real -index 0 $loads] {
        if {[lindex $load 0] <= $leaf_span && $kept < $leaf_limit} {
          incr kept
        } else {
          lappend leaving [lrange $load 1 3]
        }
      }
      dict set count $leaf $kept
    }

    set orphans {}
    foreach load $leaving {
      lassign $load x y iterm
      set best "NULL"
      set distance $leaf_span
      foreach leaf $insts {
        if {[dict get $count $leaf] >= $leaf_limit} continue
        lassign [cell_center $leaf] lx ly
        set d [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$d <= $distance} {
          set distance $d
          set best $leaf
        }
      }
      if {$best eq "NULL"} {
        lappend orphans $load
        continue
      }
      reconnect $iterm [[$best findITerm X] getNet]
      dict incr count $best
      incr moved
    }
    if {![llength $orphans]} continue

    regexp {^(.*)_(tree_0|gates)$} $tree -> prefix
    foreach group [clusters $orphans $leaf_limit $leaf_span] {
      set seat [cluster_seat $group]
      set nearest "NULL"
      set distance 1e12
      foreach leaf $insts {
        lassign [cell_center $leaf] lx ly
        set d [expr {abs([lindex $seat 0] - $lx) + abs([lindex $seat 1] - $ly)}]
        if {$d < $distance} {
          set distance $d
          set nearest $leaf
        }
      }
      set feed [[$nearest findITerm A] getNet]
      set leaf [control_buffer ${tree}_[incr last] $seat [lmap point $group { lindex $point 2 }]]
      set driver [driver_inst $feed]
      lassign [cell_center [expr {$driver eq "NULL" ? $nearest : $driver}]] fx fy
      reconnect [repeat_path $prefix $fx $fy [$leaf findITerm A]] $feed
      incr moved [llength $group]
      incr new_leaves
    }
  }
  set added $tree_cells

  # Buffers left without loads go, up the tree.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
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
  set tree_cells [lmap inst [$block getInsts] { expr {[is_tree_cell $inst] ? $inst : [continue]} }]
  set grown {}
  for {set pass 0} {$pass < [llength $tree_sizes]} {incr pass} {
    set step 0
    foreach inst $tree_cells {
      if {[load_slew $inst] > $slew_aim && [grow_buffer $inst]} {
        lappend grown $inst
        incr step
      }
    }
    if {$step == 0} break
    estimate_parasitics -placement
  }
  set_case_analysis 0 $controls

  # New and grown cells are made legal, and then held in place like the rest.
  set changed [lsort -unique [concat $added $grown]]
  if {[llength $changed]} {
    foreach inst $changed {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $changed {
      $inst setPlacementStatus FIRM
    }
  }
  foreach inst $tree_cells {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  set note [format "%d loads moved, %d new leaves, %d cells added, %d removed, %d sizes up" \
    $moved $new_leaves [llength $added] $removed [llength $grown]]
  puts "planned trees: $note"
  report_slews "after the clock tree stage, $note"
  report_leaves "after the clock tree stage"
  report_resets "after the clock tree stage"
}
}
