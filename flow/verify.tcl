# Checks at the end of a stage: macros from the floorplan on, supplies from the power grid
# on, constraints after placement and at the end, the bank clock after the tree and at the
# end, the port register skew from the tree on. Each failure stops the stage.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Macros: placed, inside the core, on the manufacturing grid and the macro grid, never
# turned by 90 degrees, and clear of one another
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macro_grid_x [expr {round($bank_grid_x * $dbu)}]
set macro_grid_y [expr {round($bank_grid_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
        lappend faults "macro $name is not placed"
        continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults [format "macro %s at (%.3f %.3f) lies outside the core" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {$x % $macro_grid_x || $y % $macro_grid_y} {
        lappend faults [format "macro %s at (%.3f %.3f) is off the %s by %s um macro grid" $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $bank_grid_x $bank_grid_y]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supplies: every supply pin on a net of its own kind, and each supply net on a block pin
set checked macros
if {$stage ne "floorplan"} {
    lappend checked supplies
    set open 0
    set crossed 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {$open < 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
                incr open
            } elseif {[$net getSigType] ne $kind} {
                if {$crossed < 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]" }
                incr crossed
            }
        }
    }
    if {$open > 5 || $crossed > 5} { lappend faults "$open supply pins not connected, $crossed on a net of the other kind" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
            lappend faults "supply net [$net getName] has no block pin"
        }
    }
}

# Constraints: every port delayed, no endpoint left unconstrained, no register without a
# clock, no loop. Once the port delays name a reference pin, after the clock tree, the
# router also lists inputs that drive nothing (reserved bits) as endpoints; no path ends
# there, so these are left out.
# A spare is unused while every input but its clock is on its module's tie-low net.
proc unused_spare {pin} {
    if {![regexp {^(spare_\d+)_[a-z]+_\d+/} $pin -> module]} { return 0 }
    set inst [$::block findInst [lindex [split $pin /] 0]]
    if {$inst eq "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${module}_low"} { return 0 }
    }
    return 1
}
if {$stage in {place spares final}} {
    lappend checked constraints
    set report [file join $::env(FLOW_REPORTS) ${stage}_constraints.rpt]
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks > $report
    check_setup -verbose -unconstrained_endpoints > $report.endpoints
    set file [open $report]
    set text [string trim [read $file]]
    close $file

    # The inputs of an unused spare flip-flop are tied low, so they are no endpoints.
    set kept {}
    set header ""
    set items {}
    foreach line [concat [split $text \n] {{}}] {
        if {[regexp {^\s+\S} $line]} {
            if {![unused_spare [string trim $line]]} { lappend items $line }
            continue
        }
        if {$header ne "" && [llength $items]} { lappend kept [regsub {\d+} $header [llength $items]] {*}$items }
        set header $line
        set items {}
        if {$line ne "" && ![regexp {^Warning: There (are|is) \d+ } $line]} {
            lappend kept $line
            set header ""
        }
    }
    set text [string trim [join $kept \n]]
    set file [open $report.endpoints]
    set endpoints [split [read $file] \n]
    close $file
    file delete $report.endpoints
    set unconstrained {}
    set unloaded 0
    foreach line $endpoints {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        if {[unused_spare $name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            incr unloaded
            continue
        }
        lappend unconstrained $name
    }
    if {[llength $unconstrained]} {
        append text "\nWarning: There are [llength $unconstrained] unconstrained endpoints.\n  [join $unconstrained "\n  "]"
    }
    set file [open $report w]
    puts $file [string trim $text]
    if {$unloaded} { puts $file "Note: $unloaded inputs that drive nothing are not counted as endpoints." }
    close $file
    set text [string trim $text]
    if {$text ne ""} {
        lassign [split $text \n] first second
        if {[regexp {^\s+(\S+)} $second -> item]} { append first " ($item first)" }
        lappend faults "the constraints leave faults, see $report: $first"
    }
}

# Bank clock: every bank group within the bank clock window, once the tree stands
if {$stage in {cts final}} {
    lappend checked "bank clock"
    if {[catch {check_bank_advance Verify} message]} { lappend faults $message }
    if {[catch {check_ingress_advance Verify} message]} { lappend faults $message }
}

# Port registers: the earliest and the latest within the port register skew limit of the
# mean at each corner, after every stage that sets its own parasitics from the tree on. The
# metal-only change sets none, so its layout is judged at the final stage.
if {$stage in {cts route eco final}} {
    lappend checked "port register skew"
    if {[catch {check_port_skew Verify} message]} { lappend faults $message }
}

foreach fault $faults {
    puts stderr "Verify: $fault"
}
if {[llength $faults]} {
    error "Verify: [llength $faults] faults after the $stage stage"
}
puts "Verify: [join $checked {, }] clean after the $stage stage, [llength $macros] macros"
