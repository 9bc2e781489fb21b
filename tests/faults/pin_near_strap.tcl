# Deliberate bad input: the first north APB pin (pclk) moved to the first M5 track east of
# the nearest supply strap that reaches the core's north edge at which its wire keeps the
# layer's minimum spacing to the strap, but not the wider spacing that the layer's table
# asks beside the strap
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin [$block findBTerm pclk]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set half [expr {([$box xMax] - [$box xMin]) / 2}]
set best ""
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach strap [$wire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $layer || [$strap getDX] >= [$strap getDY]} continue
            if {[$strap yMax] < [$core yMax] - 1000} continue
            if {$best eq "" || abs([$strap xMax] - $centre) < abs([$best xMax] - $centre)} { set best $strap }
        }
    }
}
set track [expr {12 + int(ceil(([$best xMax] + [$layer getSpacing] + $half - 12) / 48.0)) * 48}]
set gap [expr {$track - $half - [$best xMax]}]
set table [$layer getSpacing [$best getDX] [$best getDY]]
if {$gap >= $table} { error "pin_near_strap: the first legal track is already $gap nm clear" }
set bpin [lindex [$pin getBPins] 0]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$track - $half}] $y0 [expr {$track + $half}] $y1
puts "Fault: pclk moved to x = [expr {$track / 1000.0}] um, $gap nm from an M5 strap (the table asks $table nm)"
