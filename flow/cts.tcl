# Clock tree: register tree first, then the banks on a branch of their own, then timing repair

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bank clock gates off the net
# Each bank has a clock gate of its own at its clock pin. The tree builder would put the
# banks on a macro tree and clock them well before the registers, so their branch is built
# by hand once the register tree stands.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set gate ""
        foreach pin [[[$inst findITerm clk] getNet] getITerms] {
            if {[$pin isOutputSignal]} { set gate [$pin getInst] }
        }
        if {$gate eq "" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
            error "Clock: bank [$inst getName] is not driven by a clock gate"
        }
        [$gate findITerm CLK] disconnect
        $gate swapMaster [[ord::get_db] findMaster $bank_clock_gate]
        lappend banks $inst $gate
    }
}

# Register tree
set cts_slew_option [expr {$cts_max_slew eq "" ? {} : [list -max_slew $cts_max_slew]}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -no_gate_clones {*}$cts_slew_option
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Event register ahead of the tree
# ev_data is timed against the mean register arrival with a 0 ps minimum delay, and the
# derates open a further 10% of the latency between launch and capture. At the mean the
# event register needed three hold buffers a bit, so its gate is moved up the tree and
# sized to clock it ingress_clock_advance ahead of the mean.
tune_ingress_clock Clock {estimate_parasitics -placement} 1

# Bank branch
# The banks are clocked about bank_clock_advance before the mean of the core registers, so
# that their 50 ps hold is met without strings of delay cells. Their own paths are short and
# pay for it in setup.
puts [format "Clock: mean register latency %.1f ps at %s" [register_latency [lindex $corners 0]] [lindex $corners 0]]

# Each bank's gate stands at its clock pin, and each bank group gets a buffer that drives
# the gates, fed from a trunk buffer of their own beside the clock pin. On the root net of
# the tree their wires would slow every register by some 20 ps.
proc add_buffer {master name x y output} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $output { $pin connect $net }
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
set groups {}
foreach {bank gate} $banks {
    dict lappend groups [lindex [regexp -all -inline {\d+} [$bank getName]] 0] $bank $gate
}
set group_buffers {}
dict for {group members} $groups {
    set inputs {}
    set sum_x 0.0
    set sum_y 0.0
    foreach {inst gate} $members {
        set box [[$inst findITerm clk] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        lappend inputs [$gate findITerm CLK]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x * 2 / [llength $members]}]
    set centre_y [expr {$sum_y * 2 / [llength $members]}]
    lappend group_buffers [add_buffer $bank_clock_buffer "bank_clock_group_$group" $centre_x $centre_y $inputs] $members
}
set clock_port [$block findBTerm clk]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_x [expr {[$port_box xMin] / double($dbu)}]
if {$bank_clock_trunk_in_channel} {
    # Gaps between the north row's banks, wider than their keep-outs
    set north {}
    foreach {inst gate} $banks {
        set box [$inst getBBox]
        if {[$box yMax] == [tcl::mathfunc::max {*}[lmap {other other_gate} $banks { [$other getBBox] yMax }]]} {
            lappend north [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set north [lsort -real -index 0 $north]
    set best ""
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        set gap_west [lindex $left 1]
        set gap_east [lindex $right 0]
        if {$gap_east - $gap_west <= 2 * [lindex $bank_halo 0] + 1.0} continue
        set centre [expr {($gap_west + $gap_east) / 2.0}]
        if {$best eq "" || abs($centre - $trunk_x) < abs($best - $trunk_x)} { set best $centre }
    }
    if {$best eq ""} { error "Clock: no channel between the north banks for the bank clock trunk" }
    puts [format "Clock: bank clock trunk in the channel at x = %.1f um, %.1f um from the clock pin" $best [expr {abs($best - $trunk_x)}]]
    set trunk_x $best
}
set trunk [add_buffer $bank_clock_buffer bank_clock_trunk $trunk_x \
    [expr {[[$block getCoreArea] yMax] / double($dbu)}] [lmap {buffer members} $group_buffers { $buffer findITerm A }]]
[$trunk findITerm A] connect [$clock_port getNet]
global_connect
detailed_placement

# Size of each group's buffer
# The trunk brings the banks well ahead of the target, and the size of each group's buffer
# sets how far.
tune_bank_clock Clock {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt

# Constraints again, now with the tree's latencies
set clock_tree_built 1
read_sdc $sdc_file

# Timing repair
# Hold is repaired once, on global-route wires in the route stage. Repaired here on
# placement estimates as well, the ev_data inputs kept a buffer more than routing needed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Repair moves the registers' mean arrival by a few ps, so the banks and the event register
# follow it.
estimate_parasitics -placement
set retuned [tune_bank_clock Clock {estimate_parasitics -placement}]
incr retuned [tune_ingress_clock Clock {estimate_parasitics -placement} 1]
if {$retuned} {
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 -corner SS > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/cts_hold.rpt
report_worst_slack -max -digits 1 > $reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/cts_summary.rpt
report_tns -digits 1 >> $reports/cts_summary.rpt
