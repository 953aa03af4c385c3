# ------------------------------------------------------------------------------
# enable_check.tcl : enable registers drive the regional gates directly
# ------------------------------------------------------------------------------

# Register index of each region, as in the specification's table of
# clock-gating regions
set enable_index {capture 0 solve 1 filter 2 output 3}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc iterm_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Regional gates by region, found among the clock gate cells by name
proc regional_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
    if {[regexp {^u_clocks\.u_gate_([a-z]+)\.u_gate$} [$inst getName] -> region]} {
      dict set gates $region $inst
    }
  }
  return $gates
}

# One record for each region of enable_index: the gate's GATE pin, its net,
# the driver found, the register that must drive it, whether it does, and
# whether the net is held from repair.
proc enable_drivers {block} {
  set gates [regional_gates $block]
  set records {}
  dict for {region index} $::enable_index {
    set register "u_clocks.gate_enable_q\[$index\]"
    set record [dict create region $region register $register pin none net none driver none master none \
                  direct 0 held 0 loads 0]
    if {![dict exists $gates $region]} {
      lappend records $record
      continue
    }
    set gate [dict get $gates $region]
    dict set record pin "[plain_name [$gate getName]]/GATE"
    set net [[$gate findITerm GATE] getNet]
    if {$net eq "NULL"} {
      lappend records $record
      continue
    }
    dict set record net [plain_name [$net getName]]
    dict set record held [$net isDoNotTouch]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    dict set record loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
    set found [concat [lmap iterm $drivers { iterm_name $iterm }] $ports]
    if {[llength $found]} {
      dict set record driver [join $found ,]
    }
    if {[llength $drivers] == 1 && ![llength $ports]} {
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      dict set record master $master
      # Synthesis names a register after its signal, with a suffix of its own
      set expected "^[string map {. \\. [ \\[ ] \\]} $register](\\$\\S*)?/Q$"
      dict set record direct [expr {[regexp $expected [dict get $record driver]] && [regexp {__s?e?df} $master]}]
    }
    lappend records $record
  }
  return $records
}

# Fails unless every regional gate's GATE pin is driven by its own enable
# register's Q, with no buffer, inverter or other cell between.
proc check_enables {block} {
  set faults {}
  set records [enable_drivers $block]
  foreach record $records {
    dict with record {
      puts [format "enable check: %-8s %s driven by %s (%s), net %s, %d loads, %s" $region $pin $driver $master $net \
              $loads [expr {$held ? "held" : "not held"}]]
      if {!$direct} {
        lappend faults "$region by $driver"
      }
    }
  }
  if {[llength $faults]} {
    error "enable check: [llength $faults] of [llength $records] regional gates not driven directly by their enable register: [join $faults {; }]"
  }
  puts "enable check: [llength $records] regional gates, each driven directly by its enable register"
}

# Alone, on a saved database
if {[info exists ::env(ENABLE_CHECK_DB)]} {
  read_db $::env(ENABLE_CHECK_DB)
  check_enables [ord::get_db_block]
}
