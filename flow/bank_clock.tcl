# Clock arrival at the registers and at the banks, and the bank clock advance

# Mean of the early and late rising arrival of a clock, clk by default, at a clock pin, in ps
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the core registers on a clock, clk by default, and those of the banks by
# bank group
proc register_clock_pins {{clock clk}} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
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

# The event register's clock gate and the first buffer below it are given the sizes, and
# with move set the net of the register tree above it, that clock the event register
# nearest to ingress_clock_advance before the mean register arrival at the slow corner. A
# register already within bank_clock_tolerance of that keeps its cells. estimate renews
# the parasitics. Returns 1 where a cell or the net changed.
proc ingress_clock_pins {} {
    set pins [get_pins u_ingress.event_raw*/CLK]
    if {![llength $pins]} { error "no event register" }
    return $pins
}

proc ingress_advance {corner} {
    expr {[register_latency $corner] - [mean [lmap pin [ingress_clock_pins] { clock_arrival $pin $corner }]]}
}

# A gate moved onto a net of the tree stands beside that net's driver, so that its long wire
# down to the event register hangs on its own output. Left beside the register, that wire
# loaded the tree's top net, which slowed the result, rank and row branches by 4 to 5 ps and
# the rest of the tree by 2 ps or less.
proc place_at_driver {gate net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            $gate setLocation {*}[[$pin getInst] getLocation]
            $gate setPlacementStatus PLACED
        }
    }
}

proc tune_ingress_clock {stage estimate move} {
    set corner [lindex $::corners 0]
    set block [ord::get_db_block]
    set gate [$block findInst u_ingress.u_ingress_gate.u_cell]
    if {$gate eq "NULL"} { error "$stage: no event register clock gate" }
    set pins [ingress_clock_pins]
    set target [expr {[register_latency $corner] - $::ingress_clock_advance}]
    set time [mean [lmap pin $pins { clock_arrival $pin $corner }]]
    if {abs($time - $target) <= $::bank_clock_tolerance} { return 0 }

    set buffer ""
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] findMTerm A] ne "NULL"} { set buffer [$pin getInst] }
    }
    if {$buffer eq ""} { error "$stage: the event register gate drives no buffer" }

    # Nets from the register tree's buffer nearest the gate's first buffer up to the root, or
    # the gate's own net alone. The nearest buffer, not the gate's own driver, so that a gate
    # moved up at one stage can come down again at the next. The first buffer stays beside the
    # event register wherever the gate stands.
    set clock [$gate findITerm CLK]
    set before [list [$clock getNet] [[$gate getMaster] getName] [[$buffer getMaster] getName]]
    set net [$clock getNet]
    if {$move} {
        lassign [$buffer getLocation] home_x home_y
        set nearest ""
        foreach inst [$block getInsts] {
            if {![string match clkbuf_*_clk [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $inst $distance] }
        }
        if {$nearest ne ""} { set net [[[lindex $nearest 0] findITerm Y] getNet] }
    }
    # The clock port's own net is left out: its driver is the neighbour's buffer, and the
    # gate's wire there would slow the whole tree.
    set nets {}
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} break
        lappend nets $net
        if {!$move} break
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $nets]} { error "$stage: the event register gate is not on the register tree" }

    set best ""
    foreach net $nets {
        $clock disconnect
        $clock connect $net
        if {$move} { place_at_driver $gate $net }
        foreach master $::ingress_gate_sizes {
            $gate swapMaster [[ord::get_db] findMaster $master]
            foreach size $::cts_buffers {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                uplevel #0 $estimate
                set time [mean [lmap pin $pins { clock_arrival $pin $corner }]]
                if {$best eq "" || abs($time - $target) < abs([lindex $best 3] - $target)} {
                    set best [list $net $master $size $time]
                }
            }
        }
    }
    lassign $best net master size time
    $clock disconnect
    $clock connect $net
    if {$move} { place_at_driver $gate $net }
    $gate swapMaster [[ord::get_db] findMaster $master]
    $buffer swapMaster [[ord::get_db] findMaster $size]
    uplevel #0 $estimate
    puts [format "%s: event register gate %s on %s, first buffer %s, register at %.1f ps for %.1f ps" \
        $stage $master [$net getName] $size $time $target]
    return [expr {[list $net $master $size] ne $before}]
}

# The event register must stay ahead of the mean, and within the port register skew
# limit of it, at the slow corner
proc check_ingress_advance {stage} {
    set corner [lindex $::corners 0]
    set advance [ingress_advance $corner]
    lassign $::ingress_clock_window least most
    puts [format "%s: event register clocked %.1f ps before the registers at %s" $stage $advance $corner]
    if {$advance < $least || $advance > $most} {
        error [format "the event register is clocked %.1f ps ahead of the registers, outside %s to %s ps" $advance $least $most]
    }
}

# Port registers
# Registers on a port path: those whose data pins an input reaches, and those that drive an
# output, through logic. The clock ports and port_skew_exempt_ports start no port path.
# Returns the clock pins of those that clock triggers.
proc port_register_clock_pins {clock} {
    set exempt $::port_skew_exempt_ports
    foreach port $exempt {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
            error "the design has no port $port of port_skew_exempt_ports"
        }
    }
    foreach each [all_clocks] {
        foreach source [get_property $each sources] { lappend exempt [get_full_name $source] }
    }
    set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $exempt} continue; set port }]
    set outputs [lmap port [all_outputs] { if {[get_full_name $port] in $exempt} continue; set port }]

    set clock_pins {}
    foreach pin [register_clock_pins $clock] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set data_pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        dict set data_pins [get_full_name $pin] 1
    }

    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![dict exists $data_pins [get_full_name $pin]]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
    }
    return [dict values $found]
}

# Earliest and latest clock arrival of the given port registers against the mean of all
# registers on their clock, at one corner: a dict of the mean, the register count, and the
# offset and pin of the earliest and the latest, in ps
proc port_register_skew {clock corner pins} {
    set times [lmap pin [register_clock_pins $clock] { clock_arrival $pin $corner $clock }]
    set times [lsearch -all -inline -not -exact $times {}]
    if {![llength $times]} { error "no register on $clock has a clock arrival at $corner" }
    set mean [mean $times]
    set skew [dict create mean $mean registers [llength $times]]
    foreach pin $pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time eq ""} { error "port register [get_full_name $pin] has no clock arrival at $corner" }
        set offset [expr {$time - $mean}]
        if {![dict exists $skew earliest] || $offset < [dict get $skew earliest]} {
            dict set skew earliest $offset
            dict set skew earliest_pin [get_full_name $pin]
        }
        if {![dict exists $skew latest] || $offset > [dict get $skew latest]} {
            dict set skew latest $offset
            dict set skew latest_pin [get_full_name $pin]
        }
    }
    return $skew
}

# Every port register within the port register skew limit of its clock's mean register
# arrival, at each corner of the flow, with one line for each clock and corner. The limit
# follows the period that the constraints give the clock. Arrivals are read corner by
# corner, which holds while every clock is a root clock: a generated clock's source latency
# can be taken at another corner, so the check stops on one.
proc check_port_skew {stage} {
    set judged 0
    set outside {}
    set limits {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [port_register_clock_pins $name]
        if {![llength $pins]} continue
        if {[get_property $clock is_generated]} {
            error "$name is a generated clock, whose arrivals can mix corners"
        }
        set period [get_property $clock period]
        set limit [expr {max($::port_skew_share * $period, $::port_skew_floor) - $::port_skew_margin}]
        lappend limits [format "%.1f ps on %s" $limit $name]
        foreach corner $::corners {
            set skew [port_register_skew $name $corner $pins]
            dict with skew {
                puts [format "%s: %d port registers on %s at %s: earliest %+.1f ps (%s), latest %+.1f ps (%s), mean of %d registers %.1f ps, limit %.1f ps" \
                    $stage [llength $pins] $name $corner $earliest $earliest_pin $latest $latest_pin $registers $mean $limit]
                if {-$earliest > $limit} {
                    lappend outside [format "%s %.1f ps before the mean on %s at %s" $earliest_pin [expr {-$earliest}] $name $corner]
                }
                if {$latest > $limit} {
                    lappend outside [format "%s %.1f ps after the mean on %s at %s" $latest_pin $latest $name $corner]
                }
            }
            incr judged
        }
    }
    if {!$judged} { error "no port register found on any clock" }
    if {[llength $outside]} {
        error "port registers beyond the port register skew limit ([join $limits {, }]): [join $outside {; }]"
    }
}
