# ------------------------------------------------------------------------------
# corners.tcl : slow and fast corners of the clock and routing stages
# ------------------------------------------------------------------------------

set_thread_count 4

# Setup is judged at the slow corner and hold at both. The memory has a
# typical view only, which serves both corners.
define_corners ss ff
read_liberty -corner ss $::env(CELL_LIB)
read_liberty -corner ff $::env(CELL_LIB_FAST)
read_liberty -corner ss $::env(MEMORY_LIB)
read_liberty -corner ff $::env(MEMORY_LIB)

# Probe and low-power cells are barred as in placement, and clock gates
# without a test enable as in synthesis.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
}

proc read_timing {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# The port budgets count from the register clock pin nearest the mean
# arrival, which the constraints pick when they are read. Read before any
# wires were estimated, they picked it on arrivals without wire delay, and
# on global routes one such pin lay 1.67 ns after the mean: sym_ready read
# -1.078 ns there and -0.48 ns with the pin picked on the wires (run 63).
# Every stage reads the constraints again once its wires are estimated.
proc read_port_budgets {{mode func}} {
  if {$mode eq "shift"} {
    read_sdc -mode shift $::env(SDC_SHIFT)
  } else {
    read_sdc $::env(SDC_FUNC)
  }
}
