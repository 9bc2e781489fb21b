# The functional constraints with one line that names a port the design lacks (ev_dat)
source constraints/func.sdc
set_input_delay -clock clk -max 320 [get_ports {ev_dat[0]}]
