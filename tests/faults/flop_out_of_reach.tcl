# A core flip-flop moved to the free spot farthest from every module centre
set file [open $::env(CHECK_PLAN)]
set centres {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line ,] module kind x y
    dict set centres $module [list $x $y]
}
close $file
set core [$block getCoreArea]
set best {0 0 -1}
for {set x [expr {[$core xMin] / double($dbu) + 1}]} {$x < [$core xMax] / double($dbu) - 1} {set x [expr {$x + 2}]} {
    for {set y [expr {[$core yMin] / double($dbu) + 1}]} {$y < [$core yMax] / double($dbu) - 1} {set y [expr {$y + 2}]} {
        set nearest Inf
        dict for {module point} $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $best 2]} { set best [list $x $y $nearest] }
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} break
}
lassign $best x y
puts [format "Fault: %s moved to (%.1f, %.1f)" [$inst getName] $x $y]
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
