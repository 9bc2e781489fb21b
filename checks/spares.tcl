# Spare cells of a routed DEF (CHECK_DEF) held to the spare stage's plan (CHECK_PLAN), and
# to the map of spares that a metal-only change has taken (CHECK_TAKEN, where given)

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

# Spares that a change has taken: instance, cell, module, function
set taken {}
if {[info exists ::env(CHECK_TAKEN)] && $::env(CHECK_TAKEN) ne ""} {
    set faults {}
    set file [open $::env(CHECK_TAKEN)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "instance,cell,module,function"} {
        lappend faults "$::env(CHECK_TAKEN) does not start with the header instance,cell,module,function"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 4} {
            lappend faults "unreadable line '$line'"
            continue
        }
        lassign $fields instance cell module function
        if {![dict exists $planned $instance]} {
            lappend faults "$instance is taken but not planned"
        } elseif {[dict get $planned $instance] ne [list $module $cell]} {
            lappend faults "$instance is taken as $cell of $module, planned [join [dict get $planned $instance] { }]"
        }
        if {[dict exists $taken $instance]} { lappend faults "$instance is taken twice" }
        dict set taken $instance $function
    }
    if {![dict size $taken]} { lappend faults "the map takes no spare" }
    verdict spare_map $faults "[dict size $taken] spares taken by the change"
}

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
# the module's clock, outputs on nothing. A taken spare keeps its clock, and its output
# must be on a net; a taken tie-high cell feeds only its own module's taken spares.
set input_faults {}
set output_faults {}
set taken_faults {}
set inputs 0
set clocked 0
set free_roles {}
dict for {instance module} $spares {
    set inst [$block findInst $instance]
    set kind [dict get $module_kinds $module]
    set clock [expr {[dict exists $spare_clocks $kind] ? [dict get $spare_clocks $kind] : $spare_default_clock}]
    set is_taken [dict exists $taken $instance]
    set driving 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin $instance/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$is_taken && !([$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK")} {
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set driving 1
                if {$instance eq "${module}_tie_high"} {
                    foreach other [$net getITerms] {
                        if {$other eq $iterm} continue
                        set name [[$other getInst] getName]
                        if {![dict exists $taken $name] || ![dict exists $spares $name] || [dict get $spares $name] ne $module} {
                            lappend taken_faults "$pin drives $name/[[$other getMTerm] getName], not a taken spare of $module"
                        }
                    }
                }
            }
            continue
        }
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
    if {$is_taken && !$driving} {
        lappend taken_faults "$instance is taken, but its output is on no net"
    }
    if {!$is_taken} {
        dict lappend free_roles [[$inst getMaster] getName] $module
    }
}
if {[dict size $taken]} {
    verdict spare_taken $taken_faults "[dict size $taken] taken spares drive nets, and taken tie-high cells feed only their own module's taken spares"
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

# Reach of the free spares of each cell, reported and not required
if {[dict size $taken]} {
    dict for {cell free_modules} $free_roles {
        set free_modules [lsort -unique $free_modules]
        set free_worst 0.0
        foreach inst [$block getInsts] {
            if {[dict exists $spares [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set is_flop 0
            foreach pattern $flop_masters {
                if {[string match $pattern $master]} { set is_flop 1 }
            }
            if {!$is_flop} continue
            lassign [centre $inst] x y
            set nearest Inf
            foreach module $free_modules {
                lassign [dict get $modules $module] module_x module_y
                set distance [expr {abs($x - $module_x) + abs($y - $module_y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $free_worst} { set free_worst $nearest }
        }
        puts [format "Spares: free %-22s in %2d modules, worst flip-flop distance %.1f um" $cell [llength $free_modules] $free_worst]
    }
}
puts [format "Spares: %d cells in %d modules, worst flip-flop distance %.1f um" [dict size $spares] [dict size $modules] $worst]

if {$failed} { exit 1 }
