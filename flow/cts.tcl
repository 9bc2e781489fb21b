# Clock tree: register tree first, then the banks on an early branch, then timing repair

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bank clock pins off the net
# The tree builder would put the banks on a tree of their own and clock them well before
# the registers, so they are hung on the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        [$inst findITerm clk] disconnect
        lappend banks $inst
    }
}

# Register tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early branch for the banks
# The banks are clocked about bank_clock_advance before the mean of the core registers, so
# that their 50 ps hold is met without strings of delay cells. Their own paths are short and
# pay for it in setup.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
set latencies {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend latencies $time }
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$register_latency - $bank_clock_advance}]
puts [format "Clock: mean register latency %.1f ps, bank target %.1f ps" $register_latency $target]

# Each bank gets a buffer at its clock pin, and each bank group a buffer that drives these,
# fed from an early net of the ungated tree; a gated branch would stop the banks. Of the
# early nets nearest to the group, the one that brings its banks closest to the target is
# kept, by timing each.
proc ungated {inst} {
    while {1} {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set inst $driver
    }
}
set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || ![ungated $driver]} continue
        set time [arrival [sta::db_to_sta_pin $iterm]]
        if {$time eq "" || $time > $target - $bank_branch_lead} continue
        lassign [$driver getLocation] x y
        lappend branches [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
if {![llength $branches]} { error "Clock: no early buffer of the ungated register tree was found" }

# A buffer at each bank's clock pin, and one for each group in the middle of these
proc add_buffer {master name x y output} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $output { $pin connect $net }
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
set groups {}
foreach bank $banks {
    dict lappend groups [lindex [regexp -all -inline {\d+} [$bank getName]] 0] $bank
}
set group_buffers {}
set bank_count 0
dict for {group members} $groups {
    set inputs {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [[$inst findITerm clk] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set leaf [add_buffer [[ord::get_db] findMaster $bank_clock_leaf] "bank_clock_leaf_$bank_count" $x $y [list [$inst findITerm clk]]]
        lappend inputs [$leaf findITerm A]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr bank_count
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set buffer [add_buffer [[ord::get_db] findMaster $bank_clock_buffer] "bank_clock_group_$group" $centre_x $centre_y $inputs]
    lappend group_buffers [list $buffer $members $centre_x $centre_y]
}
global_connect
detailed_placement

# Feed of each group, chosen by timing the nearest early nets
proc group_arrival {members} {
    set sum 0.0
    foreach inst $members {
        set sum [expr {$sum + [arrival [sta::db_to_sta_pin [$inst findITerm clk]]]}]
    }
    expr {$sum / [llength $members]}
}
foreach entry $group_buffers {
    lassign $entry buffer members centre_x centre_y
    set near {}
    foreach branch $branches {
        lassign $branch net x y
        lappend near [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net]
    }
    set input [$buffer findITerm A]
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$bank_branch_trials - 1}]] {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $candidate 1]
        estimate_parasitics -placement
        set time [group_arrival $members]
        if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
            set best [list [lindex $candidate 1] $time]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    puts [format "Clock: %s on %s, banks at %.1f ps" [$buffer getName] [[lindex $best 0] getName] [lindex $best 1]]
}
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt

# Constraints again, now with the tree's latencies
set clock_tree_built 1
read_sdc $sdc_file

# Timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 -corner SS > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/cts_hold.rpt
report_worst_slack -max -digits 1 > $reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/cts_summary.rpt
report_tns -digits 1 >> $reports/cts_summary.rpt
