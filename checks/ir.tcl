# Static IR drop of VDD and VSS, fed at the bump points
source [file join [file dirname [info script]] .. flow bumps.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "IR FAIL: $message"
  exit 1
}

set out [setting IR_OUT ir]
set bump_map [setting IR_BUMPS ""]
file mkdir $out

# Peak power of the logic and of each bank, at the typical corner's supply
set supply_volts [setting IR_SUPPLY_V 0.70]
set logic_mw [setting IR_LOGIC_MW 34.0]
set bank_mw [setting IR_BANK_MW 3.0]

# The limit holds at the workload's power. Static drop follows the load, so
# at 1.25 times that power the drop may be 1.25 times as large.
set scales [setting IR_SCALES {1.0 1.25}]
set limit_pct [setting IR_LIMIT_PCT 2.4]

# Design
if {[setting IR_DEF ""] eq "" || ![file readable $::env(IR_DEF)]} {
  fail "the placed DEF '[setting IR_DEF ""]' cannot be read"
}
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
  fail "no design was read"
}
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances of the platform's extraction settings, in ohms.
# The kit gives M8 and M9 none, so they take M7's sheet resistance as sign-off
# does, which is above the flow's own set_layer_rc values for them.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Sources at the feed points under each bump
if {$bump_map eq "" || ![file readable $bump_map]} {
  fail "bump map '$bump_map' cannot be read"
}
if {[catch {read_bump_map $bump_map} bumps]} {
  fail $bumps
}
set feeds [bump_feeds $block $bumps]
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    fail "no net $net"
  }
  set boxes {}
  set count 0
  foreach bump $bumps {
    lassign $bump name bump_net x y
    if {$bump_net ne $net} continue
    if {[llength [dict get $feeds $name]] == 0} {
      fail "$net bump $name at ($x, $y) has no M8 to M9 via under its pad"
    }
    lappend boxes {*}[dict get $feeds $name]
    incr count
  }
  if {$count == 0} {
    fail "the bump map has no $net bump"
  }

  # The solver feeds a net at its pins, so the pins on the straps give way to the feed points
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net_object getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net_object $net]
  }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "$net fed at [llength $boxes] via arrays under $count bumps"
}

# Loads: each bank at its estimate, and the logic either on the placed cells
# by area or, before placement, on load cells spread evenly along the rows
set banks {}
set cells {}
set tap_master ""
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend banks $inst
  } elseif {$type eq "CORE" && [$inst isPlaced]} {
    lappend cells $inst
  } elseif {$type eq "CORE_WELLTAP" && $tap_master eq ""} {
    set tap_master [$inst getMaster]
  }
}
if {[llength $banks] == 0} {
  fail "no bank macro in the design"
}

set loads {}
if {[llength $cells] > 0} {
  set stage placement
  foreach inst $cells {
    set master [$inst getMaster]
    lappend loads $inst [expr {[$master getWidth] * [$master getHeight]}]
  }
} else {
  set stage floorplan
  if {$tap_master eq ""} {
    fail "no placed cells and no tap cell to model the logic load with"
  }
  set load_pitch 2.16
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set index 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set step [expr {max(1, round($load_pitch * $dbu / [$site getWidth]))}]
    lassign [$row getOrigin] row_x row_y
    for {set k 0} {$k < [$row getSiteCount]} {incr k $step} {
      set inst [odb::dbInst_create $block $tap_master "ir_load_[incr index]"]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$row_x + $k * [$site getWidth]}] $row_y
      $inst setPlacementStatus PLACED
      [$inst findITerm VDD] connect $vdd
      [$inst findITerm VSS] connect $vss
      lappend loads $inst [expr {min($step, [$row getSiteCount] - $k) * [$site getWidth] * [$site getHeight]}]
    }
  }
}
set total_area 0.0
foreach {inst area} $loads {
  set total_area [expr {$total_area + $area}]
}
puts [format "%s stage: %d banks at %.2f mW, logic of %.2f mW over %d cells" \
  $stage [llength $banks] $bank_mw $logic_mw [expr {[llength $loads] / 2}]]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Analysis at each scale of the peak power
set summary [open [file join $out ir_summary.csv] w]
puts $summary "net,scale,power_mw,drop_mv,drop_pct,limit_pct,x_um,y_um,verdict"
set failed 0
foreach scale $scales {
  foreach {inst area} $loads {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $logic_mw * 1e-3 * $area / $total_area}]
  }
  foreach inst $banks {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $bank_mw * 1e-3}]
  }
  set power_mw [expr {$scale * ($logic_mw + [llength $banks] * $bank_mw)}]
  foreach net {VDD VSS} {
    set stem [file join $out "${net}_[format %.2f $scale]"]
    file delete $stem.voltage.csv $stem.png
    analyze_power_grid -net $net -voltage_file $stem.voltage.csv -error_file $stem.errors.txt
    if {![file exists $stem.voltage.csv]} {
      fail "the solver wrote no voltages for $net"
    }
    set nominal [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set worst -1.0
    set stream [open $stem.voltage.csv]
    gets $stream header
    set columns [split [string map {" " ""} $header] ,]
    set x_column [lsearch $columns Xlocation]
    set y_column [lsearch $columns Ylocation]
    set v_column [lsearch $columns Voltage]
    if {$x_column < 0 || $y_column < 0 || $v_column < 0} {
      fail "unexpected header in $stem.voltage.csv: $header"
    }
    set rows 0
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields $v_column]
      if {![string is double -strict $volts]} {
        fail "unreadable line in $stem.voltage.csv: $line"
      }
      incr rows
      set drop [expr {abs($volts - $nominal)}]
      if {$drop > $worst} {
        set worst $drop
        set where [list [lindex $fields $x_column] [lindex $fields $y_column]]
      }
    }
    close $stream
    if {$rows == 0} {
      fail "no instance voltages for $net"
    }
    set drop_pct [expr {100.0 * $worst / $supply_volts}]
    set allowed [expr {$limit_pct * $scale}]
    set verdict [expr {$drop_pct <= $allowed ? "pass" : "fail"}]
    if {$verdict eq "fail"} {
      set failed 1
    }
    puts [format "IR %s at %.2f x peak (%.1f mW): %.2f mV, %.2f%% of %.2f V (limit %.2f%%) at (%s, %s): %s" \
      $net $scale $power_mw [expr {1e3 * $worst}] $drop_pct $supply_volts $allowed {*}$where $verdict]
    puts $summary [format "%s,%.2f,%.1f,%.2f,%.3f,%.2f,%s,%s,%s" \
      $net $scale $power_mw [expr {1e3 * $worst}] $drop_pct $allowed {*}$where $verdict]

    # IR map on the cell rails, with only the instance outlines drawn over it
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    save_image -width 1400 -display_option {{Heat Maps/IR Drop} true} -display_option {{Layers/*} false} \
      -display_option {{Nets/*} false} -display_option {{Shape Types/Pins} false} \
      -display_option {{Misc/Instances/Names} false} -display_option {{Misc/Scale bar} true} $stem.png
    if {![file exists $stem.png]} {
      fail "no IR map was drawn for $net"
    }
  }
}
close $summary

if {$failed} {
  fail "drop over the limit; see [file join $out ir_summary.csv]"
}
puts "IR PASS"
