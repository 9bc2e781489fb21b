# Session set-up shared by every stage: libraries, design, constraints, then the stage itself

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
set stage $::env(FLOW_STAGE)
set_thread_count $threads

# Libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Design
if {$stage eq "floorplan"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
} else {
    read_db $::env(FLOW_IN)
}
source $platform/setRC.tcl

# Clock wires are estimated as M5, on which the tree is routed, and not by the platform's
# mean over all layers, which is almost three times as resistive.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Constraints
# scan_en stays free and timed on clk, so that repair builds its tree and sees the hold of
# the shift paths, which sign-off times in the shift mode.
set free_scan_enable 1
set clock_tree_built [expr {$stage in {route eco metal_eco final}}]
set sdc_file $::env(FLOW_SDC)
read_sdc $sdc_file

source [file join $flow_dir bank_clock.tcl]

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# The stage, then hand edits named by make's POST_<STAGE>_TCL, then the checks
if {[catch {
    source [file join $flow_dir $stage.tcl]
    if {[info exists ::env(FLOW_POST_TCL)] && $::env(FLOW_POST_TCL) ne ""} {
        source $::env(FLOW_POST_TCL)
    }
    source [file join $flow_dir verify.tcl]
} message]} {
    puts stderr $::errorInfo
    exit 1
}

# The placed design for the early sign-off run and the equivalence check, without taps
if {$stage eq "place"} {
    write_def $::env(FLOW_DEF)
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [[$inst getMaster] getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] [file rootname $::env(FLOW_DEF)].v
}
write_db $::env(FLOW_OUT)
