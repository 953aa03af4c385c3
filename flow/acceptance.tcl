# ------------------------------------------------------------------------------
# acceptance.tcl : clock tree and gate enable figures of one session
# ------------------------------------------------------------------------------

set mode   $::env(ACCEPTANCE_MODE)
set corner $::env(ACCEPTANCE_CORNER)
set db     $::env(ACCEPTANCE_DB)
set spef   $::env(ACCEPTANCE_SPEF)
set output $::env(ACCEPTANCE_OUT)

set_thread_count $::env(ACCEPTANCE_THREADS)
read_liberty $::env(ACCEPTANCE_CELL_LIB)
read_liberty $::env(ACCEPTANCE_MEMORY_LIB)
read_db $db

set block [ord::get_db_block]
set file  [open $output.part w]

proc emit {args} {
  puts $::file [join $args \t]
}

proc ns {value} {
  if {$value eq ""} { return none }
  format %.4f $value
}

set source $spef
if {[file type $spef] eq "link"} {
  set source [file normalize [file join [file dirname $spef] [file readlink $spef]]]
}
emit session $mode $corner [file normalize $db] [file size $db] [file mtime $db] $spef $source

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# The sign-off run writes '|' as the divider where a flat name holds a slash.
# Such a file is refused, because the timer here looks names up by '/'.
set header [open $spef]
for {set count 0} {$count < 40 && [gets $header line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] && $divider ne "/"} {
    error "$spef uses the divider '$divider'"
  }
}
close $header
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated [string map {\\ {}} $pin] 1
  }
}
emit annotation [dict size $unannotated]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every slew limit that the constraints set is recorded as it is read, so a
# limit on clock paths is found wherever a file sets it.
set transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::transition_limits [lmap word $args {
    expr {[catch {join [lmap object $word { get_name $object }] ,} name] ? $word : $name}
  }]
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(ACCEPTANCE_SDC)

foreach limit $transition_limits {
  emit transition_limit {*}$limit
}

# ------------------------------------------------------------------------------
# Clock networks from the ports
# ------------------------------------------------------------------------------

# Each clock port's network is traced through buffers, inverters and clock
# gates down to the flops, latches and memory clock pins. A sink belongs to
# the region of the regional gate above it, or to the always-on branch. Any
# other load on a clock net is reported, so nothing is left out unseen.
set passing {__(clkbuf|buf|bufbuf|bufinv|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set regional {^u_clocks\.u_gate_([a-z]+)\.u_gate$}

set sinks   {}
set gates   {}
set tree    {}
set visited {}
foreach port {clk_core clk_smp pclk} {
  set pending [list [list [[$block findBTerm $port] getNet] [expr {$port eq "clk_core" ? "always_on" : $port}] none]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net region gating
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin  [sta::db_to_sta_pin $iterm]
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      lappend tree [list $port $region $pin [$iterm isOutputSignal]]
      if {[$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isBlock] && $term in {clk0 clk1}} {
        lappend sinks [list $port $region macro $gating $pin]
      } elseif {[regexp {__s?dlclkp_} $name] && $term eq "CLK"} {
        if {$port eq "clk_core" && [regexp $regional [$inst getName] -> below]} {
          lappend gates [list $below regional $pin]
          lappend pending [list [[$inst findITerm GCLK] getNet] $below regional]
        } else {
          lappend gates [list $region local $pin]
          lappend pending [list [[$inst findITerm GCLK] getNet] $region local]
        }
      } elseif {[regexp $passing $name] && $term eq "A"} {
        # The antenna repair leaves some gates with an open output.
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [list [$other getNet] $region $gating] }
        }
      } elseif {[regexp {__s?e?df} $name] && $term in {CLK CLK_N}} {
        lappend sinks [list $port $region flop $gating $pin]
      } elseif {[regexp {__dl[xr]} $name] && $term in {GATE GATE_N}} {
        lappend sinks [list $port $region latch $gating $pin]
      } elseif {[regexp {__diode_} $name]} {
        continue
      } else {
        emit stray $port $region [get_full_name $pin] $name
      }
    }
  }
}

# Flops and memory clock pins that no clock port reaches
set reached {}
foreach entry $sinks {
  dict set reached [get_full_name [lindex $entry end]] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set terms {clk0 clk1}
  } elseif {[regexp {__s?e?df} $name]} {
    set terms {CLK CLK_N}
  } else {
    continue
  }
  foreach term $terms {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[dict exists $reached [get_full_name $pin]]} continue
    emit unclocked [get_full_name $pin] $name [sta::pin_sim_logic_value $pin]
  }
}

foreach port {clk_core clk_smp pclk} {
  if {[dict exists $unannotated $port]} {
    emit unannotated $port $port
  }
}
foreach entry $tree {
  lassign $entry port region pin driver
  if {$driver && [dict exists $unannotated [get_full_name $pin]]} {
    emit unannotated $port [get_full_name $pin]
  }
}

# ------------------------------------------------------------------------------
# Regional gate enables
# ------------------------------------------------------------------------------

source flow/enable_check.tcl
set regional_gates [regional_gates $block]
foreach region {capture solve filter output} {
  if {![dict exists $regional_gates $region]} {
    emit enable $region missing
    continue
  }
  set inst [dict get $regional_gates $region]
  set pin [sta::db_to_sta_pin [$inst findITerm GATE]]
  set row [list enable $region [get_full_name $pin]]
  foreach side {max min} {
    set path [find_timing_paths -to $pin -path_delay $side]
    if {[llength $path] == 1} {
      lappend row [ns [get_property $path slack]] [get_full_name [get_property $path startpoint]]
    } else {
      lappend row none none
    }
  }
  emit {*}$row
}

# The cell that drives each GATE pin, judged against the region's own
# enable register
foreach record [enable_drivers $block] {
  emit enable_driver {*}[lmap key {region pin net driver master register direct held} { dict get $record $key }]
}

# ------------------------------------------------------------------------------
# Arrival at sinks and gates
# ------------------------------------------------------------------------------

# Arrivals are those of the clock's rising edge, read first with the
# constraints' derates and then without them, as the tree's own delay.
proc arrivals {pin} {
  list [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_max_rise]]
}

set derated {}
foreach entry [concat $sinks $gates] {
  set pin [lindex $entry end]
  dict set derated $pin [arrivals $pin]
}

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

foreach entry $sinks {
  lassign $entry port region kind gating pin
  emit sink $port $region $kind $gating [get_full_name $pin] {*}[arrivals $pin] {*}[dict get $derated $pin]
}
foreach entry $gates {
  lassign $entry region kind pin
  emit gate $region $kind [get_full_name $pin] {*}[arrivals $pin] {*}[dict get $derated $pin]
}

# ------------------------------------------------------------------------------
# Slew at every pin of the clock trees
# ------------------------------------------------------------------------------

foreach entry $tree {
  lassign $entry port region pin
  emit tree_pin $port $region [get_full_name $pin] [ns [get_property $pin slew_max]]
}

emit end
close $file
file rename -force $output.part $output
