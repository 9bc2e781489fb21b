# Hold slack of every endpoint in the functional mode on one SPEF at one corner, worst
# first, as a TSV of endpoint and slack in ps for checks/hold_compare.py.
# Inputs: CHECK_DEF, CHECK_SDC, CHECK_SPEF, CHECK_CORNER, CHECK_ENDPOINTS (the TSV).

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} { error "hold compare: $corner is not a corner" }
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Parasitics before constraints
# The port budgets refer to the register nearest the mean clock arrival, which the SDC
# picks as it is read, on the parasitics then loaded. The final stage reads its SDC again
# after its extraction, and sign-off times on its own, so the SPEF goes in first here.
set spef $::env(CHECK_SPEF)
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "hold compare: no annotation count for $spef"
}
# Spare outputs, tie cells and unused input ports carry no parasitics, some hundreds of
# drivers in all; a SPEF of another layout misses most of them.
set nets [llength [[ord::get_db_block] getNets]]
if {$unannotated > $nets / 2} {
    puts "FAIL hold_compare: $spef leaves $unannotated drivers without parasitics, in a layout of $nets nets"
    exit 1
}

set clock_tree_built 1
set free_scan_enable 0
read_sdc $::env(CHECK_SDC)
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts "Hold compare: port budgets of $clock against $pin"
    }
}

# Worst path to each endpoint
# An endpoint captured by both clocks comes once from each path group; the worse one counts.
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set slacks [dict create]
set infinite 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} {
        incr infinite
        continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
    }
}
if {![dict size $slacks]} {
    puts "FAIL hold_compare: no endpoint has a finite hold slack on $spef"
    exit 1
}

set rows [lsort -real -index 1 [lsort -index 0 [lmap {endpoint slack} $slacks { list $endpoint $slack }]]]
set out [open $::env(CHECK_ENDPOINTS).partial w]
puts $out "endpoint\tslack_ps"
foreach row $rows {
    puts $out [format "%s\t%.4f" {*}$row]
}
close $out
file rename -force $::env(CHECK_ENDPOINTS).partial $::env(CHECK_ENDPOINTS)

lassign [lindex $rows 0] worst_endpoint worst_slack
puts [format "Hold compare: %s, %d endpoints, %d with no finite slack, worst %.4f ps at %s, %d drivers without parasitics, %s" \
    $corner [llength $rows] $infinite $worst_slack $worst_endpoint $unannotated $spef]
