# Static IR drop of VDD and VSS on the routed design, fed at the bump points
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
set power_file [setting IR_POWER ""]
file mkdir $out

# The TT power corner's supply. Sign-off's drop check solves at 0.70 V and gives
# the drop as a share of it, so the same figure is used here.
set supply_volts 0.70

# The limit holds at the workload's power. Static drop follows the load, so
# at 1.25 times that power the drop may be 1.25 times as large. IR_POWER_FACTOR
# multiplies the power read without moving the limit.
set scales [setting IR_SCALES {1.0 1.25}]
set power_factor [setting IR_POWER_FACTOR 1.0]
set limit_pct [setting IR_LIMIT_PCT 2.4]
foreach value [list {*}$scales $power_factor $limit_pct] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "scale, power factor and limit must be positive numbers, not '$value'"
  }
}

# Design
if {[setting IR_DEF ""] eq "" || ![file readable $::env(IR_DEF)]} {
  fail "the routed DEF '[setting IR_DEF ""]' cannot be read"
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

# Instances of the layout by the names of the power report, which drops the DEF's escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Per-instance power of the workload from sign-off's power check
if {$power_file eq "" || ![file readable $power_file]} {
  fail "instance power '$power_file' cannot be read"
}
set stream [open $power_file]
gets $stream header
set columns [split $header \t]
foreach column {instance cell total_w} {
  set index($column) [lsearch -exact $columns $column]
  if {$index($column) < 0} {
    close $stream
    fail "$power_file has no column $column: $header"
  }
}
set watts [dict create]
set missing {}
set wrong_cell {}
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set name [lindex $fields $index(instance)]
  set cell [lindex $fields $index(cell)]
  set total [lindex $fields $index(total_w)]
  if {[llength $fields] != [llength $columns] || $name eq "" || ![string is double -strict $total] || $total < 0} {
    close $stream
    fail "unparsed line $line_number of $power_file: $line"
  }
  if {[dict exists $watts $name]} {
    close $stream
    fail "instance $name is listed twice in $power_file"
  }
  dict set watts $name $total
  if {![dict exists $instances $name]} {
    lappend missing $name
  } elseif {[[[dict get $instances $name] getMaster] getName] ne $cell} {
    lappend wrong_cell "$name ($cell in the power report, [[[dict get $instances $name] getMaster] getName] in the DEF)"
  }
}
close $stream
if {[dict size $watts] == 0} {
  fail "$power_file lists no instance"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] instances of $power_file are not in the DEF, such as [lrange $missing 0 4]"
}
if {[llength $wrong_cell] > 0} {
  fail "[llength $wrong_cell] instances have another cell in the DEF, such as [lindex $wrong_cell 0]"
}

# Fill, decap and tap cells draw nothing, so only they may lack a figure
set unpowered {}
dict for {name inst} $instances {
  if {![dict exists $watts $name] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend unpowered $name
  }
}
if {[llength $unpowered] > 0} {
  fail "[llength $unpowered] instances of the DEF have no power in $power_file, such as [lrange $unpowered 0 4]"
}

set total_w 0.0
set bank_w 0.0
set bank_count 0
dict for {name value} $watts {
  set total_w [expr {$total_w + $value}]
  if {[[[dict get $instances $name] getMaster] getType] eq "BLOCK"} {
    set bank_w [expr {$bank_w + $value}]
    incr bank_count
  }
}
puts [format "IR power read: %.2f mW over %d instances, %.2f mW of it in %d banks" \
  [expr {1e3 * $total_w}] [dict size $watts] [expr {1e3 * $bank_w}] $bank_count]

# The viewer draws no scale bar without its window, so a labelled 50 um box below
# the die stands in for one. It lives in this session only, and only while a map is
# drawn, because the solver fails on an instance with no timing view.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale_master [odb::dbMaster_create [odb::dbLib_create [ord::get_db] ir_scale $tech] ir_scale]
$scale_master setWidth [expr {50 * $dbu}]
$scale_master setHeight [expr {8 * $dbu}]
$scale_master setType BLOCK
$scale_master setFrozen
set image_area [list [expr {[$die xMin] / double($dbu) - 2}] [expr {[$die yMin] / double($dbu) - 14}] \
  [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Analysis at each scale of the workload's power
set summary [open [file join $out ir_summary.csv] w]
puts $summary "net,scale,power_mw,drop_mv,drop_pct,limit_pct,instance,x_um,y_um,verdict"
set failed 0
foreach scale $scales {
  set factor [expr {$scale * $power_factor}]
  dict for {name value} $watts {
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] [expr {$factor * $value}]
  }
  set power_mw [expr {1e3 * $factor * $total_w}]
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
    set name_column [lsearch $columns Instance]
    set x_column [lsearch $columns Xlocation]
    set y_column [lsearch $columns Ylocation]
    set v_column [lsearch $columns Voltage]
    if {$name_column < 0 || $x_column < 0 || $y_column < 0 || $v_column < 0} {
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
        set where [list [lindex $fields $name_column] [lindex $fields $x_column] [lindex $fields $y_column]]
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
    puts [format "IR %s at %.2f x power (%.1f mW): %.2f mV, %.3f%% of %.2f V (limit %.2f%%) at %s (%s, %s): %s" \
      $net $scale $power_mw [expr {1e3 * $worst}] $drop_pct $supply_volts $allowed {*}$where $verdict]
    puts $summary [format "%s,%.2f,%.2f,%.2f,%.3f,%.2f,%s,%s,%s,%s" \
      $net $scale $power_mw [expr {1e3 * $worst}] $drop_pct $allowed {*}$where $verdict]

    # IR map on the cell rails, with only the instance outlines and the macros' names drawn over it
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    set scale_bar [odb::dbInst_create $block $scale_master "50 um"]
    $scale_bar setLocation [$die xMin] [expr {[$die yMin] - 12 * $dbu}]
    $scale_bar setPlacementStatus FIRM
    save_image -width 1400 -area $image_area -display_option {{Heat Maps/IR Drop} true} \
      -display_option {{Layers/*} false} -display_option {{Nets/*} false} -display_option {{Shape Types/Pins} false} \
      -display_option {{Misc/Instances/Names} true} $stem.png
    odb::dbInst_destroy $scale_bar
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
