# Holds a placed or routed DEF and the flow settings to the floorplan and scan targets.
# Prints one line a check and exits 1 if any fails.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}
set def_file $::env(CHECK_DEF)
set depth $::env(CHECK_DEPTH)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file
# A bad input, made in the database as read (CHECK_EDIT)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set passed 0
set failed 0
proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# Targets of the specification: the starting utilization is the configuration's (make's
# SPEC_UTILIZATION, in percent)
set spec_utilization [expr {$::env(SPEC_UTILIZATION) / 100.0}]
set spec_aspect 1.6
set spec_top_signal_layer M7
set spec_chains 9

# Settings
judge settings_utilization [expr {abs($utilization - $spec_utilization) < 1e-6}] "floorplan aims at [expr {100 * $utilization}]%"
judge settings_aspect [expr {abs($die_aspect - $spec_aspect) < 1e-6}] "die aspect $die_aspect"
lassign [split $signal_layers -] low_layer high_layer
lassign [split $clock_layers -] clock_low clock_high
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
judge settings_layers [expr {[[$tech findLayer $high_layer] getRoutingLevel] <= $top_level && [[$tech findLayer $clock_high] getRoutingLevel] <= $top_level}] \
    "signals on $signal_layers, clocks on $clock_layers"
judge settings_chains [expr {$scan_chains == $spec_chains && $scan_core_chains == $spec_chains - 1}] "$scan_chains chains, $scan_core_chains on $scan_clock_core"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge die_aspect [expr {abs($aspect / $spec_aspect - 1) < 0.005}] [format "%.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]

# Utilization: cells, taps and macros over the core, with a share for repair and the tree
set cell_area 0.0
set macro_area 0.0
set banks {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $bank_master} { lappend banks $inst }
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} { lappend flops $inst }
    if {[regexp {^DFF|^DHL|^DLL} [$master getName]]} { lappend plain_flops $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$placed_utilization >= $spec_utilization - 0.02 && $placed_utilization <= $spec_utilization + 0.12}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $placed_utilization}] $cell_area $macro_area $core_area]

# Banks: count, orientation, grid, keep-outs
judge bank_count [expr {[llength $banks] == $depth}] "[llength $banks] banks for DEPTH $depth"
set bad_orientation {}
set off_grid {}
set core_top [um [$core yMax]]
set north_row 0
foreach bank $banks {
    set orientation [$bank getOrient]
    if {$orientation ni {R0 MY}} { lappend bad_orientation "[$bank getName] $orientation" }
    lassign [$bank getLocation] x y
    if {$y % round($bank_grid_y * $dbu) != 0 || $x % round($bank_grid_x * $dbu) != 0} { lappend off_grid [$bank getName] }
    if {[$bank getBBox] ne "" && [um [[$bank getBBox] yMax]] <= $core_top + 1e-6 && [um [[$bank getBBox] yMax]] > $core_top - $bank_grid_y} {
        incr north_row
    }
}
set outside {}
set overlapping {}
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$bank getName]
    }
    foreach other $banks {
        set other_box [$other getBBox]
        if {$other ne $bank && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlapping [$bank getName]
        }
    }
}
judge bank_inside [expr {![llength $outside]}] [expr {[llength $outside] ? "outside the core: [join $outside {, }]" : "all inside the core"}]
judge bank_overlap [expr {![llength $overlapping]}] [expr {[llength $overlapping] ? "overlapping: [join $overlapping {, }]" : "no two overlap"}]
judge bank_orientation [expr {![llength $bad_orientation]}] [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "all R0 or MY, none turned by 90 degrees"}]
judge bank_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? "off the M4 track grid: [join $off_grid {, }]" : "origins on the M4 track and placement grid"}]
judge bank_north [expr {$north_row == ($depth + 1) / 2}] "$north_row banks flush with the core's north edge, on the M4 grid"

# Pins face their channel: mirrored banks east, the others west, and every MY bank has an
# R0 bank across a channel of about bank_channel
set unfaced 0
foreach bank $banks {
    if {[$bank getOrient] ne "MY"} continue
    set box [$bank getBBox]
    set found 0
    foreach other $banks {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            if {$gap >= $bank_channel - 0.5 && $gap <= $bank_channel + 1.0} { set found 1 }
        }
    }
    if {!$found} { incr unfaced }
}
set columns [expr {($depth + 1) / 2}]
set lone [expr {$columns % 2 ? $depth - 2 * ($columns - 1) : 0}]
judge bank_channels [expr {$unfaced <= $lone}] "$unfaced mirrored banks without a facing bank across a channel, $lone allowed"

# Neighbouring levels in neighbouring banks
proc level_key {inst} { regexp -all -inline {\d+} [$inst getName] }
proc compare_levels {first second} {
    foreach x [level_key $first] y [level_key $second] {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
}
set ordered [lsort -command compare_levels $banks]
set apart {}
for {set level 1} {$level < [llength $ordered]} {incr level} {
    set a [[lindex $ordered [expr {$level - 1}]] getBBox]
    set b [[lindex $ordered $level] getBBox]
    set dx [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    set dy [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    if {max($dx, $dy) > $bank_channel + 1.0} { lappend apart "[expr {$level - 1}]-$level" }
}
judge bank_levels [expr {![llength $apart]}] [expr {[llength $apart] ? "levels apart: [join $apart {, }]" : "each level beside the next"}]

# Keep-outs around the banks
lassign $bank_halo halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach bank $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - round($halo_x * $dbu) + 1 && [$box xMin] < [$keep xMax] + round($halo_x * $dbu) - 1 &&
            [$box yMax] > [$keep yMin] - round($halo_y * $dbu) + 1 && [$box yMin] < [$keep yMax] + round($halo_y * $dbu) - 1} {
            if {![string match bank_clock_* [$inst getName]]} { incr intruders }
        }
    }
}
judge keep_outs [expr {$intruders == 0}] "$intruders cells inside the [join $bank_halo { x }] um halos of the banks"

# Taps: every cell within 30 um of a tap in its row or the rows beside it
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lassign [$inst getLocation] x y
    set nearest 1e30
    foreach row_y [list $y [expr {$y - $row_height}] [expr {$y + $row_height}]] {
        if {![dict exists $taps $row_y]} continue
        foreach tap_x [dict get $taps $row_y] {
            set nearest [expr {min($nearest, abs($tap_x - $x))}]
        }
    }
    if {$nearest > 30 * $dbu} { incr far }
}
judge taps [expr {$far == 0}] "$far cells further than 30 um from a tap"

# Pins
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}
set south $south_order_head
for {set byte 0} {$byte < $south_bytes_dl} {incr byte} {
    foreach bus {ev_data dl_data} count [list $south_bytes_ev $south_bytes_dl] {
        if {$byte >= $count} continue
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend south "$bus\[$bit\]"
        }
    }
}
set wrong_side {}
set placed_south {}
foreach name $south {
    set box [pin_box $name]
    if {$box eq "" || [$box yMin] != [$die yMin]} {
        lappend wrong_side $name
    } else {
        lappend placed_south [list [$box xMin] $name]
    }
}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(ev_|dl_)} $name] || [$bterm getSigType] in {POWER GROUND}} continue
    lappend north $name
    set box [pin_box $name]
    if {$box eq "" || [$box yMax] != [$die yMax]} { lappend wrong_side $name }
}
judge pin_sides [expr {![llength $wrong_side]}] [expr {[llength $wrong_side] ? "off their edge: [lrange $wrong_side 0 7]" : "[llength $south] on the south edge, [llength $north] on the north edge"}]
set in_order [lmap entry [lsort -integer -index 0 $placed_south] { lindex $entry 1 }]
judge south_order [expr {$in_order eq $south}] [expr {$in_order eq $south ? "fabric order from the west" : "first out of order at [lindex $in_order [lsearch -not -exact -all $in_order x]]"}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set off_centre {}
foreach name {clk rst_n} {
    set box [pin_box $name]
    if {$box eq "" || abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) > 0.05 * [$die dx]} { lappend off_centre $name }
}
judge clock_pins [expr {![llength $off_centre]}] [expr {[llength $off_centre] ? "away from the north centre: $off_centre" : "clk and rst_n at the north centre"}]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
judge pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above $spec_top_signal_layer"

# South pins at one pitch, which the abutting fabric follows
set south_x [lsort -integer [lmap entry $placed_south { lindex $entry 0 }]]
set gaps {}
foreach left [lrange $south_x 0 end-1] right [lrange $south_x 1 end] { lappend gaps [expr {$right - $left}] }
set gaps [lsort -integer -unique $gaps]
judge south_pitch [expr {[llength $gaps] == 1}] [expr {[llength $gaps] == 1 ? [format "%d pins at %.3f um" [llength $south_x] [um [lindex $gaps 0]]] : "[llength $gaps] different gaps, [um [lindex $gaps 0]] to [um [lindex $gaps end]] um"}]

# Signal pins on M5 tracks whose wire would come closer to a supply strap reaching the
# pin's edge of the core (within a micron) than the spacing that the layer's table asks
# beside the strap's width: the wire leaving the pin can't run beside the strap. Held on
# the north edge where the settings ask for it; counted everywhere.
set core_box [$block getCoreArea]
set pin_tech_layer [[ord::get_db_tech] findLayer $pin_layer]
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_tech_layer || [$box getDX] >= [$box getDY]} continue
            set spacing [$pin_tech_layer getSpacing [$box getDX] [$box getDY]]
            lappend straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] [$box yMin] [$box yMax]]
        }
    }
}
set reach [expr {round(1.0 * $dbu)}]
set on_straps {north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box [$bterm getName]]
    if {$box eq "" || [$box getTechLayer] ne $pin_tech_layer} continue
    set edge [expr {[$box yMax] == [$die yMax] ? "north" : "south"}]
    foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$edge eq "north" ? $y1 < [$core_box yMax] - $reach : $y0 > [$core_box yMin] + $reach} continue
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            dict lappend on_straps $edge [format "%s at x = %.3f um" [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
            break
        }
    }
}
set north_on [dict get $on_straps north]
set north_detail [expr {[llength $north_on] ? "[llength $north_on] north pins on strap tracks, first [lrange $north_on 0 3]" : "no north pin on a strap track"}]
if {$north_pins_clear_of_straps} {
    judge pins_clear_of_straps [expr {![llength $north_on]}] $north_detail
} else {
    puts "INFO pins_clear_of_straps: not held in this configuration; $north_detail"
}
puts "INFO south_pins_on_straps: [llength [dict get $on_straps south]] south pins on strap tracks, kept at the fabric's pitch"

# Signal routing above the top signal layer, read from the DEF's NETS section
set text [read [open $def_file]]
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set high_wires 0
if {$start >= 0 && $end > $start} {
    set high_wires [regexp -all {(ROUTED|NEW) (M8|M9|Pad) } [string range $text $start $end]]
}
judge routing_layers [expr {$high_wires == 0}] "$high_wires signal wire segments above $spec_top_signal_layer"

# Buffers and inverters of any kind, repair's clock inverters among them
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    expr {$inputs == 1 && [$inst findITerm Y] ne "NULL"}
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]] && ![llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return ""
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 64} {incr hops} {
        lassign [driver_of $net] kind object
        if {$kind eq "port"} { return $object }
        if {$kind ne "inst"} { return "" }
        set master [[$object getMaster] getName]
        if {[single_input $object]} {
            set net [[lindex [lmap iterm [$object getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$object findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set hops 0} {$hops < 16} {incr hops} {
        lassign [driver_of $net] kind object
        if {$kind eq "port"} { return 1 }
        if {$kind ne "inst"} { return 0 }
        set master [[$object getMaster] getName]
        if {[string match SDFH* $master]} { return [expr {[clock_of $object] ne $clock}] }
        if {![single_input $object]} { return 0 }
        set net [[lindex [lmap iterm [$object getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return 0
}

# Scan: every register a scan flop on exactly one chain, chains kept to one clock
judge scan_flops [expr {![llength $plain_flops]}] "[llength $flops] scan flops, [llength $plain_flops] registers without a scan input"

# What a net reaches through buffers and inverters: scan inputs and ports
proc reached {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[single_input $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set on_chain {}
set chain_faults {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ends_at ""
    while {$net ne "NULL"} {
        set next ""
        foreach target [reached $net] {
            lassign $target kind object
            if {$kind eq "flop"} {
                if {$next ne ""} { lappend chain_faults "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]" }
                set next $object
            } elseif {$object eq "scan_out\[$chain\]"} {
                set ends_at $object
            }
        }
        if {$next eq ""} break
        if {[dict exists $on_chain [$next getName]]} { lappend chain_faults "chain $chain loops"; break }
        dict set on_chain [$next getName] $chain
        dict set clocks [clock_of $next] 1
        set last $next
        set ends_at ""
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$last eq "" || $ends_at eq ""} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    set expected [expr {$chain < $scan_core_chains ? $scan_clock_core : $scan_clock_apb}]
    if {[dict keys $clocks] ne [list $expected]} { lappend chain_faults "chain $chain shifts on [dict keys $clocks]" }
    if {$last ne "" && [first_stage $last $expected]} { lappend chain_faults "chain $chain ends on [$last getName], a synchronizer's first stage" }
    puts "     chain $chain: $length flops on [dict keys $clocks]"
}
judge scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$spec_chains chains from scan_in to scan_out"}]
judge scan_coverage [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] scan flops on a chain"
set enable [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
judge scan_enable_tree [expr {$direct < [llength $flops] / 4}] "$direct of [llength $flops] scan enables on the port's own net"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
