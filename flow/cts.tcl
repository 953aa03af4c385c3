# ------------------------------------------------------------------------------
# cts.tcl : planned clk_core trunk, regional gates and clock trees
# ------------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(PLACE_DIR)/placed.odb
read_timing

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

# Cells from a gate's enable pin back to its register. Synthesis may leave a
# pair of inverters between them; these are kept beside the gate as well.
proc enable_path {gate} {
  set path {}
  set net [[$gate findITerm GATE] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[driver_of $net] getInst]
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {![regexp {__(inv|buf|clkinv|clkbuf)_} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Clock buffer of the trunk at a place, driven by a given net; returns its
# output net.
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  lappend ::trunk_cells $inst
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set db [ord::get_db]
set trunk_cells {}

# ------------------------------------------------------------------------------
# Regions and their gates
# ------------------------------------------------------------------------------

# Each region's gate goes to the centroid of its units' registers and named
# cells, and its enable register beside it, so the enable wire is direct.
set regions {
  capture {u_capture u_aligner}
  solve   {u_solve}
  filter  {u_filter}
  output  {u_output}
}

set gates {}
dict for {region units} $regions {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match "${unit}.*" $name]} {
        lappend members $inst
        break
      }
    }
  }
  set gate [$block findInst u_clocks.u_gate_${region}.u_gate]
  set enable_path [enable_path $gate]
  lassign [centroid $members] x y
  place_at $gate $x $y
  set offset 0.0
  foreach inst $enable_path {
    set offset [expr {$offset + [um [[$inst getMaster] getWidth]] + 1.0}]
    place_at $inst [expr {$x - 3.0 - $offset}] $y
  }
  dict set gates $region [list $gate $enable_path $x $y]
  puts [format "region %-8s cells %6d  gate at (%7.1f, %7.1f)  enable %s" $region [llength $members] $x $y \
    [join [lmap inst [lreverse $enable_path] { [$inst getMaster] getName }] " > "]]
}

# ------------------------------------------------------------------------------
# Trunk from the north pin
# ------------------------------------------------------------------------------

# The trunk runs down the channel between the two north macro columns that
# flank the clock pin, and splits in the middle band below the channel's mouth.
set port     [$block findBTerm clk_core]
set port_net [$port getNet]
set pin_box  [$port getBBox]
set pin_x    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core     [$block getCoreArea]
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
puts [format "trunk channel %.1f to %.1f um, mouth at y %.1f um" $channel_west $channel_east $mouth]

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

# A buffer at the top of the channel and one every 1 mm down it; the wire
# between them runs in the channel.
set trunk_master sky130_fd_sc_hd__clkbuf_16
set steps [expr {int(ceil(($core_top - $mouth) / 1000.0))}]
set net $port_net
for {set step 0} {$step < $steps} {incr step} {
  set y [expr {$core_top - 10 - ($core_top - $mouth) * $step / double($steps)}]
  set net [trunk_buffer clk_trunk_$step $trunk_master $channel_x $y $net]
}

# The trunk splits at the mouth into three buffers side by side, each driving
# one branch: west (capture, filter), east (solve, output) and always-on.
set x [expr {$channel_x - 20}]
foreach branch {west east always} {
  set ${branch}_net [trunk_buffer clk_split_$branch $trunk_master $x [expr {$mouth - 12}] $net]
  set x [expr {$x + 20}]
}

foreach iterm $gate_clocks {
  regexp {u_gate_([a-z]+)\.} [[$iterm getInst] getName] -> region
  if {$region in {capture filter}} {
    move_loads [list $iterm] $west_net
  } else {
    move_loads [list $iterm] $east_net
  }
}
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

# The always-on branch gets its tree from the tree builder, so its net is
# left free; the other trunk nets are held.
foreach inst $trunk_cells {
  set net [[$inst findITerm X] getNet]
  if {$net ne $always_net} {
    set_dont_touch [$net getName]
  }
}
set_dont_touch [$port_net getName]

# ------------------------------------------------------------------------------
# Trees below the gates, clk_smp and pclk
# ------------------------------------------------------------------------------

# The tree builder is kept from spending skew on data paths: with that skew
# the reset synchronizers came 0.45 ns early and the read data registers of
# the memories 0.5 ns late, outside the insertion window. The local gates are
# copied to the leaves, which saves their own subtree (0.15 ns off the mean
# insertion on run 37's placement); the regional gates, held by dont_touch
# above, stay one to a region. Strong clock buffers
# and inverters alone, aimed under the 0.5 ns transition limit, keep weak
# cells off long clock wires; the inverters and leaf clusters of up to 64
# sinks keep the tree shallow enough for the window (mean 3.65 ns at ss on
# the placement of run 35, against 3.92 with buffers alone and 3.80 with the
# builder's own choice of cells). Sign-off holds the clock pins of registers
# to 150 ps at tt, about 0.25 ns at ss.
estimate_parasitics -placement
clock_tree_synthesis -clone_clock_gates -no_timing \
  -buf_list {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew 0.3 -max_slew 0.45 -max_sink_slew 0.25 \
  -sink_clustering_size 64 -sink_clustering_max_diameter 150
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -no_timing -max_skew 0.25
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance of the branches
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The branches are measured at the slow corner without derates. The lighter
# branches (output, always-on) are brought up to the slowest one by clock
# buffers in front of their gate or branch buffer. A branch within 0.15 ns
# gets none, since one buffer adds about 0.2 ns.
proc without_derates {} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late  1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late  1.0 -net_delay
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
}
without_derates

set branches {}
dict for {region entry} $gates {
  set gate [lindex $entry 0]
  dict set branches $region [list [$gate findITerm CLK] [branch_sinks [[$gate findITerm GCLK] getNet]]]
}
set branch_input [[$block findInst clk_split_always] findITerm A]
dict set branches always_on [list $branch_input [branch_sinks $always_net]]

set means {}
dict for {branch entry} $branches {
  dict set means $branch [mean_arrival [lindex $entry 1]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "branch means before balance: %s, target %.3f ns" $means $target]

# In the shift mode one test clock drives all three ports, and sign-off holds
# every port register within 1.2 ns of their mean arrival. The clk_smp and
# pclk trees are brought up to clk_core's arrival by buffers ahead of their
# roots.
foreach clock {clk_smp pclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set roots [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $roots] != 1} {
    error "$clock drives [llength $roots] cells, not one tree root"
  }
  dict set branches $clock [list [lindex $roots 0] [branch_sinks $port_net]]
}

set pad_master sky130_fd_sc_hd__clkbuf_2
dict for {branch entry} $branches {
  lassign $entry load sinks
  set inst [$load getInst]
  lassign [$inst getLocation] x y
  set step 0.2
  set mean [mean_arrival $sinks]
  for {set count 0} {$count < 24 && $target - $mean > max(0.15, $step / 2)} {incr count} {
    unset_dont_touch [[$load getNet] getName]
    unset_dont_touch [$inst getName]
    insert_buffer -buffer_cell $pad_master -load_pins [list "[$inst getName]/[[$load getMTerm] getName]"] \
      -location [list [um $x] [um $y]] -buffer_name clk_pad_${branch} -net_name clk_pad_${branch}
    set_dont_touch [$inst getName]
    estimate_parasitics -placement
    set before $mean
    set mean [mean_arrival $sinks]
    set step [expr {max(0.02, $mean - $before)}]
  }
  puts [format "branch %-10s %2d pad cells, mean %.3f ns" $branch $count [mean_arrival $sinks]]
}

# ------------------------------------------------------------------------------
# Sinks far from the others
# ------------------------------------------------------------------------------

# The tree builder leaves sinks in the strips beside the outer memory rows up
# to 1 ns late, on leaf buffers that legalization put across the memory. A
# sink more than a set spread from the median arrival moves to another net of
# its own subtree (what one gate output or the always-on branch drives
# through buffers and inverters) with the same polarity, whose driver it
# reaches without crossing a memory. The window follows the median, since
# the tree as a whole sits later than the specification's 3.5 to 4.0 ns at ss
# (run 36: median 4.0 ns placed, with sink slews held for sign-off).
set window_below 0.22
set window_above 0.18

proc is_gate_master {name} {
  regexp {sdlclkp|dlclkp} $name
}

proc is_tree_master {name} {
  regexp {__(clk)?(buf|inv|bufinv|clkinvlp|dlygate|clkdlybuf)} $name
}

proc inverting {name} {
  regexp {__(clk)?inv|bufinv|clkinvlp} $name
}

# Nets of a subtree with their polarity, from its root net down
proc subtree {root} {
  set nets [list [list $root 0]]
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![is_tree_master $name]} continue
      foreach other [$inst getITerms] {
        if {![$other isOutputSignal]} continue
        set child [$other getNet]
        if {$child eq "NULL"} continue
        set child_parity [expr {[inverting $name] ? 1 - $parity : $parity}]
        lappend nets [list $child $child_parity]
        lappend pending [list $child $child_parity]
      }
    }
  }
  return $nets
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc segment_hits {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set sx0 [expr {min($x0, $x1)}]
    set sx1 [expr {max($x0, $x1)}]
    set sy0 [expr {min($y0, $y1)}]
    set sy1 [expr {max($y0, $y1)}]
    if {$sx1 > $bx0 + 2 && $sx0 < $bx1 - 2 && $sy1 > $by0 + 2 && $sy0 < $by1 - 2} { return 1 }
  }
  return 0
}

# Either L-shaped route between the points stays clear of the memories
proc clear_route {x0 y0 x1 y1} {
  if {![segment_hits $x0 $y0 $x1 $y0] && ![segment_hits $x1 $y0 $x1 $y1]} { return 1 }
  if {![segment_hits $x0 $y0 $x0 $y1] && ![segment_hits $x0 $y1 $x1 $y1]} { return 1 }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  set name [$master getName]
  if {[is_gate_master $name]} { return 0 }
  expr {[regexp {__s?e?df|__dl} $name] && [[$iterm getMTerm] getName] in {CLK GATE_N GATE}}
}

# Roots: outputs of the clock gates on clk_core, and the always-on branch
proc subtree_roots {} {
  set roots [list [[[$::block findInst clk_split_always] findITerm X] getNet]]
  set pending [list [[$::block findBTerm clk_core] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[is_gate_master $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        lappend roots $output
        lappend pending $output
      } elseif {[is_tree_master $name]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
        }
      }
    }
  }
  return [lsort -unique $roots]
}

# A net that drives sinks only, no tree cell. Each takes at most three moved
# sinks and keeps every sink's slew within 0.20 ns at ss: moves onto
# mid-tree nets gave a 0.85 ns slew (run 39), and up to six moves a leaf put
# 644 sinks over sign-off's 150 ps at tt (run 40).
proc leaf_net {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![is_sink $iterm]} { return 0 }
    incr sinks
  }
  expr {$sinks > 0}
}

proc net_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set added {}

proc rehang_sinks {} {
  set moved 0
  set missed 0
  set arrivals {}
  foreach root [subtree_roots] {
    foreach entry [subtree $root] {
      foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isOutputSignal] || ![is_sink $iterm]} continue
        lappend arrivals [pin_arrival $iterm]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set ::window_aim  $median
  set ::window_low  [expr {$median - $::window_below}]
  set ::window_high [expr {$median + $::window_above}]
  set outside 0
  foreach arrival $arrivals {
    if {$arrival < $::window_low || $arrival > $::window_high} { incr outside }
  }
  puts [format "sink arrivals: median %.3f ns, %d outside %.3f to %.3f ns" $median $outside $::window_low $::window_high]
  # Moves mend outliers; many sinks outside mean a tree that sits too late
  # or too early as a whole, which moves cannot mend.
  if {$outside > 800} {
    puts "warning: $outside sinks lie outside $::window_low to $::window_high ns, no sink is moved"
    return
  }
  foreach root [subtree_roots] {
    set nets [subtree $root]
    set drivers {}
    foreach entry $nets {
      lassign $entry net parity
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      if {[$net isDoNotTouch] || ![leaf_net $net]} continue
      lassign [center [$driver getInst]] x y
      lappend drivers [list $net $parity $driver $x $y [pin_arrival $driver]]
    }
    foreach entry $nets {
      lassign $entry net parity
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_sink $iterm] || [[$iterm getInst] isDoNotTouch]} continue
        set arrival [pin_arrival $iterm]
        if {$arrival >= $::window_low && $arrival <= $::window_high} continue
        lassign [center [$iterm getInst]] sx sy
        set best {}
        foreach candidate $drivers {
          lassign $candidate cnet cparity cdriver cx cy carrival
          if {$cparity != $parity || $cnet eq $net} continue
          set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
          if {$distance > 400} continue
          set estimate [expr {$carrival + 0.05 + 0.0006 * $distance}]
          if {$estimate < $::window_low || $estimate > $::window_high} continue
          if {![clear_route $cx $cy $sx $sy]} continue
          lappend best [list [expr {abs($estimate - $::window_aim) + 0.0005 * $distance}] $cnet]
        }
        set done 0
        foreach choice [lrange [lsort -real -index 0 $best] 0 3] {
          set target [lindex $choice 1]
          $iterm disconnect
          $iterm connect $target
          estimate_parasitics -placement
          set new_arrival [pin_arrival $iterm]
          set added [expr {[dict exists $::added $target] ? [dict get $::added $target] : 0}]
          set slew [net_sink_slew $target]
          if {$new_arrival >= $::window_low && $new_arrival <= $::window_high && $slew <= 0.20 && $added < 3} {
            dict set ::added $target [expr {$added + 1}]
            puts [format "sink %-50s %.3f -> %.3f ns on %s" [[$iterm getInst] getName] $arrival $new_arrival [$target getName]]
            incr moved
            set done 1
            break
          }
          $iterm disconnect
          $iterm connect $net
        }
        if {!$done} {
          estimate_parasitics -placement
          puts [format "sink %-50s %.3f ns stays: no net of its subtree serves" [[$iterm getInst] getName] $arrival]
          incr missed
        }
      }
    }
  }
  estimate_parasitics -placement
  puts "sinks moved: $moved, left outside the window: $missed"
  remove_empty_tree_cells
}

# Tree cells whose loads all moved away are taken out, up the tree.
proc remove_empty_tree_cells {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      set name [[$inst getMaster] getName]
      if {![is_tree_master $name] || [$inst isDoNotTouch]} continue
      set pin [$inst findITerm [expr {[regexp {inv} $name] ? "Y" : "X"}]]
      if {$pin eq "NULL"} continue
      set output [$pin getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  estimate_parasitics -placement
  puts "empty tree cells removed: $removed"
}

rehang_sinks

# ------------------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------------------

# The constraints are read again, so the tree's latency is propagated and the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup is repaired with buffering too, which here ends better than sizing
# alone on the same tree, and hold at both corners with a margin for routing.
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

# Larger registers from the repair load the leaves more, so sinks outside
# the window are looked for once again; moves change no place.
without_derates
rehang_sinks
read_timing

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3

write_db  $::env(CTS_DIR)/cts.odb
write_def $::env(CTS_DIR)/cts.def
