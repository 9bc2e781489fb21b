# A spare's output joined to a net of the core logic
set victim [$block findInst spare_05_xor_6]
$victim setDoNotTouch 0
set target ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
    set target [[$inst findITerm D] getNet]
    break
}
puts "Fault: [$victim getName]/Y onto [$target getName]"
[$victim findITerm Y] connect $target
