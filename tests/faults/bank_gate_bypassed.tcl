# The first bank taken off its clock gate and hung on the gate's own clock net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
set pin [$inst findITerm clk]
set gate ""
foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
}
set feed [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $feed
