# A core register cut off its clock, which the constraint check must still report beside
# the spare flip-flops that it passes over
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} break
}
set pin [$inst findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block unclocked_register_clk]
puts "Fault: [$inst getName] has no clock"
