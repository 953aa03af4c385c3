# ------------------------------------------------------------------------------
# views_sdc.tcl : resolved constraints of one mode and corner
# ------------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER_NAME)

set_thread_count $::env(VIEWS_THREADS)
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_MEMORY_LIB)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets take their reference pins from this corner's clock tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set output $::env(VIEWS_OUT)
write_sdc -digits 6 $output.raw

# ------------------------------------------------------------------------------
# Clean-up for the chip
# ------------------------------------------------------------------------------

# The writer names the library files it read and ties each driving cell to the
# library of this corner; both are dropped, so the file names no file and
# reads at any corner.
set file [open $output.raw]
set lines [split [read $file] \n]
close $file

set kept {}
foreach line $lines {
  if {[regexp {^#\s*(generated-by|libraries):} $line]} continue
  regsub -all { -library \S+} $line {} line
  lappend kept $line
}
set text [join $kept \n]
if {[regexp {(/opt/|/work/|/tmp/|build/|\.lib\M|\.sdc\M|\ysource\y)} $text found]} {
  error "the written constraints still name a file ($found)"
}

set file [open $output.part w]
puts $file "# xpic constraints, mode $mode, corner $corner, every value resolved"
puts $file "# on the routed block; names are relative to the block's instance."
puts -nonewline $file $text
close $file
file delete $output.raw
file rename -force $output.part $output
