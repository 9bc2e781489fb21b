# Synthesis of mbp_slice by gatesyn. make passes the inputs in the environment.

set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_FILES)
set depth $::env(DEPTH)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries: slow corner, the first file sets ps and fF, the bank view comes last
set libs {}
foreach flavour {LVT RVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120} {
        lassign [split $group _] name date
        lappend libs $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}_SS_nldm_${date}.lib.gz
    }
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef]

# Cells kept out
# Flops are LVT with a scan twin and no asynchronous control; scan flops and clock
# gates come only from the RTL wrappers and the scan step.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQN*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
    SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers as written, so that the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach folder [split [string trim $::env(SYNTH_INCLUDES)]] {
    if {$folder ne ""} { lappend includes -include $folder }
}
read_rtl -top $top -define MBP_DEPTH=$depth {*}$includes -ignore_assertions $sources

set free_scan_enable 0
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v

# Reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 5 > $out/synth_paths.txt

# Cell count and SLVT share, which the specification holds to 35% of the cells
set cells 0
set slvt 0
set usage [open $out/synth_cells.txt]
foreach line [split [read $usage] "\n"] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(L|R|SL)|fakeram\S*)$} $line -> count cell]} {
        incr cells $count
        if {[string match *_SL $cell]} { incr slvt $count }
    }
}
close $usage
set share [expr {100.0 * $slvt / $cells}]
set summary [open $out/synth_summary.txt w]
puts $summary [format "synth: %d cells, %d of them SLVT (%.1f%%), DEPTH %d" $cells $slvt $share $depth]
close $summary
if {$share > 35.0} {
    puts stderr [format "synth: SLVT share %.1f%% is over 35%%" $share]
    exit 1
}
