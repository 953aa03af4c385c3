# ------------------------------------------------------------------------------
# setup.tcl : threads, timing libraries and wire values of every stage
# ------------------------------------------------------------------------------

set_thread_count 4

set flow_dir   $::env(FLOW_DIR)
set cell_lib   $::env(CELL_LIB)
set memory_lib $::env(MEMORY_LIB)

file mkdir $flow_dir/reports

read_liberty $cell_lib
read_liberty $memory_lib

# Probe and low-power cells are barred as in the kit's flow, and clock gates
# without a test enable as in synthesis.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
}

# ------------------------------------------------------------------------------
# Helpers shared by the stages
# ------------------------------------------------------------------------------

proc read_stage {name} {
  read_db $::flow_dir/$name.odb
}

proc write_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

proc read_timing {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# Clock port of a clock pin and the clock gates on the way, traced back
# through gates, buffers and inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated {}
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      lappend gated [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
          break
        }
      }
    } else {
      break
    }
  }
  return [list "" $gated]
}

proc clock_pin {inst} {
  foreach name {CLK CLK_N GATE GATE_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}
