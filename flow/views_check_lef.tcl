# ------------------------------------------------------------------------------
# views_check_lef.tcl : LEF abstract read back and listed
# ------------------------------------------------------------------------------

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster xpic]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro xpic"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

proc box_fields {box} {
  list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set file [open $::env(VIEWS_OUT).part w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file [join [list layer [$layer getName] [um [$layer getSpacing]]] \t]
  }
}
lassign [$master getOrigin] x y
puts $file [join [list macro [$master getType] [um $x] [um $y] [um [$master getWidth]] [um [$master getHeight]]] \t]

# ------------------------------------------------------------------------------
# Pins with their antenna areas
# ------------------------------------------------------------------------------

foreach mterm [$master getMTerms] {
  set name  [$mterm getName]
  set model [$mterm getDefaultAntennaModel]
  set gate  none
  if {$model ne "NULL"} {
    set gate [tcl::mathop::+ 0.0 {*}[lmap entry [$model getGateArea] { lindex $entry 0 }]]
  }
  set diff [$mterm getDiffArea]
  set diff [expr {[llength $diff] ? [tcl::mathop::+ 0.0 {*}[lmap entry $diff { lindex $entry 0 }]] : "none"}]
  puts $file [join [list pin $name [$mterm getIoType] [$mterm getSigType] $gate $diff] \t]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $file [join [concat [list shape $name] [box_fields $box]] \t]
    }
  }
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

foreach box [$master getObstructions] {
  puts $file [join [concat obstruction [box_fields $box]] \t]
}
close $file
file rename -force $::env(VIEWS_OUT).part $::env(VIEWS_OUT)
