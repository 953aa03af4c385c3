# ------------------------------------------------------------------------------
# route_global.tcl : global routing to judge congestion
# ------------------------------------------------------------------------------

source flow/setup.tcl
read_stage placed
read_timing

set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1-met4 0.2

global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_stage route_global
write_guides $flow_dir/route_global.guide
