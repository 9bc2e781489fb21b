# Setup or hold slack by path class: for each class, the worst slack, the endpoints that
# fail, those within 10 ps of zero, the endpoints timed and those with no finite slack,
# from the worst path to each endpoint. A path is classed by its startpoint and endpoint,
# in this order:
#   scan          to a scan input (SI) or a scan output port, or from a scan input port or
#                 scan_en: shift hops, which the functional mode times as well
#   ports         from a fabric input port, or to a fabric output port
#   resets        from rst_n or presetn, or from a reset synchronizer's register
#   bank_read     from a bank (clock to read data) or from a read register beside it
#   bank_write    to a bank's pins: write data from the result register, addresses, enables
#   bank_regs     to the address, enable and clock enable registers beside the banks
#   event_launch  from the event register, which is clocked ahead of the rest
#   ingress       to the ingress unit: phase, credits, tags, forward selects
#   egress        to the delta queue and the output register
#   loop          to the rank, update and window units: the update loop through the forward
#                 select, rank and the quantity select to the result register
#   apb           to the APB registers and the register crossing
#   other         the rest
# Inputs: CHECK_DEF, CHECK_SDC, CHECK_CORNER, CHECK_CHECK (setup or hold), CHECK_SPEF (empty
# for placement estimates), CHECK_PROPAGATED (1 once the clock tree is built). Fails on a
# path that no class takes (none can: other takes the rest), on an empty class list, or when
# no endpoint is timed.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} { error "path classes: $corner is not a corner" }
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set check $::env(CHECK_CHECK)
if {$check ni {setup hold}} { error "path classes: CHECK_CHECK is setup or hold, not $check" }
set clock_tree_built [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED) eq "1"}]
set free_scan_enable 0
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set source "extraction $::env(CHECK_SPEF)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates"
}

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
set paths [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
    puts "FAIL path_classes: no endpoint is timed"
    exit 1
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
puts "Path classes: $check at $corner, [llength $paths] endpoints, $source"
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
    puts "FAIL path_classes: no endpoint has a finite slack"
    exit 1
}
puts "Path classes: done, $total endpoints classed"
