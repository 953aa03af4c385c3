# ------------------------------------------------------------------------------
# pins.tcl : ports by interface edge
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock of each reset port
# ------------------------------------------------------------------------------

# A reset port belongs to the clock port of the first register whose
# asynchronous pin it drives, found through buffers on the clock side.
proc driving_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} break
  }
  return ""
}

proc reset_clock {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [driving_port [$clock getNet]]
    }
  }
  error "reset port $port reaches no register"
}

proc clock_port {clock} {
  get_full_name [get_property [get_clocks $clock] sources]
}

proc port_names {pattern} {
  lmap port [get_ports -quiet $pattern] { get_full_name $port }
}

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set edges [dict create \
  west        [concat [port_names smp_*] [port_names desc_*] [clock_port clk_smp]] \
  east        [port_names sym_*] \
  north_clock [clock_port clk_core] \
  north_bus   [concat [port_names apb_*] [clock_port pclk]] \
  south       [port_names scan_*]]

foreach reset [port_names rst_*] {
  set clock [reset_clock $reset]
  dict for {edge ports} $edges {
    if {$clock in $ports} { dict lappend edges $edge $reset }
  }
}

set placed [concat {*}[dict values $edges]]
foreach port [port_names *] {
  if {$port ni $placed} {
    error "port $port belongs to no interface edge"
  }
}

foreach region $pin_regions {
  lassign $region edge side begin end
  set_io_pin_constraint -pin_names [dict get $edges $edge] -region $side:$begin-$end
}

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20
