# DEF of a saved stage's database, for checks that read DEF
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $::env(FLOW_IN)
write_def $::env(FLOW_DEF)
