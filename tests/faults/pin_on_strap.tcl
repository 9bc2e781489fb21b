# Deliberate bad input: the first north APB pin (pclk) moved onto the centre of the M5
# supply strap nearest it that reaches the core's north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin [$block findBTerm pclk]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set best ""
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach strap [$wire getWires] {
            if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5" || [$strap getDX] >= [$strap getDY]} continue
            if {[$strap yMax] < [$core yMax] - 1000} continue
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {$best eq "" || abs($x - $centre) < abs($best - $centre)} { set best $x }
        }
    }
}
set bpin [lindex [$pin getBPins] 0]
set layer [$box getTechLayer]
set half [expr {([$box xMax] - [$box xMin]) / 2}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$best - $half}] $y0 [expr {$best + $half}] $y1
puts "Fault: pclk moved to x = [expr {$best / 1000.0}] um, onto an M5 strap"
