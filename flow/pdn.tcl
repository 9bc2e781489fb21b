# Power grid of mbp_slice, fed from the package bumps
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 to M7 mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 1.0

# M8 and M9 are drawn here and joined to the mesh by pdngen as an existing
# grid, because pdngen runs straps over the whole core and drops every other
# strap of a bundle at the minimum spacing.
proc draw_strap {net layer x0 y0 x1 y1} {
  global block tech dbu
  set wires [[$block findNet $net] getSWires]
  set wire [expr {[llength $wires] ? [lindex $wires 0] : [odb::dbSWire_create [$block findNet $net] ROUTED]}]
  odb::dbSBox_create $wire [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

# M9 bundles under the bump columns. A bundle under a pad that overhangs the
# die keeps only the straps inside the core.
set strap_width 2.0
set strap_pitch 3.0
set bundle_straps 7
set half_bundle [expr {(($bundle_straps - 1) * $strap_pitch + $strap_width) / 2.0}]
set supply_columns [bump_columns $die_width]
set bundle_edges [dict create]
foreach column $supply_columns {
  lassign $column x net
  set edges {}
  for {set k 0} {$k < $bundle_straps} {incr k} {
    set left [expr {$x - $half_bundle + $k * $strap_pitch}]
    if {$left < $core_left || $left + $strap_width > $core_right} continue
    draw_strap $net M9 $left $core_bottom [expr {$left + $strap_width}] $core_top
    lappend edges $left [expr {$left + $strap_width}]
  }
  if {[llength $edges] == 0} {
    error "pdn: no M9 strap fits under the bump column at x = $x um"
  }
  dict set bundle_edges $x [list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}

# M8 tracks in three stretches: west of the first VSS column, up to the last
# VDD column, and east of it. In an outer stretch one rail has no column of
# its own. Its share of the tracks evens the drop of a uniform load fed from
# one end, which goes with the square of the distance to the nearest column.
set vdd_columns [lmap column [lsearch -index 1 -inline -all $supply_columns VDD] {lindex $column 0}]
set vss_columns [lmap column [lsearch -index 1 -inline -all $supply_columns VSS] {lindex $column 0}]
if {[llength $vdd_columns] < 1 || [llength $vss_columns] < 1} {
  error "pdn: a die $die_width um wide leaves one rail without a bump column"
}
set first_vss [lindex $vss_columns 0]
set last_vdd [lindex $vdd_columns end]

proc feed_distance {from to columns} {
  set worst 0.0
  for {set x $from} {$x <= $to} {set x [expr {$x + 0.5}]} {
    set nearest [tcl::mathfunc::min {*}[lmap column $columns {expr {abs($x - $column)}}]]
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

set west_vss [feed_distance $core_left $first_vss $vss_columns]
set west_vdd [feed_distance $core_left $first_vss $vdd_columns]
set east_vdd [feed_distance $last_vdd $core_right $vdd_columns]
set east_vss [feed_distance $last_vdd $core_right $vss_columns]
set west_share [expr {$west_vss ** 2 / ($west_vss ** 2 + $west_vdd ** 2)}]
if {$m8_west_vss_share ne ""} {
  set west_share $m8_west_vss_share
}
set east_share [expr {$east_vdd ** 2 / ($east_vdd ** 2 + $east_vss ** 2)}]
puts [format "pdn: M8 %.0f%% VSS west of x = %.1f um, %.0f%% VDD east of x = %.1f um" \
  [expr {100 * $west_share}] $first_vss [expr {100 * $east_share}] $last_vdd]

# The minority rail of an outer stretch keeps part of its middle-stretch
# tracks, spread evenly, and these run on under the other rail's column.
# Tracks that changed rail there would cut its M8 for the 22 um of the bundle.
proc outer_net {track middle majority minority share} {
  if {$middle eq $majority} {
    return $majority
  }
  set fraction [expr {min(1.0, 2.0 * $share)}]
  set pair [expr {$track / 2}]
  expr {floor(($pair + 1) * $fraction) > floor($pair * $fraction) ? $minority : $majority}
}

set strap_gap [expr {$strap_pitch - $strap_width}]
set track 0
for {set y [expr {$core_bottom + $strap_gap / 2.0}]} {$y + $strap_width <= $core_top} {set y [expr {$y + $strap_pitch}]} {
  set middle [expr {$track % 2 ? "VSS" : "VDD"}]
  set west [outer_net $track $middle VSS VDD [expr {1.0 - $west_share}]]
  set east [outer_net $track $middle VDD VSS [expr {1.0 - $east_share}]]

  # Where a track changes rail at a column, the column's rail runs across its bundle
  set start $core_left
  set net $west
  foreach {boundary column_net next} [list $first_vss VSS $middle $last_vdd VDD $east] {
    if {$next eq $net} continue
    lassign [dict get $bundle_edges $boundary] bundle_left bundle_right
    if {$net eq $column_net} {
      set end $bundle_right
      set next_start [expr {$end + $strap_gap}]
    } else {
      set next_start $bundle_left
      set end [expr {$next_start - $strap_gap}]
    }
    if {$end > $start} {
      draw_strap $net M8 $start $y [expr {min($end, $core_right)}] [expr {$y + $strap_width}]
    }
    set start $next_start
    set net $next
  }
  if {$start < $core_right} {
    draw_strap $net M8 $start $y $core_right [expr {$y + $strap_width}]
  }
  incr track
}
define_pdn_grid -existing -name upper

# Vias. Cut pitches above M6 are those the DRC deck accepts: V6 and V7 need
# 45 nm of space where pdngen would leave 34 and 46 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks join from M5 straps over their M4 supply pins
define_pdn_grid -macro -default -name banks -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# North pins clear of the M5 straps
# With north_pins_clear_of_straps set, each signal pin on the north edge leaves any M5
# track whose wire would come closer to a supply strap reaching the core's north edge than
# the spacing that the layer's table asks beside that strap's width (72 nm beside the
# 120 nm straps), so that its wire can leave the pin on M5. The top routes to these pins;
# the south row, which the fabric abuts at one pitch, stays as placed. Each north row (clk
# and rst_n, the APB and scan row) keeps its order and its span: pins go in the row's order
# to the first free track at or past their even share of the span and at least five tracks
# past the last pin, from the row's end nearest the die's corner.
proc strap_boxes {layer} {
  global block dbu core_top
  set straps {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box getDX] >= [$box getDY]} continue
        if {[$box yMax] / double($dbu) < $core_top - 1.0} continue
        set spacing [[$box getTechLayer] getSpacing [$box getDX] [$box getDY]]
        lappend straps [list [expr {([$box xMin] - $spacing) / double($dbu)}] [expr {([$box xMax] + $spacing) / double($dbu)}]]
      }
    }
  }
  return $straps
}
proc track_blocked {x straps half_width} {
  foreach strap $straps {
    lassign $strap x0 x1
    if {$x + $half_width > $x0 + 1e-6 && $x - $half_width < $x1 - 1e-6} { return 1 }
  }
  return 0
}
proc place_row_clear {pins straps from_east} {
  global pin_grid pin_layer pin_size dbu
  set half_width [expr {[lindex $pin_size 0] / 2.0}]
  set floor [expr {5 * $pin_grid}]
  set rows {}
  foreach pin $pins {
    set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
    lappend rows [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$pin getName]]
  }
  set rows [lsort -real -index 0 $rows]
  if {$from_east} { set rows [lreverse $rows] }
  set first [lindex $rows 0 0]
  set last [lindex $rows end 0]
  set count [llength $rows]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set direction [expr {$from_east ? -1 : 1}]
  set moved 0
  set previous ""
  set index 0
  foreach row $rows {
    lassign $row x y name
    set target [expr {$first + $index * $step}]
    set track [expr {0.012 + round(($target - 0.012) / $pin_grid) * $pin_grid}]
    if {$previous ne "" && $direction * ($track - $previous) < $floor - 1e-6} {
      set track [expr {$previous + $direction * $floor}]
    }
    while {[track_blocked $track $straps $half_width]} {
      set track [expr {$track + $direction * $pin_grid}]
    }
    if {abs($track - $x) > 1e-6} {
      incr moved
      move_pin $name $track
    }
    set previous $track
    incr index
  }
  return [list $count $moved [expr {$direction * ($previous - $last)}]]
}

# The pin's shape is moved in the database, since the pin placer would shift a pin off a
# track that another pin of the row still holds
proc move_pin {name x} {
  global block dbu
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set centre [expr {round($x * $dbu)}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
}
if {$north_pins_clear_of_straps} {
  set rows {centre {} north {}}
  foreach pin [$block getBTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
    if {[$box yMax] != [$die yMax]} continue
    dict lappend rows [expr {[$pin getName] in {clk rst_n} ? "centre" : "north"}] $pin
  }
  set straps [strap_boxes $pin_layer]
  foreach {row from_east} {centre 0 north 1} {
    lassign [place_row_clear [dict get $rows $row] $straps $from_east] count moved overrun
    puts [format "pdn: %s pins, %d of %d moved off strap tracks, the row %.3f um longer" $row $moved $count $overrun]
    if {$overrun > $pin_edge_margin - 1.0} {
      error "pdn: the $row row of pins runs to within a micron of the die's corner"
    }
  }
}

# Block pins on the M9 straps
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net_object $net]
  }
  $port setSigType [$net_object getSigType]
  $port setSpecial
  set pin [odb::dbBPin_create $port]
  foreach wire [$net_object getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# The kit gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bump map and feed points beside the database
set results [file dirname $::env(FLOW_OUT)]
set sites [bump_sites $die_width $die_height]
dict for {name boxes} [bump_feeds $block $sites] {
  if {[llength $boxes] == 0} {
    error "pdn: bump $name has no M8 to M9 via of its net under its pad"
  }
}
write_bump_map [file join $results bumps.csv] $die_width $die_height
write_power_sources [file join $results power_sources.toml] $block $sites
