# ------------------------------------------------------------------------------
# clock_calibration.tcl : clock wire capacitance against extracted parasitics
# ------------------------------------------------------------------------------

# Reads a routed database and the sign-off SPEF of its slow corner, and gives
# the error of placement estimates of clk_core sink arrival at each scale of
# the met3 and met4 capacitance. The clock stage takes the scale whose mean
# error is nearest zero.
source flow/corners.tcl
read_db $::env(CALIBRATION_DB)
set ::clock_tree_built 1
proc without_derates {} {
  foreach edge {-early -late} {
    set_timing_derate $edge 1.0 -cell_delay
    set_timing_derate $edge 1.0 -net_delay
    set_timing_derate $edge 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  }
}
read_timing
without_derates

set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e6} { lappend sinks $pin }
}

proc arrivals {} {
  lmap pin $::sinks { get_property $pin arrival_max_rise }
}

# Estimates first: once a SPEF is read, later estimates keep part of it.
set estimates {}
foreach scale $::env(CALIBRATION_SCALES) {
  read_timing
  without_derates
  set_layer_rc -layer met3 -capacitance [expr {2.14962e-4 * $scale}] -resistance 1.567e-4
  set_layer_rc -layer met4 -capacitance [expr {1.48128e-4 * $scale}] -resistance 1.567e-4
  estimate_parasitics -placement
  dict set estimates $scale [arrivals]
}

read_spef -corner ss $::env(CALIBRATION_SPEF)
set extracted [arrivals]

set output [open $::env(CALIBRATION_OUT) w]
puts $output [format "extracted: %d sinks, mean %.3f ns, %.3f to %.3f ns" [llength $extracted] \
  [expr {[::tcl::mathop::+ {*}$extracted] / [llength $extracted]}] [tcl::mathfunc::min {*}$extracted] [tcl::mathfunc::max {*}$extracted]]
puts $output [format "%-6s %9s %9s %9s %9s" scale mean_ns sd_ns min_ns max_ns]
dict for {scale estimated} $estimates {
  set errors [lmap late $extracted early $estimated { expr {$late - $early} }]
  set mean [expr {[::tcl::mathop::+ {*}$errors] / [llength $errors]}]
  set square 0.0
  foreach error $errors { set square [expr {$square + ($error - $mean) ** 2}] }
  puts $output [format "%-6.2f %+9.3f %9.3f %+9.3f %+9.3f" $scale $mean [expr {sqrt($square / [llength $errors])}] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
close $output
