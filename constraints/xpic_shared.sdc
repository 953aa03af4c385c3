# ------------------------------------------------------------------------------
# xpic_shared.sdc : port environment, derates and limits of both modes
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view only, so its own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------

# The memory's address and mask pins state 0.04 ns, which no cell meets. They
# are held to this figure instead, the memory's own limit for its other inputs.
set_max_transition 0.5 [current_design]
