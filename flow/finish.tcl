# ------------------------------------------------------------------------------
# finish.tcl : shift-mode hold, branch delays and slew repairs
# ------------------------------------------------------------------------------

source flow/corners.tcl
set cts_dir   $::env(CTS_DIR)
set final_dir $::env(FINAL_DIR)
read_db $cts_dir/eco.odb
set ::clock_tree_built 1
read_sdc -mode shift $::env(SDC_SHIFT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $cts_dir/reports
set extract [list -ext_model_file $::env(RC_RULES_SLOW)]
set hold_margin 0.05

source flow/slew_eco.tcl

# ------------------------------------------------------------------------------
# Antenna areas as sign-off reads them
# ------------------------------------------------------------------------------

source flow/antenna_areas.tcl
antenna_areas::set_signoff_areas $::env(MEMORY_LEF_ANTENNA) 1.0

# ------------------------------------------------------------------------------
# Delay cells on named branches
# ------------------------------------------------------------------------------

source flow/eco_branches.tcl

# ------------------------------------------------------------------------------
# Hold in the shift mode
# ------------------------------------------------------------------------------

# One test clock drives all three trees in this mode, so paths between the
# functional domains are timed; the earlier stages repaired hold in the
# functional mode alone (run 38: 49 ends short at ff in the shift mode). These
# rounds see the shift mode alone, so the named branches go first and leave
# them small misses. The setup aim lies far below any slack, so only hold is
# repaired. The routes mend antennas with metal bridges alone, since the
# repair's own antenna step also adds gates with an open output; the rounds
# below add the diodes.
extract_parasitics -for_timing {*}$extract
read_port_budgets shift
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
repair_routed_timing -rounds 3 -skip_design -skip_antennas -setup_margin -20 -hold_margin $hold_margin \
  -extract_args $extract -route_args {-bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas}

# ------------------------------------------------------------------------------
# Nets of the new delay cells over the slew limit
# ------------------------------------------------------------------------------

# The rounds above mend no limits, and the rows round the APB register
# fields are 97 to 98% full, so the delay cells that they put on the
# request_wdata and request_word to wdata_q and word_q paths stand 230 to
# 360 um off the 41 um between the registers, and no legalization found
# them room nearer (run 65). A request register (sedfxtp_1) then drove that
# detour with a 0.82 ns edge at ss and the delay cell drove it back (run 64:
# 105 of sign-off's 169 pins over 0.5 ns at ss). Each driver of a net of a
# new cell that is over 0.45 ns gets a larger cell or a buffer
# (flow/slew_eco.tcl), with its neighbours free to give way but for those
# that the routing stage marked within 0.3 ns of setup slack; repair by this
# session's timer, the shift mode's, took the functional mode's setup to
# -1.84 ns at an input port buffer in a trial (run 65). A larger cell loads
# the nets into it (a request register's data input read 0.80 ns after the
# first pass in a trial), so a second pass takes the nets of the changed
# cells too. A larger driver shortens its paths, so hold is repaired once
# more.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { lappend new_cells $inst }
}
set touched $new_cells
for {set pass 0} {$pass < 2} {incr pass} {
  extract_parasitics -for_timing {*}$extract
  set changed [slew_eco::repair 0.45 1 $touched]
  read_port_budgets shift
  puts "slew pass $pass: [llength $touched] cells; drivers of their nets over 0.45 ns given a larger cell or a buffer: [llength $changed]"
  if {![llength $changed]} break
  foreach net [slew_eco::legalize $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_slew_drc.rpt
  set touched [concat $touched [slew_eco::alive $changed]]
}

# The planned trees' buffers (flow/scan_tree.tcl) are held by dont_touch,
# so the passes here leave their nets. In run 70 (variant E) the net from
# scan_en_repeat_118 to scan_en_repeat_117, between the band and the strip
# between the north rows, was routed round a crowded channel on 2,354 um of
# wire (907 um in run 69) and read 1.044 ns at ss and 0.66 ns at tt in
# sign-off. A tree buffer whose loads see more than 0.45 ns, with the
# controls free, gets a buf_12 midway on its path round the memories.
set controls [get_ports {scan_en scan_mode}]
extract_parasitics -for_timing {*}$extract
unset_case_analysis $controls
set long_trees {}
foreach inst [$block getInsts] {
  if {[scan_tree::is_tree_cell $inst] && [scan_tree::load_slew $inst] > 0.45} {
    lappend long_trees $inst
  }
}
set_case_analysis 1 $controls
set repeaters {}
foreach inst $long_trees {
  set net [[$inst findITerm X] getNet]
  set held [concat [list $inst] [lmap iterm [$net getITerms] { $iterm getInst }]]
  foreach cell $held { $cell setDoNotTouch 0 }
  $net setDoNotTouch 0
  set repeater [slew_eco::repeater $inst $net]
  foreach cell $held { $cell setDoNotTouch 1 }
  $net setDoNotTouch 1
  if {$repeater eq ""} {
    puts "tree buffer [$inst getName] over 0.45 ns at its loads, on a short route"
    continue
  }
  puts "tree buffer [$inst getName] given [$repeater getName] midway on its route"
  lappend repeaters $repeater
}
if {[llength $repeaters]} {
  foreach net [slew_eco::legalize $repeaters] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_slew_drc.rpt
  set touched [concat $touched [slew_eco::alive $repeaters]]
}
puts "planned tree buffers given a midway repeater: [llength $repeaters]"

# Taps and level inverters of the clk_core trees that the clock stage sized
# down read up to 0.52 ns at sign-off where its estimate kept them within
# 0.40 ns (a clkinv_2 on four leaf drivers over 240 um, a trial of run 72).
# Such an inverter whose loads see more than 0.45 ns here takes the next
# larger size; its sinks come a little earlier, which the hold repair below
# sees.
extract_parasitics -for_timing {*}$extract
set grown {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_(capture|solve|filter|output|always_on)_(tap_)?[0-9]+(_gate)?$} [$inst getName]]} continue
  if {![regexp {__clkinv_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size >= 16} continue
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
  }
  if {$worst <= 0.45} continue
  set larger [slew_eco::larger [$inst getMaster]]
  if {$larger eq ""} continue
  puts [format "tree inverter %s %s to %s, %.3f ns at its loads" [$inst getName] [[$inst getMaster] getName] [$larger getName] $worst]
  set nets [list $net [[$inst findITerm A] getNet]]
  foreach held [concat [list $inst] $nets] { $held setDoNotTouch 0 }
  replace_cell [$inst getName] [$larger getName]
  foreach held [concat [list $inst] $nets] { $held setDoNotTouch 1 }
  lappend grown $inst
}
if {[llength $grown]} {
  foreach net [slew_eco::legalize $grown] {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setDoNotTouch $held
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_slew_drc.rpt
  set touched [concat $touched $grown]
}
puts "clk_core tree inverters grown for slew: [llength $grown]"

# The extraction here counts no coupling capacitance, which sign-off's does,
# so long nets read low: a buf_16 on 1,164 um of wire read 0.53 ns at
# sign-off (trial 22 of run 72) where this stage saw it at 0.443 ns. A
# signal net of more than 1,000 um whose loads see more than 0.44 ns here
# takes a buf_12 midway on its route. Taken to 800 um and 0.38 ns, the step
# gave 82 nets a repeater and cost 0.2 ns of setup on the configuration paths
# into the solver's lanes.
extract_parasitics -for_timing {*}$extract
unset_case_analysis $controls
set long_pins [slew_eco::drivers 0.44]
set_case_analysis 1 $controls
set midway {}
foreach pin $long_pins {
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] / 1000.0 < 1000} continue
  set length [expr {[$wire getLength] / 1000.0}]
  set held_loads [lmap iterm [$net getITerms] { expr {[[$iterm getInst] isDoNotTouch] ? $iterm : [continue]} }]
  if {[llength $held_loads]} continue
  set repeater [slew_eco::repeater $inst $net]
  if {$repeater eq ""} continue
  puts [format "long net %s of %.0f um given %s midway" [$net getName] $length [$repeater getName]]
  lappend midway $repeater
}
if {[llength $midway]} {
  foreach net [slew_eco::legalize $midway] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_slew_drc.rpt
  set touched [concat $touched [slew_eco::alive $midway]]
}
puts "long nets given a midway repeater: [llength $midway]"

# A last pass takes every net. The routing stage's last repair rounds and the
# moves of the passes above leave drivers over the limit that no new cell
# touches: in run 67 a nor3_1 at 0.63 ns, a register's output at 0.55 ns and
# a nor2_1 that a legalization had moved by 58 um, at 0.71 ns. Drivers marked
# setup_critical, and drivers whose inputs come from marked cells, are left.
# A larger cell loads the nets into it (a clkbuf_1 ahead of an inverter grown
# from inv_6 to inv_12 read 0.52 ns in trial h of run 68), so a second
# pass takes the nets of the cells that the first changed.
set only {}
for {set pass 0} {$pass < 2} {incr pass} {
  extract_parasitics -for_timing {*}$extract
  set changed [slew_eco::repair 0.45 1 $only 0 2]
  read_port_budgets shift
  puts "slew pass over [expr {$pass ? "the changed cells' nets" : "all nets"}]: drivers over 0.45 ns given a larger cell or a buffer: [llength $changed]"
  if {![llength $changed]} break
  foreach net [slew_eco::legalize $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_slew_drc.rpt
  set touched [concat $touched [slew_eco::alive $changed]]
  set only [slew_eco::alive $changed]
}
if {[llength $touched] > [llength $new_cells]} {
  extract_parasitics -for_timing {*}$extract
  read_port_budgets shift
  repair_routed_timing -rounds 2 -skip_design -skip_antennas -setup_margin -20 -hold_margin $hold_margin \
    -extract_args $extract -route_args {-bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas}
}

# ------------------------------------------------------------------------------
# Output ports behind delay cells
# ------------------------------------------------------------------------------

# A delay cell of the hold repair drove apb_rdata[14] with a 0.84 ns edge at
# ss (run 47). An output whose edge is over 0.4 ns gets a buffer beside its
# driver, which then drives the wire to the port; it adds delay, so hold is
# kept. Placed by the port, the buffer left the delay cell a 1.05 ns edge on
# the long wire (run 54).
extract_parasitics -for_timing {*}$extract
set weak {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  if {[get_property [get_ports [$bterm getName]] slew_max] > 0.4} { lappend weak [$bterm getName] }
}
foreach port $weak {
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  set driver [lindex [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set box [[$driver getInst] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $port] -buffer_name port_buffer -net_name port_net \
    -location [list [expr {[$box xMax] / 1000.0 + 2}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
puts "output ports given a buffer: [llength $weak] $weak"
if {[llength $weak]} {
  set added [lmap inst [$block getInsts] { expr {[string match port_buffer* [$inst getName]] ? $inst : [continue]} }]
  foreach net [legalize_new $added] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $reports/final_port_drc.rpt
}

# ------------------------------------------------------------------------------
# Database for the last repairs
# ------------------------------------------------------------------------------

write_db $cts_dir/finish.odb
