# Settings of the place-and-route tool itself, sourced by flow/setup.tcl after the constraints

# Registers stay one to one with the RTL, so that the equivalence check pairs them,
# and rebuilt logic stays within its own cones.
set_opt_config -copy_registers off -keep_cones 1

# Repair keeps the buffer of every port, which sign-off asks of each port that switches.
set_opt_config -keep_port_buffers 1

# Hold repair brings each end that misses the flow's hold margin up to it, and pads no end
# that meets it. laypnr would otherwise pad every near end against coupling, which sign-off
# does not time, and add a thousand buffers at each stage.
set hold_repair_options {-hold_missed_only}

# Nets held to a range of routing layers, which the routers keep to where they can
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
