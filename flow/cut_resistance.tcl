# ------------------------------------------------------------------------------
# cut_resistance.tcl : the kit's via resistances on the database
# ------------------------------------------------------------------------------

# The database carries the flow's via resistances, which are lower than the
# kit's on via3 and via4 (0.38 and 0.006 ohm against 3.41 and 0.38). Each cut
# layer takes the kit's figure from the technology LEF, as sign-off does.
proc set_kit_cut_resistances {tech_lef} {
  set tech [ord::get_db_tech]
  set lef  [open $tech_lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [$tech findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
        puts "cut layer $layer: $ohms ohm"
      }
    }
  }
  close $lef
}
