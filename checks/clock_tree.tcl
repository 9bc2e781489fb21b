# Insertion delay and skew of the register tree and the bank branch of a routed DEF with
# its parasitics, at one corner of the flow (CHECK_CORNER). Fails when a register or bank
# has no clock arrival, or when a bank group lies outside the bank clock window at the slow
# corner or is not ahead of the registers at another.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir bank_clock.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# OpenROAD prints report_arrival instead of returning it. With one corner in the session
# the clock pin's own arrival properties give the same times.
set corner $::env(CHECK_CORNER)
if {$corner ni $corners} { error "Clock check: $corner is not a corner of the flow ($corners)" }
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
proc clock_arrival {pin corner} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
    expr {($early + $late) / 2.0}
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
read_spef $::env(CHECK_SPEF)
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set failed 0
proc judge {name ok detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} { incr ::failed }
}

set registers [register_clock_pins]
set banks [bank_clock_pins]
set bank_count [llength [concat {*}[dict values $banks]]]
judge clock_sinks [expr {[llength $registers] > 0 && $bank_count > 0}] "[llength $registers] register clock pins and $bank_count banks on clk"

set table [list [format "%-6s %-28s %8s %8s %8s %8s" corner branch min mean max spread]]
foreach corner [list $corner] {
    set times {}
    set missing 0
    foreach pin $registers {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} { incr missing } else { lappend times $time }
    }
    judge register_arrival/$corner [expr {$missing == 0 && [llength $times]}] "$missing of [llength $registers] register clock pins without an arrival"
    if {![llength $times]} continue
    set times [lsort -real $times]
    set registers_mean [mean $times]
    lappend table [format "%-6s %-28s %8.1f %8.1f %8.1f %8.1f" $corner "register tree" \
        [lindex $times 0] $registers_mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    dict for {group pins} $banks {
        set bank_times [lsort -real [lmap pin $pins { clock_arrival $pin $corner }]]
        if {[llength $bank_times] != [llength $pins] || [lsearch $bank_times {}] >= 0} {
            judge bank_arrival/$corner/$group 0 "a bank of group $group has no clock arrival"
            continue
        }
        set advance [expr {$registers_mean - [mean $bank_times]}]
        lappend table [format "%-6s %-28s %8.1f %8.1f %8.1f %8.1f  %.1f ps ahead" $corner "bank group $group" \
            [lindex $bank_times 0] [mean $bank_times] [lindex $bank_times end] \
            [expr {[lindex $bank_times end] - [lindex $bank_times 0]}] $advance]
        if {$corner eq [lindex $corners 0]} {
            lassign $bank_clock_window least most
            judge bank_advance/$corner/$group [expr {$advance >= $least && $advance <= $most}] \
                [format "%.1f ps ahead of the registers, window %s to %s ps" $advance $least $most]
        } else {
            judge bank_ahead/$corner/$group [expr {$advance > 0}] [format "%.1f ps ahead of the registers" $advance]
        }
    }
}
# Bank clock gates: each bank is clocked through a gate of its own on its group's buffer,
# and the enable of each meets the gate's setup and hold at this corner
set gate_table {}
dict for {group pins} $banks {
    foreach gate [bank_gates $pins] {
        set feed ""
        if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
            foreach term [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$term isOutputSignal]} { set feed [[$term getInst] getName] }
            }
        }
        judge bank_gated/[$gate getName] [expr {$feed eq "bank_clock_group_$group"}] \
            [expr {$feed eq "" ? "[[$gate getMaster] getName] drives the bank, not a clock gate" : "clock gate fed by $feed"}]
        if {$feed eq ""} continue
        set enable [get_pins [$gate getName]/ENA]
        set setup [get_property $enable slack_max]
        set hold [get_property $enable slack_min]
        set timed [expr {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6}]
        judge bank_gate/$corner/[$gate getName] [expr {$timed && $setup >= 0 && $hold >= 0}] \
            [expr {$timed ? [format "enable setup slack %.1f ps, hold slack %.1f ps" $setup $hold] : "enable not timed"}]
        if {$timed} { lappend gate_table [format "%-6s %-60s %8.1f %8.1f" $corner [$gate getName] $setup $hold] }
    }
}
puts "Bank clock gate enables, slack in ps:"
foreach line $gate_table {
    puts "  $line"
}

puts "Clock arrivals in ps, mean of early and late:"
foreach line $table {
    puts "  $line"
}

# Skew by set of sinks
# The event register is clocked ahead of the tree on purpose and the banks hang on a branch
# of their own, so the tree's own skew leaves them and the bank gates out. Sign-off's clock
# skew counts every register, the event register among them.
proc register_group {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\\?\[\d+\\?\]} $name {} name
    return $name
}

proc sink_times {pins corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend times [list $time [register_group [get_full_name [$pin instance]]]] }
    }
    lsort -real -index 0 $times
}

# Groups at one end of a sorted list, each by its own first sink
proc end_groups {times count} {
    set seen {}
    foreach entry $times {
        lassign $entry time group
        if {[dict exists $seen $group]} continue
        dict set seen $group [format "%s %.1f" $group $time]
        if {[dict size $seen] == $count} break
    }
    join [dict values $seen] ", "
}

set event_pins [ingress_clock_pins]
set tree_pins {}
foreach pin $registers {
    if {$pin ni $event_pins} { lappend tree_pins $pin }
}
set bank_pins [concat {*}[dict values $banks]]
set gate_pins {}
dict for {group pins} $banks {
    foreach gate [bank_gates $pins] {
        if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} { lappend gate_pins [get_pins [$gate getName]/CLK] }
    }
}
set sink_sets [list \
    "tree without event register and banks" $tree_pins \
    "event register" $event_pins \
    "every register, as sign-off counts" $registers \
    "every sink, bank gates and banks too" [concat $registers $gate_pins $bank_pins]]

set skew_table [list [format "%-6s %-38s %6s %8s %8s %8s  %s" corner sinks count min max spread "earliest .. latest group"]]
set missing {}
set tree_ends {}
foreach {label pins} $sink_sets {
    set times [sink_times $pins $corner]
    if {[llength $times] != [llength $pins]} { lappend missing "[expr {[llength $pins] - [llength $times]}] of $label" }
    if {![llength $times]} continue
    set early [lindex $times 0]
    set late [lindex $times end]
    lappend skew_table [format "%-6s %-38s %6d %8.1f %8.1f %8.1f  %s .. %s" $corner $label [llength $times] \
        [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] [lindex $early 1] [lindex $late 1]]
    if {$label eq [lindex $sink_sets 0]} {
        set tree_ends [list [format "%-6s tree, earliest: %s" $corner [end_groups $times 3]] \
            [format "%-6s tree, latest: %s" $corner [end_groups [lreverse $times] 3]]]
    }
}
judge clock_skew/$corner [expr {![llength $missing] && [llength $tree_pins] && [llength $event_pins]}] \
    [expr {[llength $missing] ? "no clock arrival at [join $missing {, }]" : "[llength $tree_pins] tree, [llength $event_pins] event register, [llength $gate_pins] bank gate and [llength $bank_pins] bank clock pins timed"}]
puts "Clock arrivals by set of sinks and their skew in ps, mean of early and late:"
foreach line [concat $skew_table $tree_ends] {
    puts "  $line"
}
puts "clock tree check: $failed failed"
exit [expr {$failed ? 1 : 0}]
