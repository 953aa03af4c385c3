# ------------------------------------------------------------------------------
# survivor6_prove.sby : window shift and fill level proof
# ------------------------------------------------------------------------------

[options]
mode prove
aigsmt z3
timeout 300

[engines]
abc pdr

[script]
read_slang xpic_pkg.sv xpic_filter_lane.sv xpic_filter_taps.sv xpic_filter_window.sv xpic_filter_reader.sv xpic_filter_sequencer.sv xpic_filter_accumulator.sv xpic_filter.sv --top xpic_filter
prep -top xpic_filter

# Outputs become internal nets so that only the cone of the checks is kept.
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
