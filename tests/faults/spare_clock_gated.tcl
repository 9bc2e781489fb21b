# A spare flip-flop's clock moved behind a clock gate
set spare [$block findInst spare_05_flop_10]
set gated [[[$block findInst u_rank.u_row_gate.u_cell] findITerm GCLK] getNet]
$spare setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $gated
puts "Fault: [$spare getName]/CLK onto [$gated getName]"
