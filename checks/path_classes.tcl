# Setup or hold slack by path class: for each class, the worst slack, the endpoints that
# fail, those within 10 ps of zero, the endpoints timed and those with no finite slack,
# from the worst path to each endpoint. A path is classed by its startpoint and endpoint,
# in this order:
#   scan          to a scan input (SI) or a scan output port, or from a scan input port or
#                 scan_en: shift hops, which the functional mode times as well
#   ports         from a fabric input port, or to a fabric output port
#   resets        from rst_n or presetn, or from a reset synchronizer's register
#   bank_read     from a bank (clock to read data) or from a read register beside it
#   bank_write    to a bank's pins: write data from the result register, addresses, enables
#   bank_regs     to the address, enable and clock enable registers beside the banks
#   event_launch  from the event register, which is clocked ahead of the rest
#   ingress       to the ingress unit: phase, credits, tags, forward selects
#   egress        to the delta queue and the output register
#   loop          to the rank, update and window units: the update loop through the forward
#                 select, rank and the quantity select to the result register
#   apb           to the APB registers and the register crossing
#   other         the rest
# Inputs: CHECK_DEF, CHECK_SDC, CHECK_CORNER, CHECK_CHECK (setup or hold), CHECK_SPEF (empty
# for placement estimates), CHECK_PROPAGATED (1 once the clock tree is built). Fails on a
# path that no class takes (none can: other takes the rest), on an empty class list, or when
# no endpoint is timed.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} { error "path classes: $corner is not a corner" }
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set check $::env(CHECK_CHECK)
if {$check ni {setup hold}} { error "path classes: CHECK_CHECK is setup or hold, not $check" }
set clock_tree_built [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED) eq "1"}]
set free_scan_enable 0
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set source "extraction $::env(CHECK_SPEF)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates"
}

source [file join [file dirname [file normalize [info script]]] path_class_table.tcl]
if {[catch {path_class_table $check "" $source} message]} {
    puts "FAIL $message"
    exit 1
}

