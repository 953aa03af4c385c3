# ------------------------------------------------------------------------------
# views_check_timing.tcl : slacks of the flat netlist or of the model
# ------------------------------------------------------------------------------

set output $::env(VIEWS_OUT)
set sdc    $::env(VIEWS_SDC)

set_thread_count $::env(VIEWS_THREADS)
read_liberty $::env(VIEWS_CELL_LIB)

# ------------------------------------------------------------------------------
# Design: the block's netlist and wires, or the model in a wrapper
# ------------------------------------------------------------------------------

set netlist [open $::env(VIEWS_NETLIST)]
set header {}
while {[gets $netlist line] >= 0 && [string trim $line] ne ""} {
  lappend header $line
}
close $netlist

if {[info exists ::env(VIEWS_MODEL)]} {
  read_liberty $::env(VIEWS_MODEL)

  # The wrapper has the block's ports and one instance of the model.
  set ports [regexp -all -inline {\m(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?[A-Za-z_]\w*;} [join $header \n]]
  if {![llength $ports]} {
    error "no port declarations in $::env(VIEWS_NETLIST)"
  }
  set names [lmap port $ports { string trimright [lindex $port end] ";" }]
  set wrapper [open $output.wrapper.v w]
  puts $wrapper "module xpic_wrapper ([join $names {, }]);"
  foreach port $ports {
    puts $wrapper "  $port"
  }
  puts $wrapper "  xpic u_xpic ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $output.wrapper.v
  link_design xpic_wrapper
} else {
  read_liberty $::env(VIEWS_MEMORY_LIB)
  read_verilog $::env(VIEWS_NETLIST)
  link_design xpic
  read_spef $::env(VIEWS_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model is held to flat timing in which the clock ports have no driving
# cell, as the model was written. In shift mode one clock enters at all three
# clock ports and the model relates its arcs to the first of them, which holds
# only where the three pins see the clock at the same time. Reconvergence
# credit between the block's registers and a reference pin inside it cannot
# be modelled, so that flat timing leaves it out too.
set flat_for_model [info exists ::env(VIEWS_FOR_MODEL)]
set model [info exists ::env(VIEWS_MODEL)]
if {$flat_for_model || $model} {
  set ::sta_crpr_enabled 0
}

set arrivals {}
if {$model} {
  set file [open $::env(VIEWS_ARRIVALS)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] kind pin early late
    if {$kind eq "arrival"} { dict set arrivals $pin [list $early $late] }
  }
  close $file
}

# In the wrapper the block's reference pins do not exist: each port delay
# takes the arrival that the flat session measured at its pin. The derates
# on the memory's cells name no cell of the wrapper and are left out.
proc read_for_model {sdc} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set clock_ports [regexp -all -inline {create_clock [^\n]*} $text]
  set clock_ports [regexp -all -inline {get_ports \{\w+\}} [join $clock_ports]]
  set clock_ports [lmap port $clock_ports { string trim [lindex $port 1] "{}" }]

  set counts {drivers 0 derates 0 resolved 0}
  foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*get_ports \{(\w+)\}} $line -> port] && $port in $clock_ports} {
      dict incr counts drivers
      continue
    }
    if {$::model && [regexp {^set_timing_derate .*get_lib_cells} $line]} {
      dict incr counts derates
      continue
    }
    if {$::model && [regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay middle pin rest]} {
      if {![dict exists $::arrivals $pin]} {
        error "no arrival for the reference pin $pin"
      }
      # An input is launched at the pin's late arrival for setup and at its
      # early one for hold. An output is strobed at the capture edge, early
      # for setup and late for hold, which counts against its delay.
      lassign [dict get $::arrivals $pin] early late
      set hold [string match {* -min *} " $middle "]
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + ($hold ? $early : $late)}]
      } else {
        set delay [expr {$delay - ($hold ? $late : $early)}]
      }
      set line "$command $delay $middle $rest"
      dict incr counts resolved
    }
    uplevel #0 $line
  }
  if {[dict get $counts drivers] != [llength $clock_ports]} {
    error "driving cells of the clock ports [join $clock_ports ,] not found once each"
  }
  puts "views: $counts"
}

set ::clock_tree_built 1
if {$flat_for_model || $model} {
  read_for_model $sdc
} else {
  read_sdc $sdc
}

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

proc ns {value} {
  if {$value eq "" || [regexp {INF} $value]} { return none }
  format %.4f $value
}

proc reported {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no figure in '$text' from $command"
  }
  return $value
}

set file [open $output.part w]
foreach side {max min} {
  puts $file [join [list worst $side [ns [reported [list report_worst_slack -$side -digits 4]]] \
    [ns [reported [list report_tns -$side -digits 4]]]] \t]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  puts $file [join [list port $name [get_property $port direction] \
    [ns [get_property $port slack_max]] [ns [get_property $port slack_min]]] \t]
}

# Rising-edge arrival at each reference pin that the constraints name
set reference {}
set text [open $sdc]
foreach pin [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $text]] {
  regexp {\{([^\}]+)\}} $pin -> name
  dict set reference $name 1
}
close $text
if {!$model} {
  foreach name [dict keys $reference] {
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      error "no rising arrival at $name: $report"
    }
    puts $file [join [list arrival $name $early $late] \t]
  }
}
close $file
file rename -force $output.part $output
