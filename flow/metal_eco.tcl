# Metal-only ECO: the change scripts in the ECO folder take free spare cells of the spare
# stage's plan and rewire pins, then only the touched nets are routed again. No cell is
# added, removed, moved or resized, and fill stays as placed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set results [file dirname $::env(FLOW_OUT)]

# Spare modules of the plan
set plan [open $::env(FLOW_SPARE_PLAN)]
gets $plan
set spare_modules {}
set spare_members {}
while {[gets $plan line] >= 0} {
    lassign [split $line ,] module kind centre_x centre_y instance cell
    dict set spare_modules $module [list [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
    dict lappend spare_members $module $instance
}
close $plan

# What each spare can stand in for: a role, then the function's inputs by pin, with low
# and high for the module's tie cells. Every function keeps the spares of the plan.
set spare_roles {
    INVx2 inv NAND2x1 nand NOR2x1 nor AOI22x1 aoi OAI21x1 oai XOR2x1 xor AO22x1 ao BUFx4 buf
}
set spare_functions {
    INV   {{inv {A 0}} {xor {A 0 B high}} {nand {A 0 B 0}} {nor {A 0 B 0}} {oai {A1 0 A2 low B high}}}
    BUF   {{buf {A 0}} {xor {A 0 B low}} {ao {A1 0 A2 high B1 low B2 low}}}
    NAND2 {{nand {A 0 B 1}} {aoi {A1 0 A2 1 B1 low B2 low}} {oai {A1 0 A2 low B 1}}}
    NOR2  {{nor {A 0 B 1}} {aoi {A1 0 A2 0 B1 1 B2 1}} {oai {A1 0 A2 1 B high}}}
    AND2  {{ao {A1 0 A2 1 B1 low B2 low}}}
    OR2   {{ao {A1 0 A2 high B1 1 B2 high}}}
    AO22  {{ao {A1 0 A2 1 B1 2 B2 3}}}
    OAI21 {{oai {A1 0 A2 1 B 2}}}
    AOI22 {{aoi {A1 0 A2 1 B1 2 B2 3}}}
    XOR2  {{xor {A 0 B 1}}}
}

proc spare_role {inst} {
    set name [[$inst getMaster] getName]
    foreach {prefix role} $::spare_roles {
        if {[string match ${prefix}_* $name]} { return $role }
    }
    return ""
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A spare is free while its inputs sit on its module's tie-low net and its output on nothing
proc spare_free {inst module} {
    if {[dict exists $::eco_taken [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne "${module}_low")} {
            return 0
        }
    }
    return 1
}

# Every pin that the ECO rewires is recorded with the nets it left and joined
set eco_taken {}
set eco_touched {}
set eco_moves {}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    dict set ::eco_touched [$net getName] 1
    $iterm connect $net
    lappend ::eco_moves [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc module_high {module} {
    set net [$::block findNet ${module}_high]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create $::block ${module}_high]
    set tie [find_inst ${module}_tie_high]
    $tie setDoNotTouch 0
    rewire $tie H $net
    dict set ::eco_taken [$tie getName] [list high TIEHI $module]
    return $net
}

proc take {inst module function} {
    $inst setDoNotTouch 0
    dict set ::eco_taken [$inst getName] [list $function [[$inst getMaster] getName] $module]
}

# A gate of the change: the nearest free spare that can do the function, its output on a
# new net named after the gate, and the given load pins moved onto that net. The spare is
# looked for around its drivers and loads, or around the cells given as near.
proc eco_gate {name function inputs loads {near {}}} {
    if {![dict exists $::spare_functions $function]} { error "ECO: $name: no spare does $function" }
    if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
    set input_nets [lmap input $inputs { find_net $input }]
    set points {}
    if {[llength $near]} {
        foreach member $near {
            lappend points [inst_centre [find_inst $member]]
        }
    } else {
        foreach net $input_nets {
            set driver [net_driver $net]
            if {$driver ne ""} { lappend points [inst_centre $driver] }
        }
        foreach load $loads {
            lappend points [inst_centre [find_inst [lindex $load 0]]]
        }
    }
    if {![llength $points]} { error "ECO: $name has no anchor" }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set anchor_x [expr {$sum_x / [llength $points]}]
    set anchor_y [expr {$sum_y / [llength $points]}]

    set order {}
    dict for {module centre} $::spare_modules {
        lappend order [list [expr {abs([lindex $centre 0] - $anchor_x) + abs([lindex $centre 1] - $anchor_y)}] $module]
    }
    foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
        set module [lindex $entry 1]
        foreach implementation [dict get $::spare_functions $function] {
            lassign $implementation role pins
            foreach member [dict get $::spare_members $module] {
                set inst [find_inst $member]
                if {[spare_role $inst] ne $role || ![spare_free $inst $module]} continue
                take $inst $module $function
                set output [odb::dbNet_create $::block $name]
                foreach {pin source} $pins {
                    switch -- $source {
                        low { }
                        high { rewire $inst $pin [module_high $module] }
                        default { rewire $inst $pin [lindex $input_nets $source] }
                    }
                }
                rewire $inst Y $output
                foreach load $loads {
                    rewire [find_inst [lindex $load 0]] [lindex $load 1] $output
                }
                puts [format "ECO: %-14s %-6s on %-18s %s (%.1f um from the anchor)" $name $function $member \
                    [[$inst getMaster] getName] [expr {[lindex $entry 0] / double($::dbu)}]]
                return $output
            }
        }
    }
    error "ECO: $name: no free spare can do $function"
}

# A register of the change on a named spare flip-flop, which keeps its clock
proc eco_flop {name member} {
    set inst [find_inst $member]
    set module [join [lrange [split $member _] 0 1] _]
    if {[spare_role $inst] ne "" || ![string match SDFH* [[$inst getMaster] getName]]} { error "ECO: $member is not a spare flip-flop" }
    if {![spare_free $inst $module]} { error "ECO: $member is not free" }
    take $inst $module FLOP
    set output [odb::dbNet_create $::block $name]
    rewire $inst QN $output
    puts "ECO: $name FLOP on $member"
    return $output
}

proc eco_connect {member pin net} {
    rewire [find_inst $member] $pin [find_net $net]
}

# The change scripts
set changes [lsort [glob -nocomplain -directory $::env(FLOW_ECO_DIR) *.tcl]]
if {![llength $changes]} { error "ECO: no change script in $::env(FLOW_ECO_DIR)" }
set_routing_layers -signal $metal_eco_signal_layers -clock $metal_eco_clock_layers
set_global_routing_layer_adjustment $metal_eco_signal_layers $route_adjustment
global_route -start_incremental
foreach change $changes {
    puts "ECO: $change"
    source $change
}

# Every spare, tie net and net of the change is protected again from later repair
dict for {module centre} $spare_modules {
    [find_net ${module}_low] setDoNotTouch 1
    foreach member [dict get $spare_members $module] {
        [find_inst $member] setDoNotTouch 1
    }
    set high [$block findNet ${module}_high]
    if {$high ne "NULL"} { $high setDoNotTouch 1 }
}
foreach name [dict keys $eco_touched] {
    if {[string match eco_* $name]} { [find_net $name] setDoNotTouch 1 }
}

# Map of the taken spares and the rewired pins
set map [open $::env(FLOW_OUT).csv w]
puts $map "instance,cell,module,function"
foreach member [lsort [dict keys $eco_taken]] {
    lassign [dict get $eco_taken $member] function cell module
    set cell [[[find_inst $member] getMaster] getName]
    puts $map "$member,$cell,$module,$function"
}
close $map
set moves [open $reports/metal_eco_pins.csv w]
puts $moves "instance,pin,from_net,to_net"
foreach move $eco_moves {
    puts $moves [join $move ,]
}
close $moves
puts "ECO: [dict size $eco_taken] spares taken, [llength $eco_moves] pins rewired, [dict size $eco_touched] nets touched"

# Routing of the touched nets alone, kept to the change's layers where the router can
# hold a net to a range (a hook of the tool)
if {[info procs keep_net_layers] ne ""} {
    keep_net_layers [lsort [dict keys $eco_touched]] $metal_eco_signal_layers
}
foreach name [lsort [dict keys $eco_touched]] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
# The router takes the block's whole layer range, or it routes again every net above the
# top layer that it is given. The global route's guides keep the change below M6.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/metal_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $place_seed
if {[file size $reports/metal_eco_drc.rpt] > 0} {
    error "ECO: the router left violations, listed in $reports/metal_eco_drc.rpt"
}
check_antennas -report_file $reports/metal_eco_antenna.rpt
check_placement -verbose

# The scan chains as they now run
source [file join [file dirname [info script]] scan_chains.tcl]
write_scan_chains $::env(FLOW_OUT).scan.csv
