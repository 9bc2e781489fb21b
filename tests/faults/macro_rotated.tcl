# Bank 0 turned by 90 degrees, which would put its M4 pins across the M4 tracks
set bank [[ord::get_db_block] findInst {gen_group[0].u_bank_group.gen_bank[0].u_bank.u_ram}]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
