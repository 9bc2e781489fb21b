# A spare flip-flop taken into the logic with its clock left off, which the constraint check
# must report although the flip-flop is a spare
set block [ord::get_db_block]
set spare [$block findInst spare_05_flop_9]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} break
}
$spare setDoNotTouch 0
[[$spare findITerm D] getNet] setDoNotTouch 0
[$spare findITerm D] disconnect
[$spare findITerm D] connect [[$inst findITerm D] getNet]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [odb::dbNet_create $block spare_taken_clk]
puts "Fault: [$spare getName] takes [$inst getName]'s data without a clock"
