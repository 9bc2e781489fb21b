# Routing: global route, antennas, detailed route on M2 to M7, then fill

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Global route, and repair on its wires
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
tune_bank_clock Route {estimate_parasitics -global_routing}
tune_ingress_clock Route {estimate_parasitics -global_routing} 1

# The port budgets hang on the register whose clock arrives nearest the mean, and the
# constraints pick it when they are read. Read before any wire, they picked one 5 ps late
# at FF, and the flow then saw every fabric input's hold 5 ps better than sign-off did.
read_sdc $sdc_file
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# Antennas
# The kit's LEF states no antenna rules, so the check is kept for the record and a repair
# is run only where it finds something.
check_antennas -report_file $reports/route_antenna_global.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -iterations $antenna_iterations
}

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $place_seed
check_antennas -report_file $reports/route_antenna.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
