# ------------------------------------------------------------------------------
# timing.tcl : placed timing at the slow corner, both modes
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage placed
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set reports $flow_dir/reports

# ------------------------------------------------------------------------------
# Slack of each path group
# ------------------------------------------------------------------------------

# Worst and total negative slack of one group, from one path to each endpoint.
proc group_slack {group} {
  with_output_to_variable text {
    report_checks -path_group $group -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4
  }
  set worst ""
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {^\S+ \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) } $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
  }
  list $worst $total
}

set mode $::env(TIMING_MODE)
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraint gaps
# ------------------------------------------------------------------------------

# Every endpoint must be constrained and every clock pin clocked, but for the
# clock pins that the design ties low (unused memory ports).
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
with_output_to_variable unclocked {
  check_setup -verbose -no_clock
}
proc tied {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_property [get_property $drivers instance] ref_name]
    if {[string match *__conb_* $cell]} {
      return 1
    }
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} $cell]} {
      return 0
    }
    set pin [get_pins -of_objects [get_property $drivers instance] -filter "direction == input"]
  }
  return 0
}

foreach line [split $unclocked \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && ![tied [get_pins $name]]} {
    append gaps "unclocked: $name\n"
  }
}

set file [open $reports/check_setup_$mode.rpt w]
puts $file $gaps
puts $file $unclocked
close $file
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "constraints of mode $mode leave gaps, see $reports/check_setup_$mode.rpt"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.rpt

set summary [open $reports/timing_$mode.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [group_slack $name] worst total
  puts $summary [format "%-6s %-9s period %8.4f  WNS %9s  TNS %12.4f" $mode $name [get_property $clock period] $worst $total]
}
puts $summary [format "%-6s %-9s setup WNS %s  TNS %s  hold WNS %s" $mode all \
  [sta::format_time [sta::worst_slack_cmd max] 4] [sta::format_time [sta::total_negative_slack_cmd max] 4] \
  [sta::format_time [sta::worst_slack_cmd min] 4]]
close $summary
puts [exec cat $reports/timing_$mode.txt]
