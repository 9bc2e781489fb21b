# Picture of a layout from its DEF, with the cells coloured by unit

# Highlights work only in the GUI, so a batch session runs this script again in an
# offscreen one and stops there.
if {![gui::enabled]} {
    gui::show "source [file normalize [info script]]" false
    exit
}

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set start [clock milliseconds]

# Registers and macros by instance prefix
array set unit_of_prefix {
    u_ingress    ingress
    gen_group    {bank groups}
    u_rank       rank
    u_update     update
    u_window     window
    u_egress     egress
    u_regs       {APB, resets}
    u_reg_cdc    {APB, resets}
    u_apb_reset  {APB, resets}
    u_core_reset {APB, resets}
}
foreach inst [$block getInsts] {
    if {[regexp {^([a-z_]+)[\\\[\]0-9]*\.} [$inst getName] -> prefix]} {
        if {[info exists unit_of_prefix($prefix)]} {
            set unit($inst) $unit_of_prefix($prefix)
        } elseif {![info exists unknown($prefix)]} {
            set unknown($prefix) 1
            puts "Warning: no unit for the prefix $prefix, left grey"
        }
    }
}

# Signal graph
# A clock net adds no edges, and its drivers are drawn as clock cells.
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set clock [expr {$type eq "CLOCK"}]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[$iterm getSigType] eq "CLOCK"} {
            set clock 1
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {$clock} {
        foreach driver $drivers {
            set clock_cell($driver) 1
        }
        continue
    }
    foreach driver $drivers {
        lappend fanout($driver) {*}$loads
    }
    foreach load $loads {
        lappend fanin($load) {*}$drivers
    }
}

proc majority {names} {
    foreach name $names {
        incr count($name)
    }
    set best [lindex $names 0]
    foreach name $names {
        if {$count($name) > $count($best)} {
            set best $name
        }
    }
    return $best
}

# Unit of each logic cell
# A cell takes the unit that most of its nearest registers downstream have. Cells that
# reach no register, such as those before the output ports, then go by their nearest
# registers upstream.
foreach edges {fanin fanout} {
    set frontier [array names unit]
    while {[llength $frontier] > 0} {
        array unset votes
        foreach cell $frontier {
            if {[info exists ${edges}($cell)]} {
                foreach next [set ${edges}($cell)] {
                    if {![info exists unit($next)]} {
                        lappend votes($next) $unit($cell)
                    }
                }
            }
        }
        set frontier [array names votes]
        foreach cell $frontier {
            set unit($cell) [majority $votes($cell)]
        }
    }
}

# Clock, hold and port cells
# Repair names its buffers by purpose, and hold and port buffers stay grey.
foreach cell [array names clock_cell] {
    set unit($cell) clock
}
foreach inst [$block getInsts] {
    if {[regexp {^(hold|input|output)[0-9]+$} [$inst getName]] || [regexp {^spare_\d+_} [$inst getName]]} {
        unset -nocomplain unit($inst)
    }
}
puts "Cells coloured by unit: [array size unit] in [expr {[clock milliseconds] - $start}] ms"

# Highlight groups, in colours that the viewer fixes
set legend {
    ingress        6 dark_magenta
    {bank groups}  3 magenta
    rank           1 yellow
    update         2 cyan
    window         0 green
    egress         4 red
    {APB, resets}  5 dark_green
    clock          7 blue
}
foreach {name group colour} $legend {
    set group_of($name) $group
}
foreach cell [array names unit] {
    if {[[$cell getMaster] getType] ne "BLOCK"} {
        gui::highlight_inst [$cell getName] $group_of($unit($cell))
    }
}

# Bank numbers, four banks to a group
set micron [$block getDbUnitsPerMicron]
set text_size [expr {round($::env(PICTURE_WIDTH) / 50.0)}]
set bank_pattern {^gen_group\\?\[([0-9]+)\\?\]\.u_bank_group\.gen_bank\\?\[([0-9]+)\\?\]}
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $bank_pattern [$inst getName] -> group bank]} {
        incr banks
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        add_label -position [list $x $y] -anchor center -color white -size $text_size \
            [expr {4 * $group + $bank}]
    }
}

# Spare modules, a cross at each tie-low cell, in orange where a change took a spare
set spares 0
set taken_modules {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName]] || [regexp {_tie_low$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set taken_modules [lindex [regexp -inline {^spare_\d+} [$inst getName]] 0] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_tie_low$} [$inst getName] -> module]} {
        incr spares
        set box [$inst getBBox]
        add_label -position [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]] \
            -anchor center -color [expr {[dict exists $taken_modules $module] ? "orange" : "white"}] -size $text_size "+"
    }
}

# Legend, right of the die
# Pin markers take the colour that the viewer gives M5.
set entries [list "banks 0-[expr {$banks - 1}]" white]
foreach {name group colour} $legend {
    lappend entries "\u25a0 $name" $colour
}
lappend entries "\u25a1 hold, ports" gray "\u25bc pins" "#cb1e58"
if {$spares} { lappend entries "+ spares" white }
if {[dict size $taken_modules]} { lappend entries "+ spares taken" orange }
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set step [expr {$die_height / ([llength $entries] / 2 + 1)}]
set y $die_height
foreach {text colour} $entries {
    set y [expr {$y - $step}]
    add_label -position [list [expr {$die_width + 6}] $y] -anchor "left center" \
        -color $colour -size $text_size $text
}

# Cells, banks and pins only
gui::set_display_controls Layers/* visible false
gui::set_display_controls Layers/$pin_layer visible true
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls Instances/Physical/* visible false
gui::set_display_controls Misc/Instances/Names visible false
save_image -area [list -8 -8 [expr {$die_width + 72}] [expr {$die_height + 8}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "Picture written in [expr {[clock milliseconds] - $start}] ms"
