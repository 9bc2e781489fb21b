# Spare cells of a routed DEF (CHECK_DEF) held to the spare stage's plan (CHECK_PLAN)

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set failed 0
proc verdict {name faults passed} {
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] {
            puts "FAIL $name: $fault"
        }
        if {[llength $faults] > 10} { puts "FAIL $name: [expr {[llength $faults] - 10}] more" }
        set ::failed 1
    } else {
        puts "PASS $name: $passed"
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The clock port that a net reaches back through buffers and inverters alone, or "" where
# another cell, a clock gate say, drives it
proc free_running_clock {net} {
    for {set hops 0} {$hops < 40 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Plan
set file [open $::env(CHECK_PLAN)]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set recipe {}
foreach {role cell} $spare_cells {
    lappend recipe $cell$spare_flavour
}
lappend recipe $spare_tie_low$spare_flavour $spare_tie_high$spare_flavour
set modules {}
set module_kinds {}
set planned {}
set module_cells {}
foreach line $lines {
    lassign [split $line ,] module kind x y instance cell
    dict set modules $module [list $x $y]
    dict set module_kinds $module $kind
    dict set planned $instance [list $module $cell]
    dict lappend module_cells $module $cell
}
set faults {}
if {![dict size $modules]} { lappend faults "the plan lists no module" }
dict for {module cells} $module_cells {
    if {$cells ne $recipe} { lappend faults "$module plans [join $cells { }], not the module's cells" }
}
verdict spare_plan $faults "[dict size $modules] modules of [llength $recipe] cells, [dict size $planned] spares"

# Every planned spare present, of its cell, within its module
set faults {}
set counts {}
set spares {}
dict for {instance plan} $planned {
    lassign $plan module cell
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        lappend faults "$instance is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
        lappend faults "$instance is [[$inst getMaster] getName], planned $cell"
    }
    lassign [centre $inst] x y
    lassign [dict get $modules $module] module_x module_y
    set distance [expr {abs($x - $module_x) + abs($y - $module_y)}]
    if {$distance > $spare_radius} {
        lappend faults [format "%s lies %.1f um from the centre of %s, over %.1f" $instance $distance $module $spare_radius]
    }
    dict incr counts [[$inst getMaster] getName]
    dict set spares $instance $module
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && ![dict exists $planned [$inst getName]]} {
        lappend faults "[$inst getName] is a spare that the plan does not name"
    }
}
verdict spares_present $faults "[dict size $spares] of [dict size $planned] planned spares, each of its cell and within $spare_radius um of its module centre"
dict for {cell count} $counts {
    puts [format "  %-24s %4d" $cell $count]
}

# Inputs on the tie-low cell of their own module, clock pins on the free-running tree of
# the module's clock, outputs on nothing
set input_faults {}
set output_faults {}
set inputs 0
set clocked 0
dict for {instance module} $spares {
    set inst [$block findInst $instance]
    set kind [dict get $module_kinds $module]
    set clock [expr {[dict exists $spare_clocks $kind] ? [dict get $spare_clocks $kind] : $spare_default_clock}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin $instance/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr clocked
            set reached [expr {$net eq "NULL" ? "" : [free_running_clock $net]}]
            if {$reached ne $clock} {
                lappend input_faults "$pin is not on the free-running tree of $clock"
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
                }
            }
            if {$driver ne "${module}_tie_low"} {
                lappend input_faults "$pin is not on ${module}_tie_low"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {$instance eq "${module}_tie_low"} {
                foreach other [$net getITerms] {
                    set name [[$other getInst] getName]
                    if {$other ne $iterm && (![dict exists $spares $name] || [dict get $spares $name] ne $module)} {
                        lappend output_faults "$pin drives $name/[[$other getMTerm] getName], outside $module"
                    }
                }
                if {[llength [$net getBTerms]]} { lappend output_faults "$pin drives a port" }
            } else {
                lappend output_faults "$pin is on net [$net getName]"
            }
        }
    }
}
verdict spare_inputs $input_faults "$inputs inputs on the tie-low cell of their own module, $clocked clock pins on the free-running tree of their module's clock"
verdict spare_outputs $output_faults "no output of a spare is on a net, but the tie-low cells'"

# Every core flip-flop within reach of a module centre
set faults {}
set worst 0.0
set worst_flop ""
set flops 0
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set is_flop 0
    foreach pattern $flop_masters {
        if {[string match $pattern $master]} { set is_flop 1 }
    }
    if {!$is_flop} continue
    incr flops
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_module ""
    dict for {module point} $modules {
        lassign $point module_x module_y
        set distance [expr {abs($x - $module_x) + abs($y - $module_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_module $module
        }
    }
    if {$nearest > $spare_reach} {
        lappend faults [format "%s at (%.1f, %.1f) lies %.1f um from %s, the nearest module" [$inst getName] $x $y $nearest $nearest_module]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_flop [format "%s, %.1f um from %s" [$inst getName] $nearest $nearest_module]
    }
}
if {!$flops} { lappend faults "no core flip-flop found" }
verdict spare_reach $faults [format "%d core flip-flops, the farthest %s, within %.1f um" $flops $worst_flop $spare_reach]
puts [format "Spares: %d cells in %d modules, worst flip-flop distance %.1f um" [dict size $spares] [dict size $modules] $worst]

if {$failed} { exit 1 }
