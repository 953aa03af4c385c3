# ------------------------------------------------------------------------------
# macros.tcl : memory placement and channel blockages
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Every memory lies inside the core, on the manufacturing grid, apart from the
# others by its halos.
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
foreach place $macro_places {
  set box [[$block findInst [lindex $place 0]] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "memory [lindex $place 0] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "memory [lindex $place 0] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    set gap [expr {2 * $macro_halo * $dbu}]
    if {[$box xMin] < $x1 + $gap && [$box xMax] + $gap > $x0 && [$box yMin] < $y1 + $gap && [$box yMax] + $gap > $y0} {
      error "memory [lindex $place 0] overlaps the halo of $name"
    }
  }
  lappend boxes [list [lindex $place 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# The channels between the memories are routing space. Each is a hard placement
# blockage, and the rows under it are cut so that no tap lands there either.
proc dbu_box {box} {
  lmap value $box { expr {round($value * $::dbu)} }
}

foreach channel $channels {
  odb::dbBlockage_create $block {*}[dbu_box $channel]
}

# Soft blockages keep out global placement only, so rows stay under them.
foreach box $soft_blockages {
  [odb::dbBlockage_create $block {*}[dbu_box $box]] setSoft
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign [dbu_box $channel] x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set pieces {}
    foreach span $free {
      lassign $span a b
      if {$x0 > $a} { lappend pieces [list $a [expr {min($b, $x0)}]] }
      if {$x1 < $b} { lappend pieces [list [expr {max($a, $x1)}] $b] }
    }
    set free $pieces
  }
  if {$free eq [list [list [$box xMin] [$box xMax]]]} continue

  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set step    [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_destroy $row
  set piece 0
  foreach span $free {
    lassign $span a b
    set first [expr {$origin_x + int(ceil(double($a - $origin_x) / $step)) * $step}]
    set sites [expr {($b - $first) / $step}]
    if {$sites <= 0} continue
    odb::dbRow_create $block ${name}_$piece $site $first $origin_y $orient HORIZONTAL $sites $step
    incr piece
  }
}
