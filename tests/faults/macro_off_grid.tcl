# Bank 0 moved 5 nm east, off the macro grid on which its M4 pins meet the tracks
set bank [[ord::get_db_block] findInst {gen_group[0].u_bank_group.gen_bank[0].u_bank.u_ram}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 5}] $y
$bank setPlacementStatus FIRM
