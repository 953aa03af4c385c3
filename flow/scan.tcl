# ------------------------------------------------------------------------------
# scan.tcl : scan flip-flops in place of every flip-flop
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# The kit cell's scan twin has two pins more, so each flip-flop is rebuilt as
# its twin under the same name, on the same nets, with its enable on scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName] of [$inst getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers. Each takes
# scan_en instead, so that no gate stops a chain in shift mode.
set retied 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr retied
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

# ------------------------------------------------------------------------------
# Netlist figures
# ------------------------------------------------------------------------------

set cells 0
set logic 0
set flops 0
set flops_by_clock [dict create]
set gated_by_clock [dict create]
set local_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set name [$master getName]
  if {[regexp {__(buf|clkbuf|inv|clkinv|conb|dlygate|clkdlybuf)} $name]} continue
  incr logic
  if {![regexp {__s?e?df} $name]} continue
  incr flops
  lassign [clock_source [clock_pin $inst]] port gates
  dict incr flops_by_clock $port
  dict incr gated_by_clock $port [expr {[llength $gates] > 0}]
  dict incr local_by_clock $port [expr {[lsearch -glob $gates clockgate*] >= 0}]
}

set report [open $flow_dir/reports/netlist.rpt w]
puts $report "cells                     $cells"
puts $report "logic cells               $logic"
puts $report "flip-flops                $flops"
puts $report "flip-flops swapped        $swapped"
puts $report "clock gates retied        $retied"
# Gates that synthesis inferred are named clockgate*; the regional gates are
# instantiated in the RTL.
dict for {port count} $flops_by_clock {
  set gated [dict get $gated_by_clock $port]
  set local [dict get $local_by_clock $port]
  puts $report [format "%-25s %d flip-flops, %d behind a clock gate (%.1f%%), %d behind an inferred gate (%.1f%%)" \
    "clock $port" $count $gated [expr {100.0 * $gated / $count}] $local [expr {100.0 * $local / $count}]]
}
close $report
puts [exec cat $flow_dir/reports/netlist.rpt]

write_stage scan
