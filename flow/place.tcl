# Placement: timing-driven global placement, design repair and legal placement at the slow corner

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# A buffer at every port, which sign-off asks of each port that switches
buffer_ports -inputs -outputs

# Port registers
# The registers of the event and delta words are laid out over their own pins in the south
# strip, three rows deep, before global placement builds the rest around them.
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set hops 0} {$hops < 3 && $net ni {"" NULL}} {incr hops} {
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
            }
            set next ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [single_input $inst] ne ""} { set next [[$inst findITerm Y] getNet] }
            }
            set net $next
        } else {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} { return "" }
            set inst [$driver getInst]
            if {[[$driver getMTerm] getName] eq "QN"} { return $inst }
            set input [single_input $inst]
            set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
        }
    }
    return ""
}
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set rows [lrange [lsort -unique -integer -index 0 $rows] 1 $port_register_rows]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set pinned {}
set index 0
foreach bterm [lsort -command {apply {{a b} {expr {[[lindex [[lindex [$a getBPins] 0] getBoxes] 0] xMin] - [[lindex [[lindex [$b getBPins] 0] getBoxes] 0] xMin]}}}} \
        [lmap bterm [$block getBTerms] { expr {[regexp {^(ev_|dl_)} [$bterm getName]] ? $bterm : [continue]} }]] {
    set register [port_register $bterm]
    if {$register eq "" || [dict exists $pinned [$register getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    lassign [lindex $rows [expr {$index % [llength $rows]}]] y orientation
    $register setOrient $orientation
    $register setLocation [expr {$x / $site_dbu * $site_dbu}] $y
    $register setPlacementStatus FIRM
    dict set pinned [$register getName] $register
    incr index
}
puts "Place: [dict size $pinned] port registers over their pins"

# Global placement
global_placement -timing_driven -density $place_density
dict for {name register} $pinned {
    $register setPlacementStatus PLACED
}
estimate_parasitics -placement

# Slew, capacitance and fanout, which also builds the scan enable tree
repair_design

# Setup repair at ideal clocks
# repair_design sizes only for slew, capacitance and fanout, so a gate that synthesis sized
# for a short net kept its size once placement stretched that net. The placed slack then
# read 75 ps worse than the routed one, which the tree stage's repair recovered.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 -corner SS > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/place_hold.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
