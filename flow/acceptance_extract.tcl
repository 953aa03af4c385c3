# ------------------------------------------------------------------------------
# acceptance_extract.tcl : parasitics of the routed wires for acceptance
# ------------------------------------------------------------------------------

set_thread_count $::env(ACCEPTANCE_THREADS)
read_db $::env(ACCEPTANCE_DB)

# The database carries the flow's via resistances, which are lower than the
# kit's on via3 and via4 (0.38 and 0.006 ohm against 3.41 and 0.38). Each cut
# layer takes the kit's figure from the technology LEF, as sign-off does.
set tech [ord::get_db_tech]
set lef  [open $::env(ACCEPTANCE_TECH_LEF)]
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ACCEPTANCE_RC_RULES)
write_spef $::env(ACCEPTANCE_OUT).part
file rename -force $::env(ACCEPTANCE_OUT).part $::env(ACCEPTANCE_OUT)
