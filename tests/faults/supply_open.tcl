# The VDD pin of one placed cell taken off its net
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        [$inst findITerm VDD] disconnect
        puts "supply_open: VDD of [$inst getName] disconnected"
        break
    }
}
