# Scan: plain flops become scan flops, a first global placement, then chains stitched by location

set db [ord::get_db]
set block [ord::get_db_block]
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "Scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Scan twins
# The scan flop has only QN, like the flop it replaces, so D, CLK and QN move over and
# the chains invert at every stage.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base flavour]} continue
    if {![dict exists $scan_flop_twins $base]} { error "Scan: no scan twin for [[$inst getMaster] getName]" }
    set twin [$db findMaster [dict get $scan_flop_twins $base]_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped for scan flops"
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "Scan: [$inst getName] has no scan twin" }
}

# First placement, to stitch by location
global_placement -density $place_density

# Domains
# Chains 0 to 7 shift on clk and chain 8 on pclk, so no chain mixes the clocks.
proc db_cells {cells} {
    set found {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}
set core_flops [db_cells [all_registers -clock $scan_clock_core -edge_triggered -cells]]
set apb_flops [db_cells [all_registers -clock $scan_clock_apb -edge_triggered -cells]]
foreach inst [concat $core_flops $apb_flops] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { error "Scan: register [$inst getName] is no scan flop" }
}

# A synchronizer's first stage takes its D from a port or from a flop of the other clock,
# through buffers and inverters at most. It must not end a chain, or the crossing check
# would see it drive a port.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] != 1} { return $inst }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}
proc first_stage {inst domain} {
    set source [source_of [$inst findITerm D]]
    if {$source eq "port"} { return 1 }
    if {$source eq "none"} { return 0 }
    return [expr {[lsearch -exact $domain $source] < 0 && [string match SDFH* [[$source getMaster] getName]]}]
}

# Order by location: bands of rows from the north, alternately east and west, so that
# each chain covers one compact area.
set band_height 10.0
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int(($::die_top - $y / double($::dbu)) / $::band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc stitch {chain flops domain} {
    if {![llength $flops]} { error "Scan: chain $chain is empty" }
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index >= 0 && [first_stage [lindex $flops $index] $domain]} {incr index -1} {}
    if {$index < 0} { error "Scan: chain $chain holds only synchronizer first stages" }
    if {$index != $end} {
        set last [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $last
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "scan_chain_${chain}_[llength $flops]_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] ne $::tie_low} { error "Scan: scan_out\[$chain\] was driven by [$tie getName], not a tie cell" }
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
    }
    puts [format "Scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Chains by clock gate
# Flops behind one clock gate share a branch of the tree, and the tree balances branches
# only coarsely, so a shift path between two branches misses hold by up to 50 ps. Each
# gate's flops are therefore stitched in one run, by location, and the runs follow one
# another from the nearest end, so a chain changes branch only where a run ends.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    error "Scan: no clock gate or clock port found behind [$inst getName]"
}
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set runs {}
foreach inst $core_flops {
    dict lappend runs [clock_gate_of $inst] $inst
}
puts "Scan: [dict size $runs] clock gate runs on $scan_clock_core"
set runs [lmap {gate flops} $runs { serpentine $flops }]
set ordered {}
set here [lindex [lindex $runs 0] 0]
while {[llength $runs]} {
    set best ""
    set index 0
    foreach run $runs {
        foreach candidate [list $run [lreverse $run]] {
            set gap [distance $here [lindex $candidate 0]]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index $candidate] }
        }
        incr index
    }
    lassign $best gap index run
    lappend ordered {*}$run
    set here [lindex $run end]
    set runs [lreplace $runs $index $index]
}

set per_chain [expr {int(ceil([llength $ordered] / double($scan_core_chains)))}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    stitch $chain [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $core_flops
}
stitch $scan_core_chains [serpentine $apb_flops] $apb_flops
if {[llength $core_flops] + [llength $apb_flops] != $swapped} {
    error "Scan: [expr {[llength $core_flops] + [llength $apb_flops]}] flops on chains, but $swapped scan flops"
}
