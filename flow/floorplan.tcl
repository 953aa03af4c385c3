# ------------------------------------------------------------------------------
# floorplan.tcl : outline, memories, taps, pins and power grid
# ------------------------------------------------------------------------------

source flow/setup.tcl

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(MEMORY_LEF)

read_verilog $::env(SYNTH_NETLIST)
link_design xpic
read_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Design facts for the plan
# ------------------------------------------------------------------------------

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
    return ""
  }
  set twin [$::db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  return $twin
}

# A pin is in use when its net reaches another cell or port that is not a tie.
proc pin_used {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set others [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {[$other getInst] eq [$iterm getInst]} continue
    if {[string match *conb* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
    incr others
  }
  expr {$others > 0}
}

proc face_of {mterm master} {
  set box    [$mterm getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set gaps [list \
    W [$box xMin] \
    E [expr {$width - [$box xMax]}] \
    S [$box yMin] \
    N [expr {$height - [$box yMax]}]]
  set face W
  set least [dict get $gaps W]
  dict for {side gap} $gaps {
    if {$gap < $least} {
      set face  $side
      set least $gap
    }
  }
  return $face
}

set cell_area 0.0
set scan_increase 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {![regexp {^[a-z]+([01])} [$mterm getName] -> port]} continue
      lappend pins [format {{"name": "%s", "port": %d, "face": "%s", "direction": "%s", "used": %d}} \
        [$mterm getName] $port [face_of $mterm $master] [$mterm getIoType] [pin_used $iterm]]
    }
    lappend macros [format {{"name": "%s", "pins": [%s]}} [$inst getName] [join $pins ", "]]
    set macro_master $master
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set scan_increase [expr {$scan_increase + [area_um2 $twin] - [area_um2 $master]}]
  }
}

set site [[lindex [$db getLibs] 0] findSite unithd]
set tap  [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set facts [open $flow_dir/floorplan_facts.json w]
puts $facts [format {{
 "cell_area": %.3f,
 "scan_area_increase": %.3f,
 "macro_width": %.3f,
 "macro_height": %.3f,
 "site_width": %.3f,
 "row_height": %.3f,
 "tap_width": %.3f,
 "tap_distance": 14.0,
 "macros": [
  %s
 ]
}} $cell_area $scan_increase \
  [expr {double([$macro_master getWidth]) / $dbu}] [expr {double([$macro_master getHeight]) / $dbu}] \
  [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}] \
  [expr {double([$tap getWidth]) / $dbu}] [join $macros ",\n  "]]
close $facts

puts [exec python3 flow/floorplan.py $flow_dir/floorplan_facts.json --outline $::env(OUTLINE) \
  --tcl $flow_dir/floorplan_plan.tcl --json $flow_dir/floorplan_plan.json]
source $flow_dir/floorplan_plan.tcl

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

source flow/macros.tcl
source flow/tapcells.tcl
source flow/pins.tcl
source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_stage floorplan
