# The bank group buffers taken off the trunk and hung on a leaf net of the register tree
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} break
}
foreach inst [$block getInsts] {
    if {[string match bank_clock_group_* [$inst getName]]} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
    }
}
