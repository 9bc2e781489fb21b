# Clock arrival at the registers and at the banks, and the bank clock advance

# Mean of the early and late rising arrival of clk at a clock pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the core registers on clk, and those of the banks by bank group
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
    }
    return $pins
}
proc bank_clock_pins {} {
    set groups {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getName] ne $::bank_master} continue
        dict lappend groups [lindex [regexp -all -inline {\d+} [$inst getName]] 0] $pin
    }
    set banks 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::bank_master} { incr banks }
    }
    set reached [llength [concat {*}[dict values $groups]]]
    if {$reached != $banks} { error "Clock: clk reaches $reached of $banks banks" }
    return [lsort -stride 2 -integer -index 0 $groups]
}

proc register_latency {corner} {
    set times {}
    foreach pin [register_clock_pins] {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "Clock: no register on clk has a clock arrival" }
    mean $times
}

# The advance of every bank group at the slow corner must lie in bank_clock_window.
# Returns a dict of group to advance and fails the stage if any group lies outside.
proc check_bank_advance {stage} {
    set corner [lindex $::corners 0]
    set registers [register_latency $corner]
    lassign $::bank_clock_window least most
    set advances {}
    set outside {}
    dict for {group pins} [bank_clock_pins] {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $corner]
            if {$time eq ""} { error "$stage: bank group $group has a bank without a clock arrival" }
            lappend times $time
        }
        set advance [expr {$registers - [mean $times]}]
        dict set advances $group $advance
        puts [format "%s: bank group %s clocked %.1f ps before the registers (%.1f ps) at %s" \
            $stage $group $advance $registers $corner]
        if {$advance < $least || $advance > $most} { lappend outside $group }
    }
    if {[llength $outside]} {
        error "bank groups $outside are clocked outside $least to $most ps ahead of the registers"
    }
    return $advances
}

# Each group's buffer and its banks' clock gates are given the sizes that land the banks
# nearest to bank_clock_advance before the registers. Groups already within
# bank_clock_tolerance of that keep their cells. estimate renews the parasitics. Returns
# the count of groups whose cells changed.
proc bank_gates {pins} {
    lmap pin $pins {
        set gate ""
        foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$term isOutputSignal]} { set gate [$term getInst] }
        }
        if {$gate eq ""} { error "bank clock pin [get_full_name $pin] has no driver" }
        set gate
    }
}

proc tune_bank_clock {stage estimate} {
    set corner [lindex $::corners 0]
    set target [expr {[register_latency $corner] - $::bank_clock_advance}]
    set changed 0
    dict for {group pins} [bank_clock_pins] {
        set buffer [[ord::get_db_block] findInst bank_clock_group_$group]
        if {$buffer eq "NULL"} { error "$stage: bank group $group has no buffer bank_clock_group_$group" }
        set gates [bank_gates $pins]
        set time [mean [lmap pin $pins { clock_arrival $pin $corner }]]
        if {abs($time - $target) <= $::bank_clock_tolerance} continue
        set before [list [[$buffer getMaster] getName] [[[lindex $gates 0] getMaster] getName]]
        set best ""
        foreach gate_master $::bank_clock_gate_sizes {
            foreach gate $gates { $gate swapMaster [[ord::get_db] findMaster $gate_master] }
            foreach master [lreverse $::bank_clock_buffer_sizes] {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                uplevel #0 $estimate
                set time [mean [lmap pin $pins { clock_arrival $pin $corner }]]
                if {$best eq "" || abs($time - $target) < abs([lindex $best 2] - $target)} {
                    set best [list $master $gate_master $time]
                }
            }
        }
        lassign $best master gate_master time
        $buffer swapMaster [[ord::get_db] findMaster $master]
        foreach gate $gates { $gate swapMaster [[ord::get_db] findMaster $gate_master] }
        uplevel #0 $estimate
        puts [format "%s: bank_clock_group_%s as %s with gates %s, banks at %.1f ps for %.1f ps" \
            $stage $group $master $gate_master $time $target]
        if {[list $master $gate_master] ne $before} { incr changed }
    }
    return $changed
}
