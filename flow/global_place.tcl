# ------------------------------------------------------------------------------
# global_place.tcl : read data registers by their memories, global placement
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage scan
read_timing

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Read data registers
# ------------------------------------------------------------------------------

# Each memory output goes straight into one register, which is fixed in the
# rows next to its pin so that the wire stays short, packed in pin order and
# clear of the taps. Each gets the width of its cell's largest size, so that
# repair can resize it in place.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  lappend fixed_cells [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
}

proc row_keepouts {row} {
  set box [$row getBBox]
  set used {}
  foreach cell $::fixed_cells {
    lassign $cell x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend used [list $x0 $x1]
  }
  lsort -integer -index 0 $used
}

proc largest_width {master} {
  regsub {_[0-9]+$} [$master getName] {} family
  set width [$master getWidth]
  foreach library [$::db getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${family}_\[0-9\]+\$" [$other getName]]} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

proc rows_beside {box face count} {
  set rows {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$face eq "N" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {$face eq "S" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set registers {N {} S {}}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set face [expr {[$pin yMin] >= ([$box yMin] + [$box yMax]) / 2 ? "N" : "S"}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
      dict lappend registers $face [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
  }
  dict for {face list} $registers {
    if {![llength $list]} continue
    set rows [rows_beside $box $face 4]
    set keepouts [lmap row $rows { row_keepouts $row }]
    foreach entry [lsort -integer -index 0 $list] {
      lassign $entry pin_x inst
      set width [largest_width [$inst getMaster]]
      set best ""
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set row     [lindex $rows $index]
        set row_box [$row getBBox]
        set site    [$row getSpacing]
        set origin  [lindex [$row getOrigin] 0]
        set x [expr {$origin + max(0, round(double($pin_x - $width / 2 - $origin) / $site)) * $site}]
        foreach span [lindex $keepouts $index] {
          lassign $span a b
          if {$x < $b && $x + $width > $a} {
            set x [expr {$origin + int(ceil(double($b - $origin) / $site)) * $site}]
          }
        }
        if {$x + $width > [$row_box xMax]} continue
        set cost [expr {abs($x + $width / 2 - $pin_x) + $index * [$row_box dy]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x $index]
        }
      }
      if {$best eq ""} {
        error "no room for [$inst getName] beside [$macro getName]"
      }
      lassign $best cost row x index
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      lset keepouts $index [lsort -integer -index 0 [concat [lindex $keepouts $index] [list [list $x [expr {$x + $width}]]]]]
      incr fixed
    }
  }
}
puts "read data registers fixed beside their memories: $fixed"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A conb_1 or and2_0 beside some cells breaks the kit's npc.2 rule (seven
# markers on run 32d's layout), so each keeps a site free on either side.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Slack weights nets at most twice over. At the default a small change of the
# clock gates' enables drove the placement apart (wire estimate 5.5 to 8.3 m,
# placed WNS -14.7 ns).
global_placement -timing_driven -routability_driven -timing_driven_net_weight_max 2 -keep_resize_below_overflow 0 -density $::env(DENSITY)

write_stage global_place
