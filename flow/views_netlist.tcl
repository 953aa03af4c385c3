# ------------------------------------------------------------------------------
# views_netlist.tcl : netlist with supply pins for LVS
# ------------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Fill cells hold no device and are left out. Taps, decaps and antenna
# diodes stay, since they join the wells and supplies that LVS compares;
# the kit's decaps are spacers too, so fill is told by its name.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match *__fill_* [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
if {![llength $fill]} {
  error "no fill cell masters found"
}
puts "views: fill cells left out: [lsort $fill]"

set output $::env(VIEWS_OUT)
write_verilog -include_pwr_gnd -remove_cells $fill $output.part
file rename -force $output.part $output
