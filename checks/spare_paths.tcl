# What-if estimates for three likely metal-only changes on a routed DEF (CHECK_DEF): for each
# joined pin, the nearest spare of the kind the change takes, its distance, and the setup
# slack at the slow corner before and after the spare is put in the path

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Each change: name, the register pin whose input the spare joins, and the spare's role.
# An AO22 with A2 on the module's tie-high cell and B1, B2 low passes A1 as an AND with a
# new term would. A flip-flop entry takes a spare flip-flop beside the named register, whose
# slack stands for the new register's. The counter's change joins the strobe's leg of its
# clock gate's enable, ahead of the clear and the reset.
set changes {
    control_bit {u_reg_cdc.held_data\[1\]$_DFFE_PP_/D} flop
    control_bit {u_reg_cdc.serve_data\[1\]$_DFFE_PP_/D} flop
    control_bit {u_regs.control_clear$_DFFE_PP_/D} flop
    control_bit {u_ingress.ev_ready$_DFF_P_/D} ao
    counter_increment {u_regs.g_counter\[2\].u_gate.u_cell/ENA} strobe
    apb_decode {u_reg_cdc.pslverr$_DFFE_PP_/D} ao
}
set strobe_avoid {u_regs.control_clear* u_core_reset.* u_reg_cdc.u_core_reset_sync.*}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc nearest_spare {inst role} {
    lassign [centre $inst] x y
    set best ""
    set best_distance Inf
    foreach spare [$::block getInsts] {
        if {![regexp "^spare_\\d+_${role}_\\d+\$" [$spare getName]]} continue
        if {[[$spare findITerm [spare_output $spare]] getNet] ne "NULL" || [$spare getName] in $::taken} continue
        lassign [centre $spare] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    list $best $best_distance
}
proc spare_output {spare} {
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
    }
}
proc pin_slack {pin} {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} { error "Spare paths: no pin $pin" }
    set value [get_property $object slack_max]
    expr {$value eq "" || $value eq "INF" ? "Inf" : $value}
}

# The strobe's leg: the input of the enable's driver whose fan-in holds neither the clear
# nor a reset
proc strobe_leg {pin} {
    lassign [split $pin /] inst_name pin_name
    set driver ""
    foreach iterm [[[[$::block findInst $inst_name] findITerm $pin_name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set candidate [$driver getName]/[[$iterm getMTerm] getName]
        set avoided 0
        foreach start [get_fanin -to [sta::find_pin $candidate] -flat -startpoints_only] {
            foreach pattern $::strobe_avoid {
                if {[string match $pattern [get_full_name $start]]} { set avoided 1 }
            }
        }
        if {!$avoided} { return $candidate }
    }
    error "Spare paths: no input of [$driver getName] is free of the clear and the reset"
}

# Slack on the routed parasitics first, then each change in turn on placement estimates
read_spef $::env(CHECK_SPEF)
set resolved {}
set signed {}
foreach {change pin role} $changes {
    if {$role eq "strobe"} {
        set pin [strobe_leg $pin]
        set role ao
    }
    lappend resolved $change $pin $role
    dict set signed $pin [pin_slack $pin]
}

set faults 0
set taken {}
puts [format "%-18s %-44s %-18s %8s %10s %10s" change pin spare distance slack_now slack_after]
foreach {change pin role} $resolved {
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "Spare paths: no instance $inst_name" }
    lassign [nearest_spare $inst $role] spare distance
    if {$spare eq ""} { error "Spare paths: no free spare of role $role" }
    lappend taken [$spare getName]
    set after -
    if {$role ne "flop"} {
        # The pin's net to A1, A2 high, the output to the pin
        estimate_parasitics -placement
        set before [pin_slack $pin]
        set target [$inst findITerm $pin_name]
        set net [$target getNet]
        set module [lindex [regexp -inline {^spare_\d+} [$spare getName]] 0]
        set tie_high [$block findInst ${module}_tie_high]
        foreach inst_touched [list $spare $tie_high] {
            $inst_touched setDoNotTouch 0
        }
        [[$spare findITerm A1] getNet] setDoNotTouch 0
        set high_net [odb::dbNet_create $block ${module}_what_if_high]
        [$tie_high findITerm H] connect $high_net
        foreach {input source} [list A1 $net A2 $high_net] {
            [$spare findITerm $input] disconnect
            [$spare findITerm $input] connect $source
        }
        set joined [odb::dbNet_create $block ${module}_what_if_out]
        $target disconnect
        $target connect $joined
        [$spare findITerm Y] connect $joined
        estimate_parasitics -placement
        set after [format %.1f [expr {[dict get $signed $pin] + [pin_slack $pin] - $before}]]
        if {$after < 0} { incr faults }
    }
    if {$distance > $spare_reach + $spare_radius} { incr faults }
    puts [format "%-18s %-44s %-18s %8.1f %10.1f %10s" $change $pin [$spare getName] $distance [dict get $signed $pin] $after]
}
if {$faults} {
    puts "Spare paths: $faults changes find no spare within [expr {$spare_reach + $spare_radius}] um or lose their slack"
    exit 1
}
