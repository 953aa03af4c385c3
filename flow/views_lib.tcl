# ------------------------------------------------------------------------------
# views_lib.tcl : timing model of one mode and corner
# ------------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER_NAME)

set_thread_count $::env(VIEWS_THREADS)
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_MEMORY_LIB)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints without the port drivers
# ------------------------------------------------------------------------------

# A driving cell on a clock port would be counted into every arc of the model,
# and the chip's own driver would then count twice. The constraints are read
# with set_driving_cell ignored; every other line stays as sign-off reads it.
set dropped 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {$dropped == 0} {
  error "the constraints of $mode set no driving cell, so none was left out"
}
puts "views: $dropped set_driving_cell commands left out"

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set output $::env(VIEWS_OUT)
write_timing_model -library_name xpic_${mode}_$corner -cell_name xpic $output.part
file rename -force $output.part $output
