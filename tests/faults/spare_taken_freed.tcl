# A spare that the change's map takes, with its output cut off its net
set victim [$block findInst spare_41_flop_9]
$victim setDoNotTouch 0
puts "Fault: [$victim getName]/QN cut off [[[$victim findITerm QN] getNet] getName]"
[$victim findITerm QN] disconnect
