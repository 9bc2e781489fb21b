# Bank 0 moved 20 um west, half out of the core
set bank [[ord::get_db_block] findInst {gen_group[0].u_bank_group.gen_bank[0].u_bank.u_ram}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - 20304}] $y
$bank setPlacementStatus FIRM
