# ------------------------------------------------------------------------------
# acceptance_fails.tcl : routed copy with a late leaf and buffered enable
# ------------------------------------------------------------------------------

set_thread_count $::env(ACCEPTANCE_THREADS)
read_liberty $::env(ACCEPTANCE_CELL_LIB)
read_liberty $::env(ACCEPTANCE_MEMORY_LIB)
read_db $::env(FAILS_SOURCE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Leaf driver of clk_core with the most flops
# ------------------------------------------------------------------------------

set passing {__(clkbuf|buf|bufbuf|bufinv|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set pending [list [[$block findBTerm clk_core] getNet]]
set visited {}
set leaf    ""
set most    0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set term [[$iterm getMTerm] getName]
    if {[regexp {__s?e?df} $name] && $term eq "CLK"} {
      incr flops
    } elseif {[regexp {__s?dlclkp_} $name] && $term eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp $passing $name] && $term eq "A"} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} { lappend pending [$other getNet] }
      }
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$flops == 0 || $driver eq "" || ![regexp $passing [[$driver getMaster] getName]]} continue
  if {$flops > $most || ($flops == $most && [$driver getName] < [$leaf getName])} {
    set leaf $driver
    set most $flops
  }
}
if {$leaf eq ""} {
  error "no leaf driver of clk_core was found"
}
puts "leaf driver [$leaf getName] ([[$leaf getMaster] getName]) with $most flops"

# ------------------------------------------------------------------------------
# Delay cells ahead of it
# ------------------------------------------------------------------------------

# Routes and room for the new cells
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -allow_congestion
global_route -start_incremental
remove_fillers

# Three cells of about 1.0 ns at ss and 0.35 ns at ff each take the leaf's
# sinks past the skew limit at ff as well, where the routed tree meets it.
lassign [$leaf getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
# The clock stage holds its leaf drivers and their nets with dont_touch.
unset_dont_touch [$leaf getName]
unset_dont_touch [[[$leaf findITerm A] getNet] getName]
set load [get_pins [$leaf getName]/A]
foreach stage {1 2 3} {
  set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $load -location $location \
              -buffer_name acceptance_fails_delay_$stage -net_name acceptance_fails_delay_$stage]
  set load [get_pins [get_full_name $cell]/A]
}

# ------------------------------------------------------------------------------
# Buffer before one regional gate
# ------------------------------------------------------------------------------

source flow/enable_check_fails.tcl
buffer_enable $block $::env(ENABLE_FAILS_REGION)

detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4

write_db $::env(FAILS_OUT).part.odb
file rename -force $::env(FAILS_OUT).part.odb $::env(FAILS_OUT)
