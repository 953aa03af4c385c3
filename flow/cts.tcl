# ------------------------------------------------------------------------------
# cts.tcl : planned clk_core trunk, regional gates and clock trees
# ------------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(PLACE_DIR)/placed.odb

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# Clock nets are estimated on the layers they are routed on, met3 and met4.
# With the platform's values the sinks come later on sign-off's extraction
# than on these estimates. The capacitance of both layers is scaled by the
# factor that make clock_calibration measures on the planned tree, which
# brings the mean error of the sinks near zero.
# Signal nets are estimated on met1's values and are left as they are.
set clock_wire_scale 1.34

proc read_clock_timing {} {
  read_timing
  set_layer_rc -layer met3 -capacitance [expr {2.14962e-4 * $::clock_wire_scale}] -resistance 1.567e-4
  set_layer_rc -layer met4 -capacitance [expr {1.48128e-4 * $::clock_wire_scale}] -resistance 1.567e-4
}

read_clock_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc um {value} {
  expr {double($value) / $::dbu}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts] / $::dbu}] [expr {$y / [llength $insts] / $::dbu}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}


# Clock buffer or inverter of the trunk at a place, driven by a given net;
# returns its output net.
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  place_at $inst $x $y
  lappend ::trunk_cells $inst
  return $output
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves loads onto a net; cells and nets held against repair are freed for
# the move and held again after it.
proc move_loads {iterms net} {
  foreach iterm $iterms {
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
}

set db [ord::get_db]
set trunk_cells {}

# ------------------------------------------------------------------------------
# Regions and their gates
# ------------------------------------------------------------------------------

# The four regional gates stand side by side at the middle of the core, where
# the trunk ends, each with its enable register beside it so the enable wire
# is direct. Every region reaches all corners of the die (capture and filter
# read all eight sample banks), so the middle is the point from which the
# farthest sink of any region is nearest.
set regions {capture solve filter output}

set core    [$block getCoreArea]
set split_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set split_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$split_x > [um [$box xMin]] && $split_x < [um [$box xMax]] && $split_y > [um [$box yMin]] && $split_y < [um [$box yMax]]} {
    error "the middle of the core ($split_x, $split_y) lies on [$inst getName]"
  }
}

# Each enable register stands west of its gate, and the buffer that takes
# the register's scan output west of the register, so the held enable net
# stays a few microns long.
source flow/enable_check.tcl
set regional_gates [regional_gates $block]
set gates {}
set row 0
foreach region $regions {
  if {![dict exists $regional_gates $region]} {
    error "no regional gate of the $region region was found"
  }
  set gate [dict get $regional_gates $region]
  set enable [[$gate findITerm GATE] getNet]
  if {$enable eq "NULL" || [driver_of $enable] eq "NULL"} {
    error "the $region gate's GATE pin has no driver"
  }
  set register [[driver_of $enable] getInst]
  set x $split_x
  set y [expr {$split_y + ($row - 1.5) * 10.88}]
  place_at $gate $x $y
  set offset 0.0
  set beside [list $register]
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && $inst ne $register} { lappend beside $inst }
  }
  foreach inst $beside {
    set offset [expr {$offset + [um [[$inst getMaster] getWidth]] + 1.0}]
    place_at $inst [expr {$x - 3.0 - $offset}] $y
  }
  dict set gates $region [list $gate [list $register] $x $y]
  puts [format "region %-8s gate at (%7.1f, %7.1f)  enable from %s (%s), net also to %s" $region $x $y \
    [$register getName] [[$register getMaster] getName] [join [lmap inst [lrange $beside 1 end] { $inst getName }] ", "]]
  incr row
}

# ------------------------------------------------------------------------------
# Trunk from the north pin
# ------------------------------------------------------------------------------

# The trunk runs down the channel between the two north macro columns that
# flank the clock pin, to the channel's mouth in the middle band, and from
# there to the gates in the middle of the core.
set port     [$block findBTerm clk_core]
set port_net [$port getNet]
set pin_box  [$port getBBox]
set pin_x    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_top [um [$core yMax]]
set middle   [um [expr {([$core yMin] + [$core yMax]) / 2}]]

set channel_west -1e9
set channel_east 1e9
set mouth 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] < $middle} continue
  set mouth [expr {min($mouth, [um [$box yMin]])}]
  if {[um [$box xMax]] <= $pin_x + 1} { set channel_west [expr {max($channel_west, [um [$box xMax]])}] }
  if {[um [$box xMin]] >= $pin_x - 1} { set channel_east [expr {min($channel_east, [um [$box xMin]])}] }
}
set channel_x [expr {($channel_west + $channel_east) / 2}]
puts [format "trunk channel %.1f to %.1f um, mouth at y %.1f um, split at (%.1f, %.1f)" $channel_west $channel_east $mouth $split_x $split_y]

# Loads of the port: regional gates and always-on registers
set always_on {}
set gate_clocks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gate_clocks $iterm
  } else {
    lappend always_on $iterm
  }
}

# Four inverters, at the top of the channel, halfway down it, at its mouth
# and beside the gates, carry the edge to the split; inverters are faster
# than buffers on these long wires, and every sink's edge passes this part.
# The always-on branch starts from its own buffer there.
set trunk_master sky130_fd_sc_hd__clkinv_16
set net $port_net
set net [trunk_buffer clk_trunk_0 $trunk_master $channel_x [expr {$core_top - 10}] $net]
set net [trunk_buffer clk_trunk_1 $trunk_master $channel_x [expr {($core_top + $mouth) / 2}] $net]
set net [trunk_buffer clk_trunk_mouth $trunk_master $channel_x [expr {$mouth - 12}] $net]
set net [trunk_buffer clk_trunk_split $trunk_master [expr {$split_x + 15}] $split_y $net]
set always_net [trunk_buffer clk_split_always sky130_fd_sc_hd__clkbuf_16 [expr {$split_x + 30}] $split_y $net]

move_loads $gate_clocks $net
move_loads $always_on $always_net

# ------------------------------------------------------------------------------
# Legal places for the planned cells
# ------------------------------------------------------------------------------

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
set planned $trunk_cells
dict for {region entry} $gates {
  lappend planned [lindex $entry 0] {*}[lindex $entry 1]
}
foreach inst $planned {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %-36s %-28s (%7.1f, %7.1f)" [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
}
set_dont_touch [lmap inst $planned { $inst getName }]

foreach inst $trunk_cells {
  set_dont_touch [[[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] getName]
}
set_dont_touch [$port_net getName]

# ------------------------------------------------------------------------------
# Planned trees below the gates
# ------------------------------------------------------------------------------

# Below each regional gate, and below the always-on buffer, the tree is built
# here rather than by the tree builder, which on this die wandered between
# the memory columns, with paths of unequal length.
# Every sink sees the same cells: a root inverter beside the gate, seven
# levels of inverters that each split their leaf drivers in two, then one
# leaf driver, which is either a local clock gate or a leaf buffer for up to
# 12 sinks that have no local gate. Leaves span at most 100 um, which holds
# sign-off's 150 ps at the registers at tt; leaves of 16 sinks over 150 um
# on a clkbuf_4 broke it.
set tree_depth     7
set upper_levels   3
set leaf_size      12
set leaf_master    sky130_fd_sc_hd__clkbuf_8
set upper_master   sky130_fd_sc_hd__clkinv_16
set lower_master   sky130_fd_sc_hd__clkinv_16

# Memories and the hard blockages of the channels between them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_gate_master {name} {
  regexp {sdlclkp|dlclkp} $name
}

proc blocked {x y} {
  set margin 4.0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return $box }
  }
  if {$x < $::core_x0 || $x > $::core_x1 || $y < $::core_y0 || $y > $::core_y1} { return core }
  return {}
}

# A point on a memory or a channel moves to the nearest free place beside it.
# A point beyond the core is first brought to its edge: a retry offset put a
# tree cell by the north edge 24 um outside it, where every search direction
# crossed the memories or the core's edge.
proc clear_point {x y} {
  set x [expr {min(max($x, $::core_x0), $::core_x1)}]
  set y [expr {min(max($y, $::core_y0), $::core_y1)}]
  set box [blocked $x $y]
  if {![llength $box]} { return [list $x $y] }
  set margin 4.5
  set best {}
  for {set reach 5.0} {$reach < 800} {set reach [expr {$reach * 1.3}]} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      set mx [expr {$x + $dx * $reach}]
      set my [expr {$y + $dy * $reach}]
      if {![llength [blocked $mx $my]]} {
        return [list $mx $my]
      }
    }
  }
  error "no free place near ($x, $y)"
}

set core_x0 [expr {[um [$core xMin]] + 5}]
set core_y0 [expr {[um [$core yMin]] + 5}]
set core_x1 [expr {[um [$core xMax]] - 5}]
set core_y1 [expr {[um [$core yMax]] - 5}]

proc item_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc span {items} {
  if {![llength $items]} { return 0.0 }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halves of a list of items {x y ...}: of the cuts between 15% and 85% of the
# items along either side, the one whose halves span least, with a charge for
# uneven halves. The cut then follows a channel or a row of memories where
# the items lie on both sides of it, rather than putting both sides under one
# branch.
proc halves {items} {
  set count [llength $items]
  if {$count < 2} { return [list $items {}] }
  set best {}
  set whole [span $items]
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $items]
    foreach share {0.15 0.2 0.25 0.3 0.35 0.4 0.45 0.5 0.55 0.6 0.65 0.7 0.75 0.8 0.85} {
      set cut [expr {max(1, min($count - 1, int(round($count * $share))))}]
      set low  [lrange $sorted 0 [expr {$cut - 1}]]
      set high [lrange $sorted $cut end]
      set cost [expr {[span $low] + [span $high] + 0.5 * $whole * abs($share - 0.5)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $low $high]
      }
    }
  }
  lrange $best 1 2
}

proc groups_of {items parts} {
  set groups [list $items]
  while {[llength $groups] < $parts} {
    set next {}
    foreach group $groups {
      if {[llength $group] < 2} {
        lappend next $group
      } else {
        lappend next {*}[halves $group]
      }
    }
    if {[llength $next] == [llength $groups]} break
    set groups $next
  }
  lmap group $groups { expr {[llength $group] ? $group : [continue]} }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

proc tree_buffer {name master x y input} {
  lassign [clear_point $x $y] x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$inst findITerm A] connect $input
  $input setDoNotTouch $held
  [output_of $inst] connect $output
  place_at $inst $x $y
  lappend ::planned_cells $inst
  lappend ::planned_nets $output
  return $output
}

# The levels are planned from the leaf drivers up: a cell of the last level
# stands at the centroid of the drivers it feeds, and every other cell midway
# between the two cells it feeds, so both branches below a cell are alike.
# Items are leaf drivers {x y iterm}; a plan is {x y children} or, at the
# last level, {x y items}.
proc plan_levels {items level} {
  if {$level == $::tree_depth} {
    return [list {*}[clear_point {*}[item_centroid $items]] $items]
  }
  set children [lmap group [groups_of $items 2] { plan_levels $group [expr {$level + 1}] }]
  list {*}[clear_point {*}[item_centroid $children]] $children
}

proc build_levels {name net plan level} {
  lassign $plan x y below
  set master [expr {$level <= $::upper_levels ? $::upper_master : $::lower_master}]
  set output [tree_buffer $name $master $x $y $net]
  lappend ::level_nets($level) $output
  if {$level == $::tree_depth} {
    move_loads [lmap item $below { lindex $item 2 }] $output
    return
  }
  set index 0
  foreach child $below {
    build_levels ${name}_$index $output $child [expr {$level + 1}]
    incr index
  }
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

# Sinks in clusters of up to leaf_size within gate_span, each cluster on a
# leaf buffer at its centroid; returns the leaf buffers' inputs as items.
proc leaf_buffers {name sinks} {
  set clusters [list $sinks]
  set done {}
  while {[llength $clusters]} {
    set clusters [lassign $clusters cluster]
    if {[llength $cluster] < 2 || ([llength $cluster] <= $::leaf_size && [span $cluster] <= $::gate_span)} {
      lappend done $cluster
    } else {
      lappend clusters {*}[halves $cluster]
    }
  }
  set items {}
  set index 0
  foreach cluster $done {
    lassign [item_centroid $cluster] x y
    lassign [clear_point $x $y] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $::leaf_master] ${name}_leaf_$index]
    set output [odb::dbNet_create $::block ${name}_leaf_${index}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    move_loads [lmap item $cluster { lindex $item 2 }] $output
    place_at $inst $x $y
    lappend ::planned_cells $inst
    lappend ::planned_nets $output
    lappend items [list $x $y [$inst findITerm A]]
    lappend ::leaf_drivers [$inst findITerm A]
    incr index
  }
  return $items
}

# A local gate whose registers lie far apart, or that clocks more than
# gate_size of them, gets a copy for each group of them, each copy beside its
# group with the same enable and test enable, since one gate driving
# registers 1 mm apart gave a 1.8 ns edge. The gates take the strongest size,
# near the leaf buffers' delay; at that size 12 to 15 registers within 70 um
# read 158 to 178 ps at their clock pins at tt against sign-off's 150 ps
# (run 47), so a gate clocks 8 at most. Returns the items of the gate and its
# copies.
set gate_span   100.0
set gate_size   8
set gate_master sky130_fd_sc_hd__sdlclkp_4

proc split_gate {x y clock_pin} {
  set gate [$clock_pin getInst]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list {*}[iterm_xy $iterm] $iterm] }
  }
  set groups [list $sinks]
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {([span $group] <= $::gate_span && [llength $group] <= $::gate_size) || [llength $group] < 2} {
      lappend done $group
    } else {
      lappend groups {*}[halves $group]
    }
  }
  set items {}
  set index 0
  foreach group $done {
    lassign [clear_point {*}[item_centroid $group]] gx gy
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $::block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_loads [lmap item $group { lindex $item 2 }] $net
      lappend ::planned_nets $net
    }
    $copy swapMaster [$::db findMaster $::gate_master]
    place_at $copy $gx $gy
    lappend ::planned_cells $copy
    lappend items [list $gx $gy [$copy findITerm CLK]]
    lappend ::leaf_drivers [$copy findITerm CLK]
    incr index
  }
  if {$index > 1} {
    puts [format "gate %-20s %3d registers, %d copies" [$gate getName] [llength $sinks] [expr {$index - 1}]]
  }
  return $items
}

set planned_cells {}
set planned_nets  {}
set leaf_drivers  {}
array set level_nets {}

set roots {}
dict for {region entry} $gates {
  set gate [lindex $entry 0]
  dict set roots $region [list [[$gate findITerm GCLK] getNet] [center_of $gate]]
}
dict set roots always_on [list $always_net [center_of [$block findInst clk_split_always]]]

# The clk_core trees are either the matched levels of the specification's
# clock structure section (clock_tree matched, the default), planned by
# flow/clock_plan.py from the leaf drivers, or the bisected levels of
# release 1.1 (clock_tree bisected), kept for comparison.
set clock_tree $::env(CLOCK_TREE)
if {$clock_tree ni {matched bisected}} {
  error "CLOCK_TREE is $clock_tree, not matched or bisected"
}
puts "clk_core tree: $clock_tree"

set region_items {}
dict for {region entry} $roots {
  lassign $entry net position
  set gate_items {}
  set sink_items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_gate_master $master]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [is_gate_master [[[$load getInst] getMaster] getName]]} {
          error "gate [$inst getName] drives another gate, [[$load getInst] getName]"
        }
      }
      lappend gate_items [list {*}[center_of $inst] $iterm]
    } else {
      lappend sink_items [list {*}[iterm_xy $iterm] $iterm]
    }
  }
  set gate_items [lmap item $gate_items { split_gate {*}$item }]
  set gate_items [concat {*}$gate_items]
  set items [concat $gate_items [leaf_buffers clk_$region $sink_items]]
  dict set region_items $region $items
  puts [format "tree %-10s %5d sinks, %3d local gates, %4d leaf drivers" $region [llength $sink_items] \
    [llength $gate_items] [llength $items]]
  if {$clock_tree eq "bisected"} {
    lassign $position x y
    set root [tree_buffer clk_${region}_root $upper_master [expr {$x + 8}] $y $net]
    set index 0
    foreach child [lindex [plan_levels $items 0] 2] {
      build_levels clk_${region}_$index $root $child 1
      incr index
    }
  }
}

# Matched levels. Each row gives a level's route length from its parent
# (um), the tolerance on it, the most children of one node, the share of the
# lower levels' reach counted when children are picked, and the inverter that
# drives the level's wire from the parent's place. The tap's inverter drives
# its leaf drivers within tap_reach. Every clk_core sink so passes the trunk,
# its regional gate, six inverters and one leaf driver (specification, clock
# structure section).
set matched_levels {
  {640 50 4  0.90 sky130_fd_sc_hd__clkinv_16}
  {640 50 4  0.90 sky130_fd_sc_hd__clkinv_16}
  {640 50 4  0.90 sky130_fd_sc_hd__clkinv_16}
  {320 25 8  0.95 sky130_fd_sc_hd__clkinv_16}
  {160 15 10 1.00 sky130_fd_sc_hd__clkinv_8}
}
set tap_master sky130_fd_sc_hd__clkinv_8
set tap_reach  100
set tap_items  12
set long_level 450

proc json_box {box} {
  format {[%.2f, %.2f, %.2f, %.2f]} {*}$box
}

proc plan_matched {} {
  set route_blocks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend route_blocks [json_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
    }
  }
  set cell_blocks [lmap box $::macro_boxes { json_box $box }]
  # The mouths of the channels between memory columns carry the scan, reset
  # and signal nets into the rows; tree nodes stand clear of them, since a
  # trial with nodes there sent a scan enable repeater's net round the
  # congestion on 2,415 um of wire where 935 um had served (run 70).
  set macros [lsort -real -index 0 [lmap inst [$::block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]] : [continue]}
  }]]
  foreach left $macros {
    foreach right $macros {
      lassign $left lx0 ly0 lx1 ly1
      lassign $right rx0 ry0 rx1 ry1
      set gap [expr {$rx0 - $lx1}]
      if {$gap <= 0 || $gap > 150 || min($ly1, $ry1) - max($ly0, $ry0) < 100} continue
      foreach y [list [expr {max($ly0, $ry0)}] [expr {min($ly1, $ry1)}]] {
        lappend cell_blocks [json_box [list [expr {$lx1 - 40}] [expr {$y - 80}] [expr {$rx0 + 40}] [expr {$y + 80}]]]
      }
    }
  }
  set levels [lmap row $::matched_levels {
    lassign $row length tolerance fanout share
    format {{"length": %s, "tolerance": %s, "fanout": %s, "reach_share": %s}} $length $tolerance $fanout $share
  }]
  set trees {}
  dict for {region items} $::region_items {
    lassign [lindex [dict get $::roots $region] 1] x y
    set points [lmap item $items { format {[%.2f, %.2f]} [lindex $item 0] [lindex $item 1] }]
    lappend trees [format {{"name": "%s", "root": [%.2f, %.2f], "items": [%s]}} $region $x $y [join $points ", "]]
  }
  set core [$::block getCoreArea]
  set input $::env(CTS_DIR)/clock_plan.json
  set file [open $input w]
  puts $file [format {{"core": %s, "route_blocks": [%s], "cell_blocks": [%s], "levels": [%s], "tap_reach": %s, "tap_items": %s, "long_level": %s, "trees": [%s]}} \
    [json_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]] \
    [join $route_blocks ", "] [join $cell_blocks ", "] [join $levels ", "] $::tap_reach $::tap_items $::long_level [join $trees ", "]]
  close $file
  set output $::env(CTS_DIR)/clock_plan.tcl
  puts [exec python3 flow/clock_plan.py $input --out $output]
  uplevel #0 [list source $output]
}

# Builds a planned tree: each node's place holds one inverter for each of its
# children, which drives the wire to that child, and a tap holds the inverter
# that drives its leaf drivers.
proc build_matched {region root_net} {
  set input [dict create 0 $root_net]
  set place {}
  set level_of {}
  foreach node $::plan_nodes {
    lassign $node tree id level parent x y
    if {$tree ne $region} continue
    dict set place $id [list $x $y]
    dict set level_of $id $level
    if {$parent < 0} continue
    lassign [dict get $place $parent] px py
    set master [lindex $::matched_levels [expr {$level - 1}] 4]
    set net [tree_buffer clk_${region}_${level}_$id $master $px $py [dict get $input $parent]]
    dict set input $id $net
    lappend ::level_nets($level) $net
  }
  set taps {}
  foreach entry $::plan_items {
    lassign $entry tree item node
    if {$tree ne $region} continue
    dict lappend taps $node [lindex [dict get $::region_items $region] $item 2]
  }
  # A local gate is about 0.16 ns slower than a leaf buffer (run 70), so
  # the two kinds take taps of their own, which the tap sizing sets apart.
  dict for {node iterms} $taps {
    lassign [dict get $place $node] x y
    set kinds {}
    foreach iterm $iterms {
      dict lappend kinds [expr {[is_gate_master [[[$iterm getInst] getMaster] getName]] ? "_gate" : ""}] $iterm
    }
    dict for {suffix group} $kinds {
      set net [tree_buffer clk_${region}_tap_$node$suffix $::tap_master $x $y [dict get $input $node]]
      move_loads $group $net
      lappend ::level_nets(tap) $net
    }
  }
  puts [format "matched tree %-10s %4d nodes, %4d taps" $region [dict size $place] [dict size $taps]]
}

source flow/tap_check.tcl
if {$clock_tree eq "matched"} {
  plan_matched
  dict for {region entry} $roots {
    if {[dict exists $region_items $region]} {
      build_matched $region [lindex $entry 0]
    }
  }
  puts "leaf drivers beyond their level's reach: [llength $plan_misses]"
  check_taps $block $tap_items
}

# Registers stay where their leaf clusters were drawn while the new cells are
# made legal; other logic may give way. The new cells are then held (FIRM)
# and kept from repair by dont_touch.
proc legalize_tree_cells {cells} {
  set aimed {}
  foreach inst $cells {
    dict set aimed [$inst getName] [center_of $inst]
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [regexp {__s?e?df|__dl} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  detailed_placement

  # The rows beside the memories are full of registers, and there a tree
  # cell went up to 481 um from its place (run 48's first trial), which gave
  # its loads edges over 1 ns. Freeing the registers for such cells moved
  # registers up to 550 um from their leaves (run 48). Such cells are tried
  # again at points round their places, the registers still held, and each
  # keeps the nearest result.
  set offsets {{0 25} {0 -25} {25 0} {-25 0} {0 50} {0 -50} {50 0} {-50 0}}
  set best {}
  foreach inst $cells {
    lassign [dict get $aimed [$inst getName]] x y
    lassign [center_of $inst] px py
    dict set best [$inst getName] [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
  }
  foreach offset $offsets {
    set far {}
    foreach inst $cells {
      if {[lindex [dict get $best [$inst getName]] 0] > 40} { lappend far $inst }
    }
    if {![llength $far]} break
    foreach inst $far {
      lassign [dict get $aimed [$inst getName]] x y
      place_at $inst {*}[clear_point [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]]
    }
    detailed_placement
    foreach inst $far {
      lassign [dict get $aimed [$inst getName]] x y
      lassign [center_of $inst] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < [lindex [dict get $best [$inst getName]] 0]} {
        dict set best [$inst getName] [list $distance $px $py]
      }
    }
    puts "tree cells tried again at offset $offset: [llength $far]"
  }
  foreach inst $cells {
    lassign [dict get $best [$inst getName]] distance px py
    lassign [center_of $inst] cx cy
    if {$cx != $px || $cy != $py} {
      place_at $inst $px $py
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    lassign [dict get $aimed [$inst getName]] x y
    lassign [center_of $inst] px py
    if {abs($px - $x) + abs($py - $y) > 40} {
      puts [format "tree cell %-36s moved %.0f um by legalization, from (%.0f, %.0f)" [$inst getName] [expr {abs($px - $x) + abs($py - $y)}] $x $y]
    }
  }
}
legalize_tree_cells $planned_cells
set_dont_touch [lmap inst $planned_cells { $inst getName }]
set_dont_touch [lmap net $planned_nets { $net getName }]
puts "planned tree: [llength $planned_cells] cells"

# The copies of the local gates take their test enable from the original's
# leaf of the scan_en tree, which then spanned up to 1.0 mm and read 0.70 ns
# at ss in sign-off (run 47). Each copy's test enable, and every load of the
# scan and reset trees that this stage moved from its leaf, moves to the
# nearest leaf of its tree with room.
source flow/scan_tree.tcl
scan_tree::mend

# ------------------------------------------------------------------------------
# Trees of clk_smp and pclk
# ------------------------------------------------------------------------------

# Buffers at most 600 um apart: clk_smp's root drove 1.5 mm of wire to its
# five children at 0.52 ns at sign-off (a trial of run 72), which the tree
# builder's own estimate kept within 0.35 ns.
set other_roots [lmap clock {clk_smp pclk} { [[$block findBTerm $clock] getNet] getName }]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $other_roots \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew 0.1 -max_slew 0.35 -max_sink_slew 0.25 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 150 -distance_between_buffers 600 -no_timing

# Their buffers are made legal and held like the planned tree's: the repairs'
# legalization moved leaf buffers of pclk up to 940 um from their registers
# in the full rows by the APB bus (run 48).
set other_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_(clk_smp|pclk)$} [$inst getName]]} { lappend other_cells $inst }
}
legalize_tree_cells $other_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance to the insertion window
# ------------------------------------------------------------------------------

# Registers and memory clock pins below a net, through buffers and gates
proc branch_sinks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock] || [regexp {__s?e?df} $name]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)|sdlclkp} $name]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { lappend pending [$other getNet] }
        }
      }
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc without_derates {} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late  1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late  1.0 -net_delay
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
}
without_derates

# Worst slew at the loads of a net, at ss on the calibrated wires. Feeding a
# late branch or driver from a nearer net adds its wire to that net: in run
# 47 such nets reached 2.1 to 2.8 mm of wire on one clkinv_16, and sign-off
# read up to 0.73 ns at their loads against its 0.5 ns limit (these
# estimates read 1.09 ns there). A move stays only if the net it joins keeps
# its loads within slew_cap.
set slew_cap 0.40

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A net of the planned tree whose loads lie far apart can read well over the
# cap (run 47: a last-level net of 14 loads over 555 by 1,036 um gave
# 0.79 ns here). Its driver gets a twin, fed from the same net and standing
# among the half of the loads further from it, which takes those loads, so
# the stage count and polarity stay. Each twin adds a load and a wire to the
# net above, so only nets over twin_slew are split.
set twin_slew [expr {$clock_tree eq "bisected" ? 0.55 : 1e9}]
estimate_parasitics -placement
set twins {}
for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clk_(capture|solve|filter|output|always_on)_} [$net getName]]} continue
    if {[net_slew $net] <= $twin_slew} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match *clkinv* [[$inst getMaster] getName]]} continue
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend items [list {*}[iterm_xy $iterm] $iterm] }
    }
    if {[llength $items] < 2} continue
    lassign [halves $items] near far
    lassign [center_of $inst] dx dy
    lassign [item_centroid $near] nx ny
    lassign [item_centroid $far] fx fy
    if {abs($nx - $dx) + abs($ny - $dy) > abs($fx - $dx) + abs($fy - $dy)} {
      lassign [list $near $far] far near
      lassign [list $nx $ny $fx $fy] fx fy nx ny
    }
    set name "[$inst getName]_twin[llength $twins]"
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set feed [$input getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    [$twin findITerm A] connect $feed
    $feed setDoNotTouch $held
    [output_of $twin] connect $output
    place_at $twin {*}[clear_point $fx $fy]
    move_loads [lmap item $far { lindex $item 2 }] $output
    lappend twins $twin
    lappend planned_nets $output
    foreach level [array names level_nets] {
      if {$net in $level_nets($level)} { lappend level_nets($level) $output }
    }
    incr split
  }
  if {!$split} break
  estimate_parasitics -placement
  puts "twin round $round: $split drivers split"
}
if {[llength $twins]} {
  legalize_tree_cells $twins
  set_dont_touch [lmap inst $twins { $inst getName }]
  set_dont_touch [lmap net $planned_nets { $net getName }]
  estimate_parasitics -placement
}
puts "twin drivers: [llength $twins]"

# A regional gate that drives two first-level inverters (0.076 pF) took
# 0.59 ns at ss against 0.31 ns with one (run 71), and every other tree was
# brought to it. Before the sizing, every first-level inverter on such a
# gate but the one of most sinks is fed through a clkbuf_16 (0.0075 pF); the
# filter gate then took 0.49 ns (trial 17 of run 72).
set isolated 0
if {$clock_tree eq "matched"} {
  set by_net {}
  foreach net $level_nets(1) {
    set input [[[driver_of $net] getInst] findITerm A]
    dict lappend by_net [[$input getNet] getName] [list [llength [branch_sinks $net]] $input]
  }
  dict for {name loads} $by_net {
    foreach load [lrange [lsort -integer -decreasing -index 0 $loads] 1 end] {
      set inst [[lindex $load 1] getInst]
      lassign [center_of $inst] x y
      unset_dont_touch $name
      unset_dont_touch [$inst getName]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list "[$inst getName]/A"] \
        -location [clear_point $x $y] -buffer_name clk_pad -net_name clk_pad
      set_dont_touch [$inst getName]
      incr isolated
    }
  }
  estimate_parasitics -placement
}
puts "first-level inverters fed through a buffer: $isolated"

# Each inverter of the matched tree loads its parent's wire with its input,
# 0.038 pF for a clkinv_16 or the capacitance of 130 um of wire, so a node
# of many children slows the wire that feeds it: on the first trial each
# child on a tap's path added 0.03 to 0.044 ns at ss, and the taps of the
# filter tree spread over 0.65 ns. The inverter that drives each level's wire
# is sized to its load, level by level from the taps up: every inverter of
# the level is timed at each size, and each takes the size that brings its
# sinks' mean nearest to the level's edge_quantile of the means at full size,
# with the slew at its loads within slew_cap. A lightly loaded wire so takes
# a weaker inverter, and every level keeps its kind of cell and its length.
set edge_sizes {
  clkinv {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
  clkbuf {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
}
set edge_quantile 0.75
# The estimate read 0.40 ns where sign-off read 0.506 ns at the inputs of
# level 5 under a level-4 wire of 16 children (run 70), so the sizing keeps
# more in hand than slew_cap.
set matched_slew_cap 0.33
proc size_to_target {insts sizes_of target_of slew_limit} {
  set sinks {}
  foreach inst $insts {
    dict set sinks [$inst getName] [branch_sinks [[output_of $inst] getNet]]
    $inst setDoNotTouch 0
  }
  set timed {}
  for {set index 0} {$index < 4} {incr index} {
    set any 0
    foreach inst $insts {
      set sizes [dict get $sizes_of [$inst getName]]
      if {$index < [llength $sizes]} {
        $inst swapMaster [$::db findMaster [lindex $sizes $index]]
        set any 1
      }
    }
    if {!$any} break
    estimate_parasitics -placement
    foreach inst $insts {
      set sizes [dict get $sizes_of [$inst getName]]
      if {$index >= [llength $sizes]} continue
      dict set timed [$inst getName] [lindex $sizes $index] \
        [list [mean_arrival [dict get $sinks [$inst getName]]] [net_slew [[output_of $inst] getNet]] \
           [latest_arrival [dict get $sinks [$inst getName]]]]
    }
  }
  set targets [uplevel 1 [list apply $target_of $timed]]

  # A smaller size slows the whole branch, its late sinks too: no branch may
  # so end later than its region's latest sink at full size (run 71's
  # latest sinks hung on a branch sized down to its mean).
  set latest {}
  dict for {name entry} $timed {
    set region [region_of_cell $name]
    set full [lindex [dict get $entry [lindex [dict keys $entry] 0]] 2]
    if {![dict exists $latest $region] || $full > [dict get $latest $region]} { dict set latest $region $full }
  }
  set resized 0
  foreach inst $insts {
    set name [$inst getName]
    set target [dict get $targets $name]
    set best [lindex [dict get $sizes_of $name] 0]
    set best_error 1e9
    dict for {size entry} [dict get $timed $name] {
      lassign $entry mean slew late
      if {$size ne [lindex [dict get $sizes_of $name] 0] && \
          ($slew > $slew_limit || $late > [dict get $latest [region_of_cell $name]])} continue
      if {abs($mean - $target) < $best_error} {
        set best $size
        set best_error [expr {abs($mean - $target)}]
      }
    }
    $inst setPlacementStatus PLACED
    $inst swapMaster [$::db findMaster $best]
    if {$best ne [lindex [dict get $sizes_of $name] 0]} { incr resized }
  }
  return $resized
}
# Targets by region: the quantile of the cells' means at a reference size
# (the first size timed if none), kept in region_targets.
proc region_of {name} {
  regexp {^clk_([a-z_]+?)_(tap|leaf|[0-9]+)_} $name -> region
  return $region
}
proc region_of_cell {name} {
  if {[info exists ::leaf_region] && [dict exists $::leaf_region $name]} {
    return [dict get $::leaf_region $name]
  }
  region_of $name
}
proc quantile_targets {timed quantile {reference ""}} {
  set by_region {}
  dict for {name entry} $timed {
    set size [expr {$reference ne "" && [dict exists $entry $reference] ? $reference : [lindex [dict keys $entry] 0]}]
    dict lappend by_region [region_of $name] [lindex [dict get $entry $size] 0]
  }
  set ::region_targets {}
  dict for {region values} $by_region {
    set sorted [lsort -real $values]
    dict set ::region_targets $region [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  }
  set targets {}
  dict for {name entry} $timed {
    dict set targets $name [dict get $::region_targets [region_of $name]]
  }
  return $targets
}
set level_target {{timed} { quantile_targets $timed $::edge_quantile }}
if {$clock_tree eq "matched"} {
  set sized_cells {}
  for {set level [llength $matched_levels]} {$level >= 1} {incr level -1} {
    set insts [lmap net $level_nets($level) { [driver_of $net] getInst }]
    lassign [lindex $matched_levels [expr {$level - 1}]] length - - - master
    regexp {__(clkinv|clkbuf)_} $master -> family
    set sizes [dict get $edge_sizes $family]
    if {$length >= $long_level} { set sizes [lrange $sizes 0 1] }
    set sizes_of {}
    foreach inst $insts { dict set sizes_of [$inst getName] $sizes }
    set resized [size_to_target $insts $sizes_of $level_target $matched_slew_cap]
    lappend sized_cells {*}$insts
    puts "level $level inverters sized down: $resized of [llength $insts]"
  }
  legalize_tree_cells $sized_cells
  foreach inst $sized_cells { $inst setDoNotTouch 1 }
  estimate_parasitics -placement
}

# Each inverter of the matched tree loads its parent's wire with 0.038 pF,
# the wire of 130 um, so a tap under nodes of many children comes later: in
# the first trial each child on the path added 0.03 to 0.044 ns at ss, and
# the taps of the filter tree spread over 0.65 ns. The tap inverters are
# sized against it: every tap is timed at each size, and each takes the
# size that brings its sinks' mean nearest to its tree's median, with its
# leaf drivers' slew within slew_cap. A tap that reads over the limit on the
# routed wires is grown by the finish stage (flow/finish.tcl): a trial of
# run 72 with matched_slew_cap here moved every later stage and ended with
# worse setup, hold and clock pins.
set tap_sizes {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
set tap_quantile 0.5
set tap_target {{timed} { quantile_targets $timed $::tap_quantile $::tap_master }}
if {$clock_tree eq "matched"} {
  set taps [lmap inst [$block getInsts] { expr {[regexp {^clk_[a-z_]+_tap_[0-9]+(_gate)?$} [$inst getName]] ? $inst : [continue]} }]
  set sizes_of {}
  foreach inst $taps { dict set sizes_of [$inst getName] $tap_sizes }
  set resized [size_to_target $taps $sizes_of $tap_target $slew_cap]
  set targets $region_targets
  legalize_tree_cells $taps
  foreach inst $taps { $inst setDoNotTouch 1 }
  estimate_parasitics -placement
  dict for {region target} $targets {
    puts [format "taps of %-10s sized to %.3f ns" $region $target]
  }
  puts "tap inverters sized: $resized of [llength $taps]"
}

# The leaf drivers under one tap differ as well: a local gate takes about
# 0.40 ns at ss and a clkbuf_8 leaf buffer 0.24 ns (run 69 on sign-off's
# extraction). The step below times each leaf driver at the sizes open to its
# kind and takes the one that brings its sinks' mean nearest to its tree's
# tap target, with its sinks' slew within leaf_slew_cap. Each kind now keeps
# its one size. Smaller leaves missed sign-off's 150 ps at the clock pins at
# tt once the later repairs had spread their registers along the strips (a
# clkbuf_4 on 293 um of wire read 188 ps, run 70), and clkbuf_16 on 670 late
# leaves raised global routing's overflow from 3,315 to 6,469 and left the
# routed design at -0.352 ns against -0.004 ns (run 70), for a gain in
# spread under 0.02 ns.
set leaf_sizes {
  buffer {sky130_fd_sc_hd__clkbuf_8}
  gate   {sky130_fd_sc_hd__sdlclkp_4}
}
set leaf_slew_cap 0.14
set leaf_target {{timed} {
  set targets {}
  dict for {name entry} $timed { dict set targets $name [dict get $::targets [dict get $::leaf_region $name]] }
  return $targets
}}
if {$clock_tree eq "matched"} {
  set leaves {}
  set leaf_region {}
  set sizes_of {}
  foreach input $leaf_drivers {
    set inst [$input getInst]
    if {[$inst getMaster] eq "NULL"} continue
    set feeding [driver_of [$input getNet]]
    if {$feeding eq "NULL" || ![regexp {^clk_([a-z_]+)_tap_} [[$feeding getInst] getName] -> region]} continue
    set kind [expr {[is_gate_master [[$inst getMaster] getName]] ? "gate" : "buffer"}]
    lappend leaves $inst
    dict set leaf_region [$inst getName] $region
    dict set sizes_of [$inst getName] [dict get $leaf_sizes $kind]
  }
  set resized [size_to_target $leaves $sizes_of $leaf_target $leaf_slew_cap]
  legalize_tree_cells $leaves
  foreach inst $leaves { $inst setDoNotTouch 1 }
  estimate_parasitics -placement
  puts "leaf drivers sized: $resized of [llength $leaves]"
}

# Every net of the last level gets delay cells ahead of its cell until its
# sinks' mean arrival at ss reaches the aim. Sign-off's extraction read the
# sinks of run 47 0.05 to 0.2 ns later than these estimates (0.115 ns at the
# median), and its mean came at 3.935 ns with an aim of 3.72 ns. An aim of
# 3.55 ns (run 49) fed twice as many late nets from higher levels, whose
# sinks then came up to 4.9 ns, with 1.44 ns of skew and setup 0.3 ns worse
# after routing, so the aim stays at 3.72 ns. clk_smp and pclk are brought
# to the same aim, since the shift mode's one test clock holds all port
# registers together.
set insertion_aim 3.72
set pad_master    sky130_fd_sc_hd__clkbuf_2
set pad_sizes     {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}

# The matched trees' first-level branches are brought to their latest large
# branch below, and clk_smp and pclk with them, since the shift mode's one
# test clock holds those trees to clk_core's port registers.
set balanced {}
set core_sinks {}
if {$clock_tree eq "matched"} {
  dict for {region entry} $roots {
    lappend core_sinks {*}[branch_sinks [lindex $entry 0]]
  }
  puts [format "clk_core sinks: %d, mean %.3f ns" [llength $core_sinks] [mean_arrival $core_sinks]]
}
foreach net [expr {$clock_tree eq "bisected" ? $level_nets($tree_depth) : $level_nets(1)}] {
  set driver [driver_of $net]
  set input  [[$driver getInst] findITerm A]
  lappend balanced [list $input [branch_sinks $net]]
}
foreach clock {clk_smp pclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    error "$clock drives [llength $loads] cells, not one tree root"
  }
  lappend balanced [list [lindex $loads 0] [branch_sinks $port_net]]
}

set means [lmap entry $balanced { mean_arrival [lindex $entry 1] }]

foreach entry $balanced mean $means {
  puts [format "branch %-40s %4d sinks mean %.3f" [[[lindex $entry 0] getInst] getName] [llength [lindex $entry 1]] $mean]
}

# A last-level net whose sinks come later than the window's aim, where a
# branch has to go round memories, is fed from two or four levels higher,
# from the nearest net of its own tree at those levels; an even number of
# inverters fewer keeps its polarity. The move stays if the mean comes nearer
# the aim.
set late_limit [expr {$clock_tree eq "bisected" ? $insertion_aim + 0.1 : 1e9}]
set shortcuts 0
set index 0
foreach entry $balanced mean $means {
  lassign $entry load sinks
  if {$mean <= $late_limit || ![regexp {^(clk_[a-z_]+?)_[0-9]} [[$load getInst] getName] -> prefix]} { incr index; continue }
  set inst [$load getInst]
  lassign [center_of $inst] x y
  set old_net [$load getNet]
  set candidates {}
  foreach net [concat $level_nets([expr {$tree_depth - 3}]) $level_nets([expr {$tree_depth - 5}])] {
    if {![string match ${prefix}_* [$net getName]]} continue
    lassign [center_of [[driver_of $net] getInst]] cx cy
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $net]
  }
  set best_mean $mean
  set best_net  $old_net
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
    move_loads [list $load] [lindex $candidate 1]
    estimate_parasitics -placement
    set trial [mean_arrival $sinks]
    if {[net_slew [lindex $candidate 1]] > $slew_cap} continue
    if {abs($trial - $insertion_aim) < abs($best_mean - $insertion_aim)} {
      set best_mean $trial
      set best_net  [lindex $candidate 1]
    }
  }
  move_loads [list $load] $best_net
  if {$best_net ne $old_net} {
    incr shortcuts
    puts [format "shortcut %-36s %.3f -> %.3f ns from %s" [$inst getName] $mean $best_mean [$best_net getName]]
  }
  lset means $index $best_mean
  incr index
}
estimate_parasitics -placement
set means [lmap entry $balanced { mean_arrival [lindex $entry 1] }]
puts "shortcuts: $shortcuts"

# The matched trees' first-level branches, and clk_smp and pclk, are brought
# to the latest first-level branch of at least balance_sinks sinks. A small
# branch to the die's far corner (the filter tree's second, 105 sinks) came
# latest on a trial of run 72 and would have taken the other 17,500 sinks up
# with it.
set balance_sinks 500
if {$clock_tree eq "matched"} {
  set large {}
  foreach entry [lrange $balanced 0 end-2] mean [lrange $means 0 end-2] {
    if {[llength [lindex $entry 1]] >= $balance_sinks} { lappend large $mean }
  }
  set insertion_aim [tcl::mathfunc::max {*}$large]
}

# The branch that sets the target is never padded. A delay cell ahead of a
# sibling on the same gate output lightens the gate's load, and the latest
# branch then came 0.1 ns early, took a cell of 0.15 ns and ended 0.11 ns
# over the target with its 8,300 sinks (a trial of run 72).
set target_branch [lsearch -real -exact $means $insertion_aim]
set target $insertion_aim
puts [format "balance: %d nets, means %.3f to %.3f ns, target %.3f ns" [llength $balanced] \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]

# Rounds of one delay cell for every net still short of the target by more
# than half a cell's delay, which is measured after each round. A cell
# ahead of a matched tree's first-level inverter gives about 0.3 ns.
set step 0.15
set pad_count 0
set settled {}
for {set round 0} {$round < 20} {incr round} {
  set added 0
  set index -1
  foreach entry $balanced mean $means {
    lassign $entry load sinks
    incr index
    set tree_branch [expr {$clock_tree eq "matched" && $index < [llength $balanced] - 2}]
    set half [expr {$tree_branch ? 0.05 : $step / 2}]
    if {$target - $mean <= $half || $index == $target_branch || $index in $settled} continue
    set inst [$load getInst]
    lassign [center_of $inst] x y
    set feed_held [[$load getNet] isDoNotTouch]
    unset_dont_touch [[$load getNet] getName]
    unset_dont_touch [$inst getName]
    insert_buffer -buffer_cell $pad_master -load_pins [list "[$inst getName]/[[$load getMTerm] getName]"] \
      -location [clear_point $x $y] -buffer_name clk_pad -net_name clk_pad
    set_dont_touch [$inst getName]
    incr added
    # A cell ahead of a tree's first level takes the size that brings the
    # branch nearest the target: clkbuf_2 gives about 0.3 ns there, too
    # coarse for branches 0.1 to 0.2 ns short.
    if {$tree_branch} {
      set pad [[driver_of [$load getNet]] getInst]
      set best {}
      foreach size $pad_sizes {
        $pad swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $sinks] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $size] }
      }
      # The least cell ahead of a first-level inverter gives about 0.15 ns,
      # so a branch short by less than that can end further from the target
      # with the cell than without it (the capture tree's larger branch came
      # 0.12 ns over it in run 75). Such a cell is taken out again, and the
      # branch stays as it is.
      if {[lindex $best 0] >= $target - $mean} {
        set pad_net [$load getNet]
        set feed [[$pad findITerm A] getNet]
        unset_dont_touch [$inst getName]
        $load disconnect
        $load connect $feed
        set_dont_touch [$inst getName]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $feed setDoNotTouch $feed_held
        lappend settled $index
        incr added -1
        puts [format "branch %s kept without a delay cell, %.3f ns short of the target" [$inst getName] [expr {$target - $mean}]]
        continue
      }
      $pad swapMaster [$db findMaster [lindex $best 1]]
    }
  }
  if {!$added} break
  incr pad_count $added
  estimate_parasitics -placement
  set gains {}
  set before $means
  set means [lmap entry $balanced { mean_arrival [lindex $entry 1] }]
  foreach old $before new $means {
    if {$new - $old > 0.01} { lappend gains [expr {$new - $old}] }
  }
  if {[llength $gains]} {
    set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
  }
  puts [format "balance round %d: %d delay cells of %.3f ns, means %.3f to %.3f ns" $round $added $step \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
puts "delay cells: $pad_count"

# The leaf drivers under one last-level net differ by up to 0.3 ns: gates are
# slower than leaf buffers, and loads and spans differ. A driver whose sinks
# come later than the aim by more than leaf_late is fed from the net of its
# own tree, of the last level or two levels higher (one polarity), that
# brings it nearest the aim within 300 um; a driver earlier than the aim by
# more than half a small delay cell gets such a cell ahead of it.
set leaf_late       0.12
set leaf_pad_master sky130_fd_sc_hd__clkbuf_1

proc leaf_mean {input} {
  set output [output_of [$input getInst]]
  mean_arrival [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
}

set last_nets {}
foreach net [expr {$clock_tree eq "bisected" ? [concat $level_nets($tree_depth) $level_nets([expr {$tree_depth - 2}])] : {}}] {
  regexp {^(clk_[a-z_]+?)_[0-9]} [$net getName] -> prefix
  lassign [center_of [[driver_of $net] getInst]] x y
  dict lappend last_nets $prefix [list $net $x $y]
}

set moved 0
foreach input $leaf_drivers {
  set mean [leaf_mean $input]
  if {$mean <= $insertion_aim + $leaf_late} continue
  set feeding [$input getNet]
  set driver [driver_of $feeding]
  if {$driver eq "NULL"} continue
  if {![regexp {^(clk_[a-z_]+?)_[0-9]} [[$driver getInst] getName] -> prefix] || ![dict exists $last_nets $prefix]} continue
  lassign [center_of [$input getInst]] x y
  set candidates {}
  foreach entry [dict get $last_nets $prefix] {
    lassign $entry net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$net ne $feeding && $distance < 300} { lappend candidates [list $distance $net] }
  }
  set best_mean $mean
  set best_net  $feeding
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    move_loads [list $input] [lindex $candidate 1]
    estimate_parasitics -placement
    set trial [leaf_mean $input]
    if {[net_slew [lindex $candidate 1]] > $slew_cap} continue
    if {abs($trial - $insertion_aim) < abs($best_mean - $insertion_aim) - 0.02} {
      set best_mean $trial
      set best_net  [lindex $candidate 1]
    }
  }
  move_loads [list $input] $best_net
  if {$best_net ne $feeding} { incr moved }
}
estimate_parasitics -placement
puts "late leaf drivers fed from another net: $moved"

# On the matched trees only the early tail is padded, against the mean of
# its own tree: small branches whose inverters the sizing took to its
# smallest size came 0.4 ns before the trees' means at sign-off (run 71,
# bank_v0's read registers at 3.605 ns).
set leaf_early  [expr {$clock_tree eq "bisected" ? 0.06 : 0.2}]
set leaf_rounds [expr {$clock_tree eq "bisected" ? 3 : 2}]
set leaf_pads 0
for {set round 0} {$round < $leaf_rounds} {incr round} {
  set added 0
  if {$clock_tree eq "matched"} {
    foreach region [dict keys $roots] {
      dict set region_mean $region [mean_arrival [branch_sinks [lindex [dict get $roots $region] 0]]]
    }
  }
  foreach input $leaf_drivers {
    set aim $insertion_aim
    if {$clock_tree eq "matched" && [dict exists $leaf_region [[$input getInst] getName]]} {
      set aim [dict get $region_mean [dict get $leaf_region [[$input getInst] getName]]]
    }
    if {[leaf_mean $input] >= $aim - $leaf_early} continue
    set inst [$input getInst]
    lassign [center_of $inst] x y
    set held [$inst isDoNotTouch]
    unset_dont_touch [$inst getName]
    unset_dont_touch [[$input getNet] getName]
    insert_buffer -buffer_cell $leaf_pad_master -load_pins [list "[$inst getName]/[[$input getMTerm] getName]"] \
      -location [clear_point $x $y] -buffer_name clk_pad -net_name clk_pad
    if {$held} { set_dont_touch [$inst getName] }
    incr added
  }
  if {!$added} break
  incr leaf_pads $added
  estimate_parasitics -placement
  puts "leaf round $round: $added delay cells"
}
puts "leaf delay cells: $leaf_pads"

# Tree cells whose loads have all been fed from elsewhere are taken out, up
# the tree.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clk_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set output [output_of $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    $inst setDoNotTouch 0
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    set feeding {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend feeding [list $input [$input isDoNotTouch]]
        $input setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    foreach entry $feeding {
      [lindex $entry 0] setDoNotTouch [lindex $entry 1]
    }
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "tree cells without loads, removed: $removed"

# The delay cells are made legal like the tree, before the repair moves
# other logic: in the full rows by the memories one was put 774 um from its
# load and drove it with a 1.6 ns edge.
set pads {}
foreach inst [$block getInsts] {
  if {[string match clk_pad* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { lappend pads $inst }
}
legalize_tree_cells $pads
if {$clock_tree eq "matched"} {
  set_dont_touch [lmap inst $pads { $inst getName }]
}
estimate_parasitics -placement

# Sinks at ss, by region, on the calibrated wires
proc report_insertion {title} {
  dict for {region entry} $::roots {
    set arrivals [lmap pin [branch_sinks [lindex $entry 0]] { get_property [get_pins $pin] arrival_max_rise }]
    puts [format "%s %-10s %5d sinks  %.3f to %.3f ns, mean %.3f" $title $region [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
report_insertion "insertion, built:"

# Clock nets of the planned tree whose loads see more than the cap
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clk_* [$net getName]]} continue
  set slew [net_slew $net]
  if {$slew > $slew_cap} { lappend over [list $slew [$net getName]] }
}
puts [format "clock nets over %.2f ns at ss: %d" $slew_cap [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "  %.3f ns %s" {*}$entry]
}

# A trial of the tree alone stops here (CTS_TREE_ONLY set), before timing.
if {[info exists ::env(CTS_TREE_ONLY)]} {
  write_db $::env(CTS_DIR)/tree_only.odb
  exit
}

# ------------------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------------------

# The constraints are read again, so the tree's latency is propagated and the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_clock_timing
estimate_parasitics -placement
read_port_budgets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup is repaired with buffering too, which here ends better than sizing
# alone on the same tree, and hold at both corners with a margin for routing.
# A margin of 0.5 ns ended at +0.096 ns here and -0.33 ns after routing,
# against +0.164 and -0.27 ns with 0.2 ns (run 48).
# The scan controls are held constant in this mode, so their nets show no
# slew to the timer; they are freed while the limits are repaired, since
# sign-off judges those nets too.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -case_ports
set_case_analysis 0 $scan_controls
repair_timing -setup -skip_pin_swap -setup_margin 0.2
repair_timing -hold -hold_margin 0.1

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# The repairs move registers, some by up to 490 um, and the legalizer moved
# some leaf buffers of the clk_smp and pclk trees as far, which left leaf
# nets of 300 to 900 um and clock pins over sign-off's 150 ps at tt (run 48;
# holding the registers cost 0.66 ns of setup). A register now further than
# 100 um from its leaf driver moves to the nearest leaf driver of its own
# kind with room: a leaf buffer of the same tree, or a copy of the same local
# gate. A leaf that took more than its share went over sign-off's 150 ps at
# tt (14 sinks on a clkbuf_8 over 383 um, a trial of run 72).
proc leaf_kind {inst} {
  set name [$inst getName]
  if {[regexp {^(clk_[a-z_]+?)_leaf_[0-9]+$} $name -> tree]} { return $tree }
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> clock]} { return $clock }
  if {[regexp {^(.*clockgate\$_[0-9]+)(_copy[0-9]+)?$} $name -> gate]} { return $gate }
  return ""
}
proc leaf_loads {inst} {
  set count 0
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc leaf_room {inst} {
  if {[regexp {^clk_[a-z_]+?_leaf_[0-9]+$} [$inst getName]]} { return $::leaf_size }
  if {[regexp {clockgate\$_} [$inst getName]]} { return $::gate_size }
  return 32
}
set leaf_drivers_of {}
foreach inst [$block getInsts] {
  set kind [leaf_kind $inst]
  if {$kind ne ""} { dict lappend leaf_drivers_of $kind $inst }
}
set remapped 0
dict for {kind drivers} $leaf_drivers_of {
  foreach driver $drivers {
    set output [output_of $driver]
    if {[$output getNet] eq "NULL"} continue
    lassign [center_of $driver] dx dy
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {__s?e?df|__dl} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [iterm_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) <= 100} continue
      set best $driver
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      foreach other $drivers {
        lassign [center_of $other] ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $distance && [leaf_loads $other] < [leaf_room $other]} {
          set distance $d
          set best $other
        }
      }
      if {$best eq $driver} continue
      move_loads [list $iterm] [[output_of $best] getNet]
      incr remapped
    }
  }
}
puts "registers moved to a nearer leaf driver: $remapped"

# Leaf drivers, and the tree cells and delay cells above them, that have lost
# every load go: a driver of a net without loads has no wires to extract, and
# the acceptance report stops on it (run 54 on a leaf driver, run 56 on the
# delay cell clk_pad181943).
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[leaf_kind $inst] eq "" && ![regexp {^clk_[a-z_]+_[0-9_]+$|^clk_pad[0-9]+$|^clkbuf_.*_(clk_smp|pclk)$} $name]} continue
    set output [output_of $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    $inst setDoNotTouch 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend inputs [list $input [$input isDoNotTouch]]
        $input setDoNotTouch 0
      }
    }
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    foreach entry $inputs { [lindex $entry 0] setDoNotTouch [lindex $entry 1] }
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "leaf drivers and tree cells without loads, removed: $removed"

# The repairs above moved registers by up to 490 um, away from the leaves of
# the scan and reset trees as well, and the routed repair then chained
# buffers on the stretched leaves (run 58: the core reset regrew to depth 20,
# the APB reset to 29). Those loads go back to a near leaf with room.
scan_tree::mend

without_derates
estimate_parasitics -placement
report_insertion "insertion, repaired:"
read_clock_timing

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

estimate_parasitics -placement
read_port_budgets
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3

# Every regional gate's enable comes straight from its register.
check_enables $block

write_db  $::env(CTS_DIR)/cts.odb
write_def $::env(CTS_DIR)/cts.def
