# Flow settings for mbp_slice, by stage

# Session
set threads 6
set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set bank_master fakeram_256x64
set site asap7sc7p5t

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/$bank_master.lef]
proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach flavour {LVT RVT SLVT} {
        lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend libs $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    lappend libs $dir/$::bank_master.lib
    return $libs
}
set corners {SS FF}

# Cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQN* ICG* SDF*}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Floorplan
set die_aspect 1.6
set utilization 0.52
set core_margin 2.16
set bank_grid_y 0.048
set bank_grid_x 0.432
set bank_channel 12.0
set bank_gap_y 0.96
set bank_halo {2.16 2.16}
set tap_distance 25
# A fixed outline of this many core rows, with the die width from die_aspect; 0 sizes the
# outline from the utilization above instead
set outline_rows 0

# Pins
set pin_layer M5
set pin_size {0.024 0.6}
set pin_grid 0.048
set pin_edge_margin 3.0
set north_pin_pitch 0.576
set south_order_head {ev_valid ev_ready dl_valid dl_ready}
set south_bytes_ev 16
set south_bytes_dl 20
# With this set, the power grid stage moves the north edge's signal pins off the M5 tracks
# that come closer to a supply strap than the layer's spacing beside that strap
set north_pins_clear_of_straps 0

# Power grid
# VSS share of the M8 tracks west of the first VSS bump column; empty takes the grid's rule
# for a uniform load
set m8_west_vss_share ""

# Routing layers
# M1 holds only the cells' pins and rails; M8 and M9 carry the supply alone.
set signal_layers M2-M7
set clock_layers M4-M7
# A metal-only change guides its nets below M6, so that M6, M7 and their vias keep
# release 1.4's masks
set metal_eco_signal_layers M2-M5
set metal_eco_clock_layers M4-M5
set route_adjustment 0.25

# Scan
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 9
set scan_core_chains 8
set scan_clock_core clk
set scan_clock_apb pclk

# Placement
set place_density 0.60
set port_register_rows 3
set place_seed 1

# Spare cells
# A module is nine gates and two flip-flops of the core's own kind in LVT, with a tie cell
# of each kind. Modules are spread by cell area, with modules of their own along the port
# registers and in the APB and reset logic, until every core flip-flop lies within
# spare_reach (Manhattan) of a module centre, and each spare within spare_radius of it.
# The stage plans half a micron short of the reach, since legalization moves cells later.
# The spare flip-flops hang on the register tree of their module's clock.
set spare_flavour _ASAP7_75t_L
set spare_cells {
    inv INVx2 inv INVx2 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI21x1 xor XOR2x1 ao AO22x1 buf BUFx4
    flop SDFHx1 flop SDFHx1
}
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1
set spare_modules 40
set spare_reach 20.0
set spare_plan_margin 0.5
set spare_radius 4.0
set spare_margin 1.0
set flop_masters {SDF* DFF*}
set spare_anchors {
    ingress above {u_ingress.event_raw*}
    egress above {u_egress.output_word*}
    apb centre {u_regs.* u_reg_cdc.* u_core_reset.* u_apb_reset.*}
}
set spare_clocks {apb pclk}
set spare_default_clock clk

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
# The tree builder keeps any tree whose skew is under this limit. At 30 ps it kept a tree of
# 21.7 ps; at 20 ps or less it builds one of 11.1 ps, with fewer buffers.
set cts_max_skew 15
# Slew that the tree builder aims at on the register clock pins, in ps; empty takes the
# libraries' own aim
set cts_max_slew ""
set bank_clock_advance 70
set bank_clock_window {60 80}
set bank_clock_tolerance 4
set bank_clock_buffer BUFx12f_ASAP7_75t_L
# With this set, the bank clock trunk stands in the channel between north banks nearest the
# clock pin, rather than under the pin, where a bank may stand
set bank_clock_trunk_in_channel 0
set bank_clock_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_clock_gate ICGx8DC_ASAP7_75t_L
set bank_clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
# The event register's clock gate hangs where the register lands nearest this far ahead of
# the mean register arrival at the slow corner, inside the 40 ps port register skew limit.
set ingress_clock_advance 28
set ingress_clock_window {15 36}
set ingress_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Sign-off holds every register on a port path within 5% of its clock's period, or 30 ps
# if that is more, of the mean arrival of all registers on that clock, at every corner.
# The flow holds each port register 1 ps inside that: on the two grades' released layouts
# its own extraction read the port register skew from 0.1 ps under to 2.3 ps over
# sign-off's. The resets, bound without clock latency, and scan_en, held constant in every
# mode, start no port path.
set port_skew_share 0.05
set port_skew_floor 30
set port_skew_margin 1
set port_skew_exempt_ports {rst_n presetn scan_en}
# Hold repair keeps 7 ps in hand: sign-off's extraction reads about 9% less wire capacitance
# than the flow's own, and at FF its hold came out up to 1.4 ps lower than the flow's.
set hold_margin 7
# The router's own options for hold repair, if any, come from the tool hooks.
set hold_repair_options {}
# Repair works on every path under 40 ps at the slow corner, the setup margin that the
# release holds, and not only on failing ones.
set setup_margin 40

# Routing and final
set antenna_iterations 3

# A speed grade's own settings, which make names in FLOW_GRADE_TCL, override the above
if {[info exists ::env(FLOW_GRADE_TCL)] && $::env(FLOW_GRADE_TCL) ne ""} {
    source $::env(FLOW_GRADE_TCL)
}
