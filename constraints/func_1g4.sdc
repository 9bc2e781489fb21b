# mbp_slice functional mode of the 1.4 GHz grade, times in ps and capacitances in fF
#
# The same constraints as the 1.25 GHz grade's functional mode, at a core period of 714 ps.
# The abutting fabric runs at the same grade, so the event and delta budgets keep their
# share of the period: 40% on events (286 ps) and 45% on deltas (321 ps). The idle scan
# ports and the bounds of one core period follow the period. APB, pclk, the uncertainties
# and the derates are the 1.25 GHz grade's.

# Core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held low in functional mode. The flow sets free_scan_enable so that
# placement and repair see the shift paths at the core period as well.
if {![info exists ::free_scan_enable] || !$::free_scan_enable} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical Liberty view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set fabric_inputs [get_ports {ev_valid ev_data[*] dl_ready}]
set fabric_outputs [get_ports {ev_ready dl_valid dl_data[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# A BUFx4 of the neighbour drives every input, clocks too. Fabric outputs see a buffer
# input and a short wire across the abutment (4 fF), APB and scan outputs a longer wire to
# the peripheral bus or the test controller (8 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $fabric_outputs
set_load 8 [get_ports {prdata[*] pready pslverr scan_out[*]}]

# Fabric ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$core_clock -max 286 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 321 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# APB ports
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports, idle in this mode but timed as in shift so that no endpoint is left open
set_input_delay {*}$core_clock -max 286 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 286 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$apb_clock -min 0 [get_ports scan_in[8]]
set_output_delay {*}$apb_clock -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$apb_clock -min 0 [get_ports scan_out[8]]
if {[info exists ::free_scan_enable] && $::free_scan_enable} {
    set_input_delay {*}$core_clock -max 200 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# Resets
# rst_n is asynchronous and only reaches the first stage of its synchronizer on clk.
# The bound keeps that wire inside one core period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 714
# No hold relation exists between an asynchronous reset and the synchronizer clock.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and only reaches the first stage of its synchronizer on pclk.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 2000
# No hold relation exists between an asynchronous reset and the synchronizer clock.
set_false_path -hold -from [get_ports presetn]

# Register crossing between clk and pclk
# The handshake holds address, data and snapshot stable for at least two destination
# cycles; one core period bounds the skew between the bits of a word.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 714
# Held data, so no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same handshake in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 714
# Held data, so no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
