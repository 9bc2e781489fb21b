# Setup or hold slack by path class in the session's design, as checks/path_classes.tcl
# describes: path_class_table CHECK CORNER SOURCE prints the table for setup or hold at one
# corner (empty for the session's only corner) and returns the number of endpoints classed.
# It fails where no endpoint is timed or none has a finite slack.

proc classify {from to} {
    set from [string map {\\ ""} $from]
    set to [string map {\\ ""} $to]
    if {[string match */SI $to] || [regexp {^scan_out\[} $to] || [regexp {^(scan_in\[|scan_en$)} $from]} { return scan }
    if {[regexp {^(ev_valid|ev_data|dl_ready)(\[|$)} $from] || [regexp {^(ev_ready|dl_valid|dl_data)(\[|$)} $to]} {
        return ports
    }
    if {[regexp {^(rst_n|presetn)$} $from] || [regexp {^u_(core|apb)_reset\.} $from]} { return resets }
    if {[string match *u_bank.u_ram/* $from] || [string match *u_bank_group.read_data* $from]} { return bank_read }
    if {[string match *u_bank.u_ram/* $to]} { return bank_write }
    if {[string match *u_bank_group.* $to]} { return bank_regs }
    if {[string match u_ingress.event_raw* $from]} { return event_launch }
    if {[string match u_ingress.* $to]} { return ingress }
    if {[string match u_egress.* $to]} { return egress }
    if {[regexp {^u_(rank|update|window)\.} $to]} { return loop }
    if {[regexp {^u_(regs|reg_cdc)\.} $to]} { return apb }
    return other
}

proc path_class_table {check corner source} {
    set label [expr {$corner eq "" ? $::env(CHECK_CORNER) : $corner}]
    set classes {scan ports resets bank_read bank_write bank_regs event_launch ingress egress loop apb other}
    foreach class $classes {
        set worst($class) ""
        set failing($class) 0
        set near($class) 0
        set timed($class) 0
        set example($class) ""
        set untimed($class) 0
    }
    set kind [expr {$check eq "setup" ? "max" : "min"}]
    set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set paths [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$corner_args]
    if {![llength $paths]} {
        error "path_classes: no endpoint is timed"
    }
    foreach path $paths {
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set class [classify $from $to]
        if {$slack eq "INF" || $slack eq "-INF"} {
            incr untimed($class)
            continue
        }
        incr timed($class)
        if {$slack < 0} { incr failing($class) }
        if {$slack < 10} { incr near($class) }
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
            set example($class) "$from -> $to"
        }
    }
    set total 0
    puts "Path classes: $check at $label, [llength $paths] endpoints, $source"
    puts [format "%-12s %9s %8s %8s %8s %8s  %s" class worst_ps failing under_10 timed infinite "worst path"]
    foreach class $classes {
        incr total $timed($class)
        if {!$timed($class)} {
            puts [format "%-12s %9s %8d %8d %8d %8d" $class - 0 0 0 $untimed($class)]
            continue
        }
        puts [format "%-12s %9.1f %8d %8d %8d %8d  %s" $class $worst($class) $failing($class) $near($class) $timed($class) $untimed($class) $example($class)]
    }
    if {!$total} {
        error "path_classes: no endpoint has a finite slack"
    }
    puts "Path classes: done, $total endpoints classed"
    return $total
}
