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
