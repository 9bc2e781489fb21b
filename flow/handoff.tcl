# Hand-off views of the final layout, one kind a session (HANDOFF_VIEW): the timing model
# of one corner (model), the constraints of one mode as the timer reads them (sdc), or the
# LEF abstract and the pin order (abstract)

source [file join [file dirname [info script]] settings.tcl]
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# One corner a session, since with several loaded every model gets the slow corner's
# clock to output. The constraints have no driving cell, which the model would otherwise
# count into every arc from an input.
set corner [expr {$view eq "model" ? $::env(HANDOFF_CORNER) : [lindex $corners 0]}]
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $results/9_final.odb
if {$view in {model sdc}} {
    read_spef $results/final.spef
    set clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
}
if {$view eq "model"} {
    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
    exit 0
}
if {$view eq "sdc"} {
    write_sdc $out/${top}_$::env(HANDOFF_MODE).sdc
    exit 0
}
write_abstract_lef $out/$top.lef

# Pin order: each edge from its west or south end, with layer and centre in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } else {
                set edge east
            }
            set along [expr {$edge in {south north} ? $x : $y}]
            lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
        }
    }
}
set file [open $out/${top}_pins.csv w]
puts $file "# Pin order of $top, written by flow/handoff.tcl from the final layout"
puts $file "edge,index,port,direction,layer,x_um,y_um"
foreach edge {south north west east} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer $x $y]
        incr index
    }
}
close $file
puts "Handoff: [llength $pins] pins in $out/${top}_pins.csv"
