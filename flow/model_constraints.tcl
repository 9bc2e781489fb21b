# Setup and hold of every input of the routed block at one corner (MODEL_CORNER), from the
# timer on the final DEF and parasitics under the models' constraints, at every point of
# each table that the model lists (MODEL_ARCS, from model_tables.py arcs). Writes one line
# a table row to MODEL_VALUES, for model_tables.py write.
#
# Each point sets the clock port's transition to the table's related pin transition and
# the input's to its constrained pin transition, with no input delay and no clock
# uncertainty, which the top applies itself. A setup table then holds the period less the
# worst slack of the paths that the input launches on that edge to the related clock, and
# a hold table the worst hold slack negated: the margins that the block's own timing asks
# of the input against the clock at its port. Every input of a point is measured in one
# search, each edge and clock of an input in a path group of its own.

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(MODEL_CORNER)
set model_threads 4
set_thread_count $model_threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(MODEL_DEF)
read_spef $::env(MODEL_SPEF)
set clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_clock_uncertainty 0 [all_clocks]

# The model's tables
set stream [open $::env(MODEL_ARCS)]
set lines [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
set arcs {}
set clock_index {}
set pin_index {}
foreach line $lines {
    lassign [split $line \t] pin type related table index_1 index_2
    if {$type ni {setup_rising hold_rising} || $table ni {rise_constraint fall_constraint}} {
        error "Model: unreadable arc line: $line"
    }
    if {[llength [get_ports -quiet $pin]] != 1 || [llength [get_clocks -quiet $related]] != 1} {
        error "Model: the arc of $pin on $related names a port or clock that the block lacks"
    }
    if {[dict exists $clock_index $related] && [dict get $clock_index $related] ne $index_1} {
        error "Model: the tables on $related have different related pin transitions"
    }
    if {[dict exists $pin_index $pin] && [dict get $pin_index $pin] ne $index_2} {
        error "Model: the tables of $pin have different constrained pin transitions"
    }
    dict set clock_index $related $index_1
    dict set pin_index $pin $index_2
    lappend arcs [list $pin $type $related $table]
}
set clock_points [lsort -unique [lmap {name index} $clock_index { llength [split $index ,] }]]
set pin_points [lsort -unique [lmap {name index} $pin_index { llength [split $index ,] }]]
if {[llength $clock_points] != 1 || [llength $pin_points] != 1} {
    error "Model: the tables differ in size (related $clock_points, constrained $pin_points points)"
}

# Every input that the block times against a clock must have its tables in the model
set listed [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set untabled {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $listed || $name in $clock_ports} continue
    foreach delay {max min} {
        if {[llength [find_timing_paths -from $port -path_delay $delay]]} {
            lappend untabled "$name ($delay)"
        }
    }
}
if {[llength $untabled]} {
    error "Model: the block times [llength $untabled] inputs that the model gives no table: [join $untabled {, }]"
}

# Input delays of zero on each related clock, and a path group for each edge and clock
set pairs [lsort -unique [lmap arc $arcs { list [lindex $arc 0] [lindex $arc 2] }]]
set delayed {}
foreach pair $pairs {
    lassign $pair pin related
    set port [get_ports $pin]
    if {$pin in $delayed} {
        set_input_delay -clock $related -add_delay 0 $port
    } else {
        set_input_delay -clock $related 0 $port
        lappend delayed $pin
    }
    foreach edge {rise fall} {
        group_path -name "$edge|$pin|$related" -${edge}_from $port -to [get_clocks $related]
    }
}

# The worst slack of each group, by path delay, from the timer's report
set report_path [file join [file dirname $::env(MODEL_VALUES)] report_$corner.txt]
proc worst_slacks {} {
    set found {}
    foreach delay {max min} {
        report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 4 -format full > $::report_path
        set stream [open $::report_path]
        set group ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^Path Group: (\S+)$} $line -> group]} continue
            if {$group ne "" && [regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
                dict set found $group $delay $slack
                set group ""
            }
        }
        close $stream
    }
    file delete $::report_path
    return $found
}

set periods {}
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
set results {}
set points [lindex $clock_points 0]
set start [clock seconds]
for {set i 0} {$i < $points} {incr i} {
    dict for {related index} $clock_index {
        set_input_transition [lindex [split $index ,] $i] [get_ports [get_full_name [get_property [get_clocks $related] sources]]]
    }
    for {set j 0} {$j < $points} {incr j} {
        dict for {pin index} $pin_index {
            set_input_transition [lindex [split $index ,] $j] [get_ports $pin]
        }
        set slacks [worst_slacks]
        foreach arc $arcs {
            lassign $arc pin type related table
            set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
            set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
            set group "$edge|$pin|$related"
            if {![dict exists $slacks $group $delay]} {
                error "Model: no $delay path from the $edge of $pin to $related at point $i,$j"
            }
            set slack [dict get $slacks $group $delay]
            set value [expr {$delay eq "max" ? [dict get $periods $related] - $slack : -$slack}]
            dict lappend results [list {*}$arc [lindex [split [dict get $clock_index $related] ,] $i]] $value
        }
    }
    puts "Model: $corner, related pin transition [expr {$i + 1}] of $points done, [expr {[clock seconds] - $start}] s"
}

set stream [open $::env(MODEL_VALUES).partial w]
puts $stream "pin\ttiming_type\trelated_pin\ttable\trelated_pin_transition\tvalues"
dict for {key values} $results {
    puts $stream [join [concat $key [lmap value $values { format %.4f $value }]] \t]
}
close $stream
file rename -force $::env(MODEL_VALUES).partial $::env(MODEL_VALUES)
puts "Model: $corner, [llength $arcs] tables of [llength $listed] inputs, [dict size $results] rows in $::env(MODEL_VALUES)"
