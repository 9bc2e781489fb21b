# Scan chains traced in the database, from each scan_in port through scan inputs to its
# scan_out port. The link from one flip-flop to the next may run through the buffer and
# inverter tree of a functional net, so the whole tree is searched, and it must reach
# exactly one scan input or scan_out port.

proc chain_next {net} {
    set found {}
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_frontier [$out getNet] }
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return $found
}

proc write_scan_chains {path {comment ""}} {
    set block [ord::get_db_block]
    set file [open $path w]
    if {$comment ne ""} { puts $file "# $comment" }
    puts $file "chain,position,instance"
    set chain 0
    while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set net [$port getNet]
        set flops {}
        while 1 {
            set found [chain_next $net]
            if {[llength $found] != 1} {
                error "Scan: chain $chain: [llength $found] ways on from [$net getName]"
            }
            lassign [lindex $found 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} { error "Scan: chain $chain ends at $item" }
                break
            }
            lappend flops $item
            if {[llength $flops] > 100000} { error "Scan: chain $chain does not end" }
            puts $file "$chain,[llength $flops],[$item getName]"
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} { error "Scan: chain $chain: [$item getName] drives nothing" }
        }
        puts [format "Scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
    close $file
    if {!$chain} { error "Scan: no scan_in port" }
}
