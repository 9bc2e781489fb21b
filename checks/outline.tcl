# Outline and utilization of a placed or final DEF against the specification: a 1.6:1
# rectangle with its long edges north and south, and the starting utilization that make's
# SPEC_UTILIZATION gives (52% for the grades, about 65% for the compact derivative), that is
# the synthesized cells, with flops counted as their scan twins, and the banks over the
# core. Prints one line a check and exits 1 if any fails.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

set failed 0
proc judge {name ok detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} { incr ::failed }
}

set spec_aspect 1.6
set spec_utilization $::env(SPEC_UTILIZATION)
set aspect_tolerance 0.005
set utilization_tolerance 1.0

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline_aspect [expr {abs($aspect / $spec_aspect - 1) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.4f:1 against %.1f:1" [um [$die dx]] [um [$die dy]] $aspect $spec_aspect]
puts [format "NOTE die area %.1f um2, core area %.1f um2" [expr {[um [$die dx]] * [um [$die dy]]}] [expr {[um [$core dx]] * [um [$core dy]]}]]
judge outline_long_edges [expr {[$die dx] > [$die dy]}] "long edges [expr {[$die dx] > [$die dy] ? {north and south} : {east and west}}]"

# Starting utilization, from the synthesized netlist's instances and the masters they had
set netlist [open $::env(CHECK_NETLIST)]
set cell_area 0.0
set macro_area 0.0
set cells 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> name instance] || $name eq "module"} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $name -> base flavour] && [dict exists $scan_flop_twins $base]} {
        set master [$db findMaster [dict get $scan_flop_twins $base]_$flavour]
    }
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge starting_utilization [expr {$cells > 0 && abs($starting - $spec_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%%: %d cells of %.0f um2 with scan flops, banks %.0f um2, core %.0f um2" \
        $starting $spec_utilization $cells $cell_area $macro_area $core_area]

# Utilization now, fill aside, for the record
set placed 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set placed [expr {$placed + [area [$inst getMaster]]}]
    }
}
puts [format "NOTE utilization of this layout: %.1f%% of the core, fill aside" [expr {100.0 * $placed / $core_area}]]

puts "outline check: [expr {3 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
