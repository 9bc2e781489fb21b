# Slack of the paths that a metal-only change made: the worst setup and hold path through
# each net of the change (named eco_*) of a routed DEF (CHECK_DEF), with a SPEF (CHECK_SPEF)
# at one corner of the flow (CHECK_CORNER). Fails on a net of the change that no timed path
# crosses.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set corner $::env(CHECK_CORNER)
if {$corner ni $corners} { error "ECO paths: $corner is not a corner of the flow ($corners)" }
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} { lappend nets [$net getName] }
}
if {![llength $nets]} { error "ECO paths: the layout holds no net of a change (eco_*)" }

set untimed {}
puts [format "%-24s %-6s %9s  %s" net check slack_ps endpoint]
foreach name [lsort $nets] {
    foreach {check kind} {setup max hold min} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -group_path_count 1]
        if {![llength $paths]} {
            lappend untimed "$name ($check)"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "%-24s %-6s %9.1f  %s" $name $check $slack [get_full_name [get_property $path endpoint]]]
    }
}
if {[llength $untimed]} {
    puts "FAIL eco_paths: no timed path through [join $untimed {, }]"
    exit 1
}
puts "PASS eco_paths: [llength $nets] nets of the change timed at $corner"
