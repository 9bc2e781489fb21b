# Settings of the twelve-level derivative, read after flow/settings.tcl: what differs from
# the 1.25 GHz grade's flow. The constraints are the 1.25 GHz grade's; the design file sets
# the RTL's depth to 12, so the netlist has twelve banks.

# Outline: 398 rows of 0.27 um and a 2.16 um margin give a die of 178.848 x 111.780 um,
# 1.6:1 and 19,991.6 um2, 69.7% of the grades' 28,695.3 um2, with a starting utilization of
# about 65%, the compact derivative's. No multiple of eight rows falls in the band of 68% to
# 70% (392 rows give 67.7% and 400 give 70.3%), so, as in the compact derivative, the north
# banks stand on the M4 grid just below the core top. 396 rows (69.0%) started at 66.0%.
set outline_rows 398
set utilization 0.65

# Floorplan
# Twelve banks in two rows of six, paired across three channels: each channel takes the
# 139 signal pins of each of its four banks, 556 wires at its mouth, as in the compact
# derivative, whose 13.8 um channels routed with no short track.
set bank_channel 13.8

# Pins
# The north pins keep off the M5 tracks that come closer to a supply strap than the layer's
# spacing beside it (design review, C3 and D6), at five tracks or more apart. The south row
# keeps the fabric's single pitch.
set north_pins_clear_of_straps 1

# Clock tree, as the compact derivative: the trunk in the channel nearest clk, which
# stands over a bank, and the banks 75 ps ahead
set bank_clock_trunk_in_channel 1
set bank_clock_advance 75

# Placement and register tree, as the compact derivative's power fixes
set place_density 0.70
set cts_max_slew 50
