# Bank 1 moved 10 um onto bank 0
set block [ord::get_db_block]
set bank [$block findInst {gen_group[0].u_bank_group.gen_bank[1].u_bank.u_ram}]
lassign [[$block findInst {gen_group[0].u_bank_group.gen_bank[0].u_bank.u_ram}] getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 10368}]
$bank setPlacementStatus FIRM
