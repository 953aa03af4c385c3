# ------------------------------------------------------------------------------
# survivor6_fails.sby : same checks on the six-pair sequencer copy
# ------------------------------------------------------------------------------

[options]
mode bmc
depth 30
timeout 600

[engines]
smtbmc z3

[script]
read_slang xpic_pkg.sv xpic_filter_lane.sv xpic_filter_taps.sv xpic_filter_window.sv xpic_filter_reader.sv xpic_filter_sequencer.sv xpic_filter_accumulator.sv xpic_filter.sv --top xpic_filter
prep -top xpic_filter

# Without this the lane multipliers enter every step, and z3 stalls at step 8.
delete -output xpic_filter
opt_clean

[files]
xpic_pkg.sv
xpic_filter_lane.sv
xpic_filter_taps.sv
xpic_filter_window.sv
xpic_filter_reader.sv
xpic_filter_sequencer.sv
xpic_filter_accumulator.sv
xpic_filter.sv
