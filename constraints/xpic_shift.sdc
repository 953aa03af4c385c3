# ------------------------------------------------------------------------------
# xpic_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The tester drives one 25 MHz clock into all three clock ports, so the block's
# three trees form one synchronous clock.
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_smp pclk}]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan controls high: every clock gate is open, every scan
# cell takes its scan input and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/xpic_shared.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan chains, south edge
# ------------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 16.0 [get_ports scan_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_* -filter "direction == input"]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester drives the resets from the test clock and holds them inactive
# while shifting. The scan bypass takes them to every register, so they are
# timed to the test clock with the budget of the other tester inputs.
set_input_delay {*}$outside -max 16.0 [get_ports {rst_core_n rst_smp_n rst_apb_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_core_n rst_smp_n rst_apb_n}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The functional ports keep their budgets against the test clock, so the
# chip's own registers next to them stay timed in this mode too.
set_input_delay  {*}$outside -max 5.9 [get_ports smp_*]
set_input_delay  {*}$outside -min 0.0 [get_ports smp_*]

set_input_delay  {*}$outside -max 3.8 [get_ports {desc_*_data desc_*_valid}]
set_input_delay  {*}$outside -min 0.0 [get_ports {desc_*_data desc_*_valid}]
set_output_delay {*}$outside -max 3.8 [get_ports desc_*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_*_ready]

set_output_delay {*}$outside -max 4.7 [get_ports sym_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports sym_* -filter "direction == output"]
set_input_delay  {*}$outside -max 4.7 [get_ports sym_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports sym_ready]

set_input_delay  {*}$outside -max 7.0 [get_ports apb_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$outside -max 7.0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == output"]
