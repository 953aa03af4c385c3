# ------------------------------------------------------------------------------
# acceptance_start.tcl : cell and row areas at the start of placement
# ------------------------------------------------------------------------------

set db     $::env(ACCEPTANCE_START_DB)
set output $::env(ACCEPTANCE_OUT)

read_db $db

set block [ord::get_db_block]
set area  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set file  [open $output.part w]
puts $file [join [list start [file normalize $db] [file size $db] [file mtime $db]] \t]

# ------------------------------------------------------------------------------
# Instances by class
# ------------------------------------------------------------------------------

set counts {}
set areas  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set class  [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  dict incr counts $class
  if {![dict exists $areas $class]} { dict set areas $class 0.0 }
  dict set areas $class [expr {[dict get $areas $class] + [$box getDX] * double([$box getDY]) / $area}]
}
foreach class [lsort [dict keys $counts]] {
  puts $file [join [list class $class [dict get $counts $class] [format %.3f [dict get $areas $class]]] \t]
}

# ------------------------------------------------------------------------------
# Rows and core
# ------------------------------------------------------------------------------

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box getDX] * double([$box getDY]) / $area}]
}
puts $file [join [list rows [llength [$block getRows]] [format %.3f $rows]] \t]

set core [$block getCoreArea]
puts $file [join [list core [format %.3f [expr {[$core getDX] * double([$core getDY]) / $area}]]] \t]

puts $file end
close $file
file rename -force $output.part $output
