# Final views: DEF, netlist, parasitics, constraints and timing at the slow and fast corners

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set results [file dirname $::env(FLOW_OUT)]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef
# Port budgets against the tree as extracted (route stage)
read_sdc $sdc_file

# Netlist without fill and taps
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $results/final.v
write_def $results/final.def
write_sdc $results/final.sdc

report_checks -path_delay max -group_path_count 5 -digits 1 -corner SS > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/final_hold.rpt
report_worst_slack -max -digits 1 > $reports/final_summary.rpt
report_worst_slack -min -digits 1 >> $reports/final_summary.rpt
report_tns -digits 1 >> $reports/final_summary.rpt
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
