# ------------------------------------------------------------------------------
# antenna_areas.tcl : antenna gate areas as sign-off reads them
# ------------------------------------------------------------------------------

namespace eval antenna_areas {}

# The kit's cell LEF gives the diode's pin a gate area equal to its diffusion,
# and the check counts it as gate, so each diode more than halved its net's
# ratio. Sign-off's LEF gives the diode no gate: run 42 had six nets up to 21%
# over the rule there and none in the router's check. The diodes' gate areas
# are taken out.
#
# The routing stage enters the memory's input gate areas in square database
# units, a million times the routing copy's LEF, so no net into the memory
# can fail there. They are set here in square microns, as that LEF states,
# times the given scale (1 for the rule itself; the check's failing case
# takes a tenth). Returns the number of memory pins given an area.
proc antenna_areas::set_signoff_areas {memory_lef scale} {
  set db [ord::get_db]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE_ANTENNACELL"} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getDefaultAntennaModel] ne "NULL"} {
          $mterm createDefaultAntennaModel
        }
      }
    }
  }
  set lef  [open $memory_lef]
  set pins 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set mterm [$master findMTerm $name]
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry [expr {$area * $scale}]
      incr pins
    }
  }
  close $lef
  if {$pins == 0} {
    error "no antenna gate area in $memory_lef"
  }
  puts "memory input pins with an antenna gate area: $pins"
  return $pins
}
