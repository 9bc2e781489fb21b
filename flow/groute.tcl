# Global-route probe: global route of the clock tree stage's database, then the route
# stage's repair on those wires and its incremental global route, without detailed route,
# to judge a floorplan or a change before any detailed route. Reports overflow by layer,
# the crowded places, and setup and hold by path class on the global routes' parasitics,
# before the repair and after it. Its database feeds no later stage.

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# The clock tree is built, so the constraints propagate its clocks, as in the route stage
set clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Crowded places of a routing of a copy, then the global route itself, as the route stage
# runs it
check_routability -report_file $reports/groute_crowded.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing

# The constraints again, now that wires exist (see flow/route.tcl)
read_sdc $sdc_file
source [file join [file dirname $flow_dir] checks path_class_table.tcl]
foreach {check corner} {setup SS hold SS hold FF} {
    path_class_table $check $corner "global-route estimates"
}
report_worst_slack -max -digits 1 > $reports/groute_summary.rpt
report_worst_slack -min -digits 1 >> $reports/groute_summary.rpt
report_tns -digits 1 >> $reports/groute_summary.rpt

# The route stage's repair and incremental global route (flow/route.tcl), so that the
# overflow and slack that detailed routing would start from are seen here
puts "Repaired: the route stage's repair on the global routes"
global_route -start_incremental
tune_bank_clock Route {estimate_parasitics -global_routing}
tune_ingress_clock Route {estimate_parasitics -global_routing} 1
read_sdc $sdc_file
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_repaired_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
foreach {check corner} {setup SS hold FF} {
    path_class_table $check $corner "global-route estimates after repair"
}
