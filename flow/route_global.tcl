# ------------------------------------------------------------------------------
# route_global.tcl : global routing to judge congestion
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage placed
read_timing

# The capacity is that of the routing stage, whose global route must end
# without overflow: met1 and met2 lose more to pin access and the cells' own
# metal, met3 and met4 little. The placer does not read these, since they are
# set in this session only.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_stage route_global
write_guides $flow_dir/route_global.guide
