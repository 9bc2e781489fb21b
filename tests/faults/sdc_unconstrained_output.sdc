# The functional constraints with the output delay of dl_data[0] taken off again,
# which leaves that output unconstrained
source constraints/func.sdc
unset_output_delay -clock [get_clocks clk] [get_ports {dl_data[0]}]
