# ------------------------------------------------------------------------------
# stitch.tcl : eight scan chains ordered by placement
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set chain_count  8
set stripe       [expr {100 * $dbu}]
set scan_enable  [[$block findBTerm scan_en] getNet]
set lockup       [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set port_gate    [$db findMaster sky130_fd_sc_hd__and2_1]

# ------------------------------------------------------------------------------
# Scan cells by clock and place
# ------------------------------------------------------------------------------

# Cells are grouped by clock port, so that a chain changes clock at most where
# one group ends, and each group is walked in horizontal stripes of 100 um,
# alternately west to east and east to west. The groups follow the order of
# the design's own crossings (samples to core, core to APB), so the chains
# add no new pair of clocks.
set clock_order {clk_smp clk_core pclk}
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
  set clock [lindex [clock_source [clock_pin $inst]] 0]
  set rank [lsearch $clock_order $clock]
  if {$rank < 0} {
    error "scan cell [$inst getName] has no clock port of the chain order"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend cells [list $clock $band $along $rank $inst]
}
set cells [lsort -index 3 -integer [lsort -index 1 -integer [lsort -index 2 -integer $cells]]]
set total [llength $cells]

# ------------------------------------------------------------------------------
# Chains of equal length
# ------------------------------------------------------------------------------

# No chain may end on the first stage of a synchronizer, since the scan output
# would then read it beside the second stage.
proc first_stage {inst} {
  string match *stage1_q* [$inst getName]
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $cells $start [expr {$start + $length - 1}]]
  set last [llength $members]
  while {[incr last -1] >= 0 && [first_stage [lindex $members $last 4]]} {}
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lappend chains $members
  incr start $length
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  return $net
}

proc json_string {text} {
  format {"%s"} [string map {\\ \\\\ \" \\\"} $text]
}

set record [open $flow_dir/scan_chains.json w]
puts $record "\["
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # The scan ports are gated by scan_en, so that they stay quiet and untimed in
  # functional mode.
  set first [lindex $members 0 4]
  set gate [new_cell $port_gate scan_in_gate_$chain $first]
  [$gate findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  [$gate findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm X] connect $net
  [$first findITerm SCD] connect $net

  set names  [list [json_string [$first getName]]]
  set clocks [list [json_string [lindex $members 0 0]]]
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index-1] previous_clock - - - previous
    lassign [lindex $members $index] clock - - - inst
    set net [output_net $previous Q]
    if {$clock ne $previous_clock} {

      # A chain that changes clock passes a latch that is open while the
      # launching clock is low, so that the next clock's cells see the data
      # half a cycle later.
      set latch [new_cell $lockup scan_lockup_${chain}_$index $previous]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[clock_pin $previous] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
      [$latch findITerm Q] connect $net
      lappend names  [json_string [$latch getName]]
      lappend clocks [json_string lockup]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    lappend names  [json_string [$inst getName]]
    lappend clocks [json_string $clock]
  }

  set last [lindex $members end 4]
  set gate [new_cell $port_gate scan_out_gate_$chain $last]
  [$gate findITerm A] connect [output_net $last Q]
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect [port_net scan_out\[$chain\]]

  set comma [expr {$chain < $chain_count - 1 ? "," : ""}]
  puts $record [format {{"chain": %d, "cells": [%s], "clocks": [%s]}%s} $chain [join $names ", "] [join $clocks ", "] $comma]
}
puts $record "\]"
close $record

# ------------------------------------------------------------------------------
# Enable nets of the regional gates
# ------------------------------------------------------------------------------

# Each enable register's Q drives its regional gate and the next scan input.
# The scan input moves onto a buffer of its own and the enable net is held
# with dont_touch, so the repairs, which buffer the scan path for hold in the
# shift mode, can put no cell between the register and its gate.
source flow/enable_check.tcl
set scan_buffer [$db findMaster sky130_fd_sc_hd__buf_2]
dict for {region gate} [regional_gates $block] {
  set gate_pin [$gate findITerm GATE]
  set enable   [$gate_pin getNet]
  set loads    [lmap iterm [$enable getITerms] { expr {[$iterm isOutputSignal] || $iterm eq $gate_pin ? [continue] : $iterm} }]
  set driver   [lmap iterm [$enable getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $driver] != 1} {
    error "the enable net [$enable getName] of the $region gate has [llength $driver] drivers"
  }
  set buffer [new_cell $scan_buffer enable_scan_buffer_$region [lindex $driver 0]]
  set net [odb::dbNet_create $block enable_scan_$region]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $enable
  [$buffer findITerm X] connect $net
  $enable setDoNotTouch 1
  puts "enable net [$enable getName]: [$gate getName]/GATE and [$buffer getName], held; [llength $loads] loads moved to [$net getName]"
}

# Tie cells left without loads go.
foreach inst [$block getInsts] {
  if {![string match *__conb_* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect
puts "scan chains: $chain_count over $total cells, $lockups lockup latches"

write_stage stitch
