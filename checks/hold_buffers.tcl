# Hold buffers of a routed DEF (CHECK_DEF) by port group and by the register they feed

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# Register group of an instance name: the name without indices and the cell suffix
proc register_group {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\\?\[\d+\\?\]} $name {} name
    return $name
}

set port_groups {
    ev_data ev_data ev_valid fabric dl_ready fabric
    psel apb penable apb pwrite apb paddr apb pwdata apb
    scan_in scan scan_en scan rst_n reset presetn reset
}

# Each chain of hold buffers counts once for each buffer, under the port that starts it
# or, inside the block, under the register that it feeds
set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set net [[$inst findITerm A] getNet]
    set group ""
    for {set step 0} {$step < 50 && $group eq ""} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set port [regsub {\[\d+\]$} [[lindex $ports 0] getName] {}]
            set group "port [expr {[dict exists $port_groups $port] ? [dict get $port_groups $port] : $port}]"
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL" || [[$driver getMaster] findMTerm Y] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    if {$group eq ""} {
        set net [[$inst findITerm Y] getNet]
        for {set step 0} {$step < 50} {incr step} {
            set sinks {}
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal]} { lappend sinks [$pin getInst] }
            }
            if {[llength $sinks] != 1 || ![string match hold* [[lindex $sinks 0] getName]]} break
            set net [[[lindex $sinks 0] findITerm Y] getNet]
        }
        set group "into [expr {[llength $sinks] == 1 ? [register_group [[lindex $sinks 0] getName]] : {several ends}}]"
    }
    dict incr counts $group
}

puts "Hold buffers by group:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "  %5d  %s" $count $group]
}
puts [format "  %5d  total" $total]
if {$total != [tcl::mathop::+ 0 {*}[dict values $counts]]} { error "hold buffers: counts do not add up" }
