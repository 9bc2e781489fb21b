# Picture of a layout from its DEF

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid's straps on M8 and M9 would hide everything below them, so this session drops
# the supply wiring before it draws.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
