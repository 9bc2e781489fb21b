# Setup, hold and clock-to-output tables of the routed block at one corner (MODEL_CORNER),
# from the timer on the final DEF and sign-off's extraction (MODEL_SPEF) under the models'
# constraints, at every point of each table that the model lists (MODEL_ARCS, from
# model_tables.py arcs). MODEL_PART names the part: inputs (setup and hold tables), or
# outputs_rise or outputs_fall (the cell_rise or cell_fall clock-to-output tables). Writes
# one line a table row to MODEL_VALUES, for model_tables.py write.
#
# Inputs: each point sets the clock port's transition to the table's related pin
# transition and the input's to its constrained pin transition, with no input delay and no
# clock uncertainty, which the top applies itself. A setup table then holds the period less
# the worst slack of the paths that the input launches on that edge to the related clock,
# and a hold table the worst hold slack negated: the margins that the block's own timing
# asks of the input against the clock at its port. Every input of a point is measured in
# one search, each edge and clock of an input in a path group of its own.
#
# Outputs: each point sets the clock port's transition to the table's input net transition
# and the output's load to the table's total output capacitance less the pin's own, reads
# the parasitics again so that the load counts, and takes the latest (late table) or the
# earliest (early table) arrival at the output on that edge from the clock's edge at the
# port, less the constraints' derate, since the top derates the model's arcs itself. Every
# output of a point is measured in one search, each edge in a path group of its own.

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(MODEL_CORNER)
set model_part $::env(MODEL_PART)
if {$model_part ni {inputs outputs_rise outputs_fall}} {
    error "Model: no such part $model_part"
}
set model_threads 2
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
set out_arcs {}
set clock_index {}
set pin_index {}
foreach line $lines {
    lassign [split $line \t] pin type related table index_1 index_2 capacitance
    if {!(($type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint})
          || ($type in {late early} && $table in {cell_rise cell_fall}))} {
        error "Model: unreadable arc line: $line"
    }
    if {[llength [get_ports -quiet $pin]] != 1 || [llength [get_clocks -quiet $related]] != 1} {
        error "Model: the arc of $pin on $related names a port or clock that the block lacks"
    }
    if {$type in {late early}} {
        lappend out_arcs [list $pin $type $related $table [split $index_1 ,] [split $index_2 ,] $capacitance]
        continue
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

# The worst slack and the arrival of each group's worst path, by path delay, from the
# timer's report
set report_path [file join [file dirname $::env(MODEL_VALUES)] report_${corner}_$model_part.txt]
proc worst_paths {delays} {
    set found {}
    foreach delay $delays {
        report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 4 -format full > $::report_path
        set stream [open $::report_path]
        set group ""
        set arrival ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^Path Group: (\S+)$} $line -> group]} {
                set arrival ""
                continue
            }
            if {$group ne "" && $arrival eq "" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line -> arrival]} continue
            if {$group ne "" && [regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
                dict set found $group $delay [list $slack $arrival]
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
set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_ports [get_full_name [get_property $clock sources]]]
}
set start [clock seconds]

if {$model_part in {outputs_rise outputs_fall}} {
    if {![llength $out_arcs]} {
        error "Model: the model lists no clock-to-output table"
    }
    # The constraints' derate, one factor a side on cells and nets alike
    set stream [open $::env(MODEL_SDC)]
    set sdc_text [read $stream]
    close $stream
    set derates {}
    foreach side {early late} {
        foreach kind {cell_delay net_delay} {
            if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+) -$kind\\s*\$" $sdc_text -> value]} {
                error "Model: no $side $kind derate in $::env(MODEL_SDC)"
            }
            dict set derates $side $kind $value
        }
        if {[dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
            error "Model: the $side derates of cells and nets differ"
        }
    }

    # Every output that the block times against a clock must have its tables
    set tabled [lsort -unique [lmap arc $out_arcs { lindex $arc 0 }]]
    set untabled {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {$name ni $tabled && [llength [find_timing_paths -to $port -path_delay max]]} {
            lappend untabled $name
        }
    }
    if {[llength $untabled]} {
        error "Model: the block times [llength $untabled] outputs that the model gives no table: [join $untabled {, }]"
    }
    foreach pair [lsort -unique [lmap arc $out_arcs { list [lindex $arc 0] [lindex $arc 2] }]] {
        lassign $pair pin related
        set edge [expr {$model_part eq "outputs_rise" ? "rise" : "fall"}]
        group_path -name "$edge|$pin|$related" -${edge}_to [get_ports $pin]
    }

    set results {}
    set part_edge [expr {$model_part eq "outputs_rise" ? "rise" : "fall"}]
    set part_arcs [lsearch -all -inline -index 3 $out_arcs cell_$part_edge]
    foreach kind {late early} delay {max min} {
        foreach table [list cell_$part_edge] edge [list $part_edge] {
            set pass [lsearch -all -inline -index 3 [lsearch -all -inline -index 1 $out_arcs $kind] $table]
            set loads_count [tcl::mathfunc::max {*}[lmap arc $pass { llength [lindex $arc 5] }]]
            for {set j 0} {$j < $loads_count} {incr j} {
                foreach arc $pass {
                    lassign $arc pin type related table_name index_1 index_2 capacitance
                    set total [lindex $index_2 [expr {min($j, [llength $index_2] - 1)}]]
                    set_load [expr {max(0.0, $total - $capacitance)}] [get_ports $pin]
                }
                read_spef $::env(MODEL_SPEF)
                dict for {clock port} $clock_ports {
                    set slews [lsort -unique -real [concat {*}[lmap arc $pass { expr {[lindex $arc 2] eq $clock ? [lindex $arc 4] : [continue]} }]]]
                    foreach slew $slews {
                        set_input_transition $slew $port
                        set paths [worst_paths $delay]
                        foreach arc $pass {
                            lassign $arc pin type related table_name index_1 index_2 capacitance
                            if {$related ne $clock || $j >= [llength $index_2]} continue
                            set i [lsearch -real $index_1 $slew]
                            if {$i < 0} continue
                            set group "$edge|$pin|$related"
                            if {![dict exists $paths $group $delay] || [lindex [dict get $paths $group $delay] 1] eq ""} {
                                error "Model: no $delay path from $clock to the $edge of $pin at $slew ps and [lindex $index_2 $j] fF"
                            }
                            set arrival [lindex [dict get $paths $group $delay] 1]
                            dict set results [list $pin $type $related $table_name] $i $j \
                                [expr {$arrival / [dict get $derates $kind cell_delay]}]
                        }
                    }
                    set_input_transition 0 $port
                }
            }
            puts "Model: $corner, $kind $table_name of [llength $pass] outputs done, [expr {[clock seconds] - $start}] s"
        }
    }

    set stream [open $::env(MODEL_VALUES).partial w]
    puts $stream "pin\tkind\trelated_pin\ttable\tindex_1\tvalues"
    set rows 0
    foreach arc $part_arcs {
        lassign $arc pin type related table index_1 index_2
        set key [list $pin $type $related $table]
        for {set i 0} {$i < [llength $index_1]} {incr i} {
            set row {}
            for {set j 0} {$j < [llength $index_2]} {incr j} {
                if {![dict exists $results $key $i $j]} {
                    error "Model: no value for the $table table of $pin ($type) at point $i,$j"
                }
                lappend row [format %.4f [dict get $results $key $i $j]]
            }
            puts $stream [join [concat $key [list [lindex $index_1 $i]] $row] \t]
            incr rows
        }
    }
    close $stream
    file rename -force $::env(MODEL_VALUES).partial $::env(MODEL_VALUES)
    puts "Model: $corner, [llength $part_arcs] clock-to-output tables ($part_edge) of [llength $tabled] outputs, $rows rows in $::env(MODEL_VALUES)"
    exit 0
}

set clock_points [lsort -unique [lmap {name index} $clock_index { llength [split $index ,] }]]
set pin_points [lsort -unique [lmap {name index} $pin_index { llength [split $index ,] }]]
if {[llength $clock_points] != 1 || [llength $pin_points] != 1} {
    error "Model: the tables differ in size (related $clock_points, constrained $pin_points points)"
}

# Every input that the block times against a clock must have its tables in the model
set listed [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
set clock_sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set untabled {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $listed || $name in $clock_sources} continue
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

set results {}
set points [lindex $clock_points 0]
for {set i 0} {$i < $points} {incr i} {
    dict for {related index} $clock_index {
        set_input_transition [lindex [split $index ,] $i] [dict get $clock_ports $related]
    }
    for {set j 0} {$j < $points} {incr j} {
        dict for {pin index} $pin_index {
            set_input_transition [lindex [split $index ,] $j] [get_ports $pin]
        }
        set slacks [worst_paths {max min}]
        foreach arc $arcs {
            lassign $arc pin type related table
            set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
            set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
            set group "$edge|$pin|$related"
            if {![dict exists $slacks $group $delay]} {
                error "Model: no $delay path from the $edge of $pin to $related at point $i,$j"
            }
            set slack [lindex [dict get $slacks $group $delay] 0]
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
