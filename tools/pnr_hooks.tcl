# Settings of the place-and-route tool itself, sourced by flow/setup.tcl after the constraints

# Registers stay one to one with the RTL, so that the equivalence check pairs them,
# and rebuilt logic stays within its own cones.
set_opt_config -copy_registers off -keep_cones 1

# Repair keeps the buffer of every port, which sign-off asks of each port that switches.
set_opt_config -keep_port_buffers 1
