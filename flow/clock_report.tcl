# ------------------------------------------------------------------------------
# clock_report.tcl : clk_core insertion, skew and regional enable slack
# ------------------------------------------------------------------------------

# One corner and one mode a session, as sign-off times them. Insertion delay
# and skew are the tree's own, read without the derates; enable slack keeps
# the constraints as they stand.
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set output   $::env(CLOCK_OUT)

set_thread_count 4
read_liberty [dict get [list ss $::env(CELL_LIB) ff $::env(CELL_LIB_FAST)] $corner]
read_liberty $::env(MEMORY_LIB)
read_db $database

set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Extracted wires reach the timer only through a SPEF, which is read back and
# then removed.
if {[info exists ::env(CLOCK_EXTRACT)]} {
  set spef [file rootname $output].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_EXTRACT)
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {[info exists ::env(CLOCK_GUIDES)]} {
  read_guides $::env(CLOCK_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set file  [open $output w]

# ------------------------------------------------------------------------------
# Regional enable slack
# ------------------------------------------------------------------------------

puts $file "== enable slack, mode $mode, corner $corner"
puts $file [format "%-8s %-34s %10s %10s" region pin setup_ns hold_ns]
foreach region {capture solve filter output} {
  set pin [get_pins u_clocks.u_gate_${region}.u_gate/GATE]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path to [get_full_name $pin] in mode $mode"
  }
  puts $file [format "%-8s %-34s %10.3f %10.3f" $region [get_full_name $pin] $setup $hold]
}

if {$mode ne "func"} {
  close $file
  exit
}

# ------------------------------------------------------------------------------
# Clock sinks of clk_core by region
# ------------------------------------------------------------------------------

# The network is traced from the port through buffers, inverters and gates.
# A sink belongs to the region of the regional gate above it, or to the
# always-on branch where no regional gate is above it.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc sta_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sinks {}
set gate_pins {}
set regional_pins {}
set pending [list [list [[$block findBTerm clk_core] getNet] always_on]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net region
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict lappend sinks $region [list [sta_pin $iterm] macro]
    } elseif {[string match *sdlclkp* $name]} {
      if {[regexp {^u_clocks\.u_gate_([a-z]+)\.u_gate$} [$inst getName] -> below]} {
        lappend regional_pins [list [sta_pin $iterm] $below]
      } else {
        set below $region
        lappend gate_pins [list [sta_pin $iterm] $region]
      }
      lappend pending [list [[$inst findITerm GCLK] getNet] $below]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $name]} {
      lappend pending [list [output_net $inst] $region]
    } elseif {[regexp {__s?e?df} $name]} {
      dict lappend sinks $region [list [sta_pin $iterm] flop]
    }
  }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    error "no clock arrival at $pin"
  }
  return $value
}

puts $file "== insertion delay of clk_core at flops and memory clock pins, corner $corner (ns, no derates)"
puts $file [format "%-10s %7s %7s %8s %8s %8s %8s" region flops macros min max mean skew]
set all {}
set ranked {}
foreach region {capture solve filter output always_on} {
  set values {}
  set counts {flop 0 macro 0}
  foreach entry [dict get $sinks $region] {
    lassign $entry pin kind
    set value [arrival $pin]
    lappend values $value
    lappend ranked [list $value $region $pin]
    dict incr counts $kind
  }
  lappend all {*}$values
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $file [format "%-10s %7d %7d %8.3f %8.3f %8.3f %8.3f" $region [dict get $counts flop] [dict get $counts macro] $low $high $mean [expr {$high - $low}]]
}
set low  [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts $file [format "%-10s %15d %8.3f %8.3f %8.3f %8.3f" all [llength $all] $low $high $mean [expr {$high - $low}]]

# The specification's window applies at the slow corner only.
if {$corner eq "ss"} {
  set early 0
  set late  0
  foreach entry $ranked {
    set value [lindex $entry 0]
    if {$value < 3.5} { incr early }
    if {$value > 4.0} { incr late }
  }
  puts $file [format "sinks below 3.5 ns: %d, above 4.0 ns: %d" $early $late]
}

puts $file "== earliest and latest sinks, corner $corner (ns)"
set ranked [lsort -real -index 0 $ranked]
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  lassign $entry value region pin
  puts $file [format "%8.3f  %-10s %s" $value $region $pin]
}

puts $file "== clock pins of the regional gates, corner $corner (ns)"
foreach entry $regional_pins {
  lassign $entry pin region
  puts $file [format "%-10s %-34s %8.3f" $region $pin [arrival $pin]]
}

puts $file "== clock pins of the local gates, corner $corner (ns)"
puts $file [format "%-10s %8s %8s %8s" region gates min max]
set by_region {}
foreach entry $gate_pins {
  lassign $entry pin region
  dict lappend by_region $region [arrival $pin]
}
dict for {region values} $by_region {
  puts $file [format "%-10s %8d %8.3f %8.3f" $region [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $file
