# Three buffers put between the register that drives dl_valid and its leaf net of the
# register tree, so that its clock arrives well after the mean register arrival
set block [ord::get_db_block]
set register [$block findInst {u_egress.dl_valid$_DFF_P_}]
if {$register eq "NULL"} { error "no dl_valid register" }
set pin [$register findITerm CLK]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
foreach index {1 2 3} {
    set buffer [odb::dbInst_create $block $master dl_valid_clock_delay_$index]
    set net [odb::dbNet_create $block dl_valid_clock_delay_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
