# SLVT share of the cells of each netlist given, held to the specification's 35%
# Run as: tclsh checks/slvt.tcl NETLIST ...

set limit 35.0
set failed 0
foreach netlist $argv {
    if {![file readable $netlist]} {
        puts "FAIL $netlist: no such netlist"
        incr failed
        continue
    }
    set file [open $netlist]
    set cells 0
    set slvt 0
    set flavours {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s} $line -> base flavour]} {
            incr cells
            dict incr flavours $flavour
            if {$flavour eq "SL"} { incr slvt }
        } elseif {[regexp {^\s*fakeram\w*\s} $line]} {
            incr cells
            dict incr flavours macro
        }
    }
    close $file
    if {$cells == 0} {
        puts "FAIL $netlist: no cell of the kit found"
        incr failed
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    set counts [join [lmap {flavour count} $flavours { list $flavour $count }] ", "]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s %s: %d cells, %d SLVT (%.1f%%, at most %.0f%%); %s" $verdict $netlist $cells $slvt $share $limit $counts]
    if {$verdict eq "FAIL"} { incr failed }
}
if {![llength $argv]} {
    puts "FAIL no netlist given"
    incr failed
}
exit [expr {$failed ? 1 : 0}]
