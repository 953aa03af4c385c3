# ------------------------------------------------------------------------------
# xpic_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 9.4118  [get_ports clk_core]
create_clock -name clk_smp  -period 13.0209 [get_ports clk_smp]
create_clock -name pclk     -period 20.0    [get_ports pclk]

set_clock_uncertainty -setup 0.283 [get_clocks clk_core]
set_clock_uncertainty -setup 0.391 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/xpic_shared.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_smp: sample streams, west edge
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_smp]
set samples [get_ports smp_*]
set_input_delay {*}$outside -max 5.9 $samples
set_input_delay {*}$outside -min 0.0 $samples

# ------------------------------------------------------------------------------
# clk_core: descriptors, west edge, and symbols, east edge
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 3.8 [get_ports {desc_*_data desc_*_valid}]
set_input_delay  {*}$outside -min 0.0 [get_ports {desc_*_data desc_*_valid}]
set_output_delay {*}$outside -max 3.8 [get_ports desc_*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_*_ready]

set_output_delay {*}$outside -max 4.7 [get_ports sym_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports sym_* -filter "direction == output"]
set_input_delay  {*}$outside -max 4.7 [get_ports sym_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports sym_ready]

# ------------------------------------------------------------------------------
# pclk: APB, north edge
# ------------------------------------------------------------------------------

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 7.0 [get_ports apb_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$outside -max 7.0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset ports are asserted asynchronously and reach only the reset
# synchronizers in this mode. Their paths are bounded, not timed to a clock;
# the release is timed by the synchronizers' own clocks.
set resets [get_ports {rst_core_n rst_smp_n rst_apb_n}]
set_max_delay 9.4 -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Crossings between the functional clocks
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Each crossing passes a synchronizer, a
# Gray-coded pointer or a handshake whose data is held while its flag is
# synchronized, so its wires are bounded to less than one clk_core period and
# not timed to either clock. Hold is not checked across.
foreach {launch capture} {
  clk_smp  clk_core
  clk_core clk_smp
  clk_core pclk
  pclk     clk_core
} {
  set_max_delay 9.4 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
