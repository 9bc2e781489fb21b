# ECO: one round of timing repair on extracted parasitics, then the change scripts in eco/,
# with incremental routing

set reports $::env(FLOW_REPORTS)
set changes [lsort [glob -nocomplain -directory $::env(FLOW_ECO_DIR) *.tcl]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $reports/eco_routed.spef
read_spef $reports/eco_routed.spef
report_worst_slack -max -digits 1 > $reports/eco_before.rpt
report_worst_slack -min -digits 1 >> $reports/eco_before.rpt

remove_fillers
global_route -start_incremental
tune_bank_clock ECO {}
tune_ingress_clock ECO {} 0
# Port budgets again against the tree as extracted (route stage)
read_sdc $sdc_file
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_timing -setup -setup_margin $setup_margin
foreach change $changes {
    puts "ECO: $change"
    source $change
}
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $place_seed
filler_placement $fill_cells
global_connect
check_placement -verbose
