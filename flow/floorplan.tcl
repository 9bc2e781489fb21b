# Floorplan: outline from the netlist's area, banks along the north edge, pins, rows and taps

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Area to place, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq $bank_master} {
            lappend banks $inst
        }
        continue
    }
    if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour] && [dict exists $scan_flop_twins $base]} {
        set master [$db findMaster [dict get $scan_flop_twins $base]_$flavour]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2, %d banks" $cell_area $macro_area [llength $banks]]

# Outline
# The core top must sit on a multiple of 2.16 um (8 rows), where M4 tracks and rows meet,
# so that banks flush with it have their pins on track. The gap between the two rows of
# banks is a whole number of M4 tracks for the same reason.
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} break
}
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]
if {abs($core_margin / ($bank_grid_y * 45) - round($core_margin / ($bank_grid_y * 45))) > 1e-6} {
    error "Floorplan: the core margin $core_margin um is no multiple of 2.16 um"
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $die_aspect
set m $core_margin
if {$outline_rows > 0} {
    # A fixed outline of outline_rows rows. Its core top need not meet the M4 track grid,
    # so the north banks stand on the grid just below it.
    set rows $outline_rows
} else {
    set die_height [expr {(2*$m*(1+$a) + sqrt(4*$m*$m*(1+$a)*(1+$a) - 4*$a*(4*$m*$m - $core_target))) / (2*$a)}]
    set rows [expr {int(round(($die_height - 2*$m) / $row_height / 8.0)) * 8}]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2*$m}]
set core_width [snap_down [expr {$a * $die_height - 2*$m}] $site_width]
set die_width [expr {$core_width + 2*$m}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_lx [um [$core_box xMin]]
set core_ux [um [$core_box xMax]]
set core_uy [um [$core_box yMax]]
set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% utilization" \
    $die_width $die_height $core_width $core_height [expr {100.0 * $starting}]]
if {abs($starting - $utilization) > 0.01} {
    error [format "Floorplan: starting utilization %.1f%% is more than a point from the %.0f%% aimed at" \
        [expr {100.0 * $starting}] [expr {100.0 * $utilization}]]
}

# Banks
# Level order follows the numbers in the instance path (group, then bank). Levels snake
# through the columns so that neighbouring levels always sit in neighbouring banks.
proc level_key {inst} { regexp -all -inline {\d+} [$inst getName] }
proc compare_levels {first second} {
    foreach x [level_key $first] y [level_key $second] {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
}
set banks [lsort -command compare_levels $banks]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set north_y [snap_down [expr {$core_uy - $bank_height}] $bank_grid_y]
set south_y [expr {$north_y - $bank_height - $bank_gap_y}]
set columns [expr {([llength $banks] + 1) / 2}]
set column_x {}
set x [snap_up $core_lx $bank_grid_x]
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x $x
    if {$column % 2 == 0} {
        set x [snap_up [expr {$x + $bank_width + $bank_channel}] $bank_grid_x]
    } else {
        set x [snap_up [expr {$x + $bank_width}] $bank_grid_x]
    }
}
set bank_block_east [expr {[lindex $column_x end] + $bank_width}]
if {$bank_block_east > $core_ux} {
    error "Floorplan: the bank block ends at $bank_block_east um, past the core at $core_ux um"
}
set level 0
foreach bank $banks {
    set column [expr {$level / 2}]
    set upper [expr {($level % 2) != ($column % 2)}]
    set y [expr {$upper ? $north_y : $south_y}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$bank getName] -location [list [lindex $column_x $column] $y] -orientation $orientation -exact
    $bank setPlacementStatus FIRM
    puts [format "Floorplan: level %2d %-40s column %d %s %s" $level [$bank getName] $column [expr {$upper ? "north" : "south"}] $orientation]
    incr level
}

# Rows and taps
# Rows are cut a halo away from the banks. The tap command leaves short rows beside the
# banks bare, so every row segment that has no tap gets one at its west end.
lassign $bank_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y
set tap_master [$db findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] tap_x tap_y
        dict lappend tapped $tap_y $tap_x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps_in_row 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach tap_x [dict get $tapped [$box yMin]] {
            if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} { incr taps_in_row }
        }
    }
    if {$taps_in_row == 0} {
        set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "Floorplan: [llength [$block getRows]] rows, $added short rows given a tap"

# Pins
# South: the fabric's order from the west, spread evenly along the edge on M5 tracks.
proc track_x {x} { expr {0.012 + round(($x - 0.012) / $::pin_grid) * $::pin_grid} }
proc place_pin_row {names x_start pitch y} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer -location [list [track_x $x] $y] \
            -pin_size $::pin_size -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
set south $south_order_head
for {set byte 0} {$byte < $south_bytes_dl} {incr byte} {
    foreach bus {ev_data dl_data} count [list $south_bytes_ev $south_bytes_dl] {
        if {$byte >= $count} continue
        for {set bit [expr {8*$byte}]} {$bit < 8*$byte + 8} {incr bit} {
            lappend south "$bus\[$bit\]"
        }
    }
}
foreach port [get_ports {ev_* dl_*}] {
    if {[get_name $port] ni $south} { error "Floorplan: port [get_name $port] is missing from the south order" }
}
foreach name $south {
    if {[get_ports -quiet $name] eq ""} { error "Floorplan: port $name of the south order does not exist" }
}
set span [expr {$die_width - 2*$pin_edge_margin}]
set south_pitch [snap_down [expr {$span / ([llength $south] - 1)}] $pin_grid]
set south_start [expr {($die_width - $south_pitch * ([llength $south] - 1)) / 2}]
set pin_inset [expr {[lindex $pin_size 1] / 2.0}]
place_pin_row $south $south_start $south_pitch $pin_inset
puts [format "Floorplan: %d south pins at %.3f um pitch" [llength $south] $south_pitch]

# North: clk and rst_n at the centre, APB and scan over the corner east of the banks
place_pin_row {clk rst_n} [expr {$die_width / 2}] $north_pin_pitch [expr {$die_height - $pin_inset}]
set north {}
foreach pattern {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr scan_en scan_in[*] scan_out[*]} {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_name $port] }
    lappend north {*}[lsort -dictionary $group]
}
set corner_west [expr {max($bank_block_east + 2.0, $die_width / 2 + 2.0)}]
set corner_span [expr {$die_width - $pin_edge_margin - $corner_west}]
set north_pitch [snap_down [expr {min($north_pin_pitch, $corner_span / ([llength $north] - 1))}] $pin_grid]
if {$north_pitch < 4 * $pin_grid} {
    error "Floorplan: [llength $north] north pins do not fit east of the banks"
}
place_pin_row $north [expr {$die_width - $pin_edge_margin - $north_pitch * ([llength $north] - 1)}] $north_pitch [expr {$die_height - $pin_inset}]
puts [format "Floorplan: %d north pins at %.3f um pitch" [expr {[llength $north] + 2}] $north_pitch]
