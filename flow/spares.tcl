# Spare cells: tied modules of gates and flip-flops over the placed logic, for metal-only fixes

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [file normalize [info script]]]

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc is_flop {master} {
    foreach pattern $::flop_masters {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

# Placed logic, core flip-flops and the banks' keep-outs
set core [$block getCoreArea]
lassign $bank_halo halo_x halo_y
set keepouts {}
set cells {}
set flops {}
set anchor_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [format {[%s, %s, %s, %s]} [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
            [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cells [format {[%s, %s, %s]} $x $y [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
    if {![is_flop $master]} continue
    lappend flops "\[$x, $y\]"
    foreach {group side patterns} $spare_anchors {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend anchor_points $group "\[$x, $y\]"
                break
            }
        }
    }
}
if {[llength $flops] == 0} { error "Spares: no flip-flops in the placed design" }

# Module centres
set anchors {}
foreach {group side patterns} $spare_anchors {
    if {![dict exists $anchor_points $group]} { error "Spares: no register matches the $group group ($patterns)" }
    lappend anchors [format {{"name": "%s", "side": "%s", "points": [%s]}} $group $side [join [dict get $anchor_points $group] ", "]]
}
set job [open $reports/spare_sites.json w]
set core_box [join [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] ", "]
puts $job "\{\"core\": \[$core_box\], \"reach\": [expr {$spare_reach - $spare_plan_margin}], \"modules\": $spare_modules, \"margin\": $spare_margin,"
puts $job "\"keepouts\": \[[join $keepouts ", "]\],"
puts $job "\"anchors\": \[[join $anchors ", "]\],"
puts $job "\"flops\": \[[join $flops ", "]\],"
puts $job "\"cells\": \[[join $cells ", "]\]}"
close $job
puts [exec python3 $flow_dir/spare_sites.py $reports/spare_sites.json $reports/spare_sites.txt]

# Modules
# Each module's cells go in two rows about its centre, and the legalizer then finds them room.
# Every input is tied low through the module's own tie cell, so that a metal edit can free
# it, but the flip-flops' clock pins, which join the root net of the module's clock.
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set rows [lsort -unique -integer -index 0 $rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "Spares: no cell $name" }
    return $master
}
proc row_at {y} {
    set best [lindex $::rows 0]
    foreach row $::rows {
        if {abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} { set best $row }
    }
    return $best
}

# The plan goes beside the database under a temporary name, and make moves both together.
set plan [open $::env(FLOW_OUT).csv w]
puts $plan "module,kind,centre_x,centre_y,instance,cell"
set spares {}
set file [open $reports/spare_sites.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line module kind centre_x centre_y
    set members {}
    set index 0
    foreach {role cell} $spare_cells {
        lappend members ${module}_${role}_$index $cell$spare_flavour
        incr index
    }
    lappend members ${module}_tie_low $spare_tie_low$spare_flavour ${module}_tie_high $spare_tie_high$spare_flavour

    set low [odb::dbNet_create $block ${module}_low]
    set clock [expr {[dict exists $spare_clocks $kind] ? [dict get $spare_clocks $kind] : $spare_default_clock}]
    set clock_net [[$block findBTerm $clock] getNet]
    set width 0
    foreach {name cell} $members {
        incr width [[find_master $cell] getWidth]
    }
    set x_start [expr {round($centre_x * $dbu) - $width / 4}]
    set y_centre [expr {round($centre_y * $dbu)}]
    set x $x_start
    set placed 0
    set upper 0
    foreach {name cell} $members {
        set master [find_master $cell]
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        if {$cell eq "$spare_tie_low$spare_flavour"} { [$inst findITerm L] connect $low }
        if {!$upper && 2 * $placed >= $width} {
            set upper 1
            set x $x_start
        }
        lassign [row_at [expr {$y_centre - ($upper ? 0 : $row_height)}]] y orientation
        $inst setOrient $orientation
        $inst setLocation [expr {$x / $site_width * $site_width}] $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr placed [$master getWidth]
        puts $plan "$module,$kind,$centre_x,$centre_y,$name,$cell"
        lappend spares $inst
    }
    lappend spare_nets $low
}
close $file
close $plan
global_connect

# Legal places for the spares, then held there and kept through every repair
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
check_placement -verbose

set counts {}
foreach inst $spares {
    dict incr counts [[$inst getMaster] getName]
}
puts "Spares: [llength $spares] cells in [llength $spare_nets] modules"
dict for {cell count} $counts {
    puts [format "Spares:   %-24s %4d" $cell $count]
}
