# ------------------------------------------------------------------------------
# views_lef.tcl : abstract and met5 shapes of the final design
# ------------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

set output $::env(VIEWS_OUT)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]

# Pins with their antenna areas; every layer in use is closed over the die,
# and views_lef.py opens it again at the pins and between the met5 straps.
write_abstract_lef -bloat_occupied_layers $output.abstract

# ------------------------------------------------------------------------------
# Facts for the obstructions
# ------------------------------------------------------------------------------

set file [open $output.shapes w]
set die [$block getDieArea]
puts $file [join [list die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \t]

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $file [join [list layer [$layer getName] [expr {[$layer getSpacing] / $dbu}] \
    [expr {[$layer getWidth] / $dbu}]] \t]
}

# Supply wiring on met5, straps and via landings alike
proc emit_box {file net box} {
  puts $file [join [list shape [$net getName] [[$box getTechLayer] getName] \
    [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]] \t]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getName] eq "met5"} { emit_box $file $net $part }
        }
      } elseif {[[$box getTechLayer] getName] eq "met5"} {
        emit_box $file $net $box
      }
    }
  }
}
close $file
