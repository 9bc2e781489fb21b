# Settings of the compact derivative, read after flow/settings.tcl: what differs from the
# 1.25 GHz grade's flow. The constraints are the 1.25 GHz grade's.

# Outline: 427 rows of 0.27 um and a 2.16 um margin give a die of 191.376 x 119.610 um,
# 1.6:1 and 22,890.5 um2, 79.8% of the grades' 28,695.3 um2. The starting utilization is
# the outcome, about 65%.
set outline_rows 427
set utilization 0.65

# Floorplan
# A channel between facing banks takes the 139 signal pins of each of its four banks, 556
# wires at its mouth. M3, M5 and M7 give about 46 vertical tracks a micron there after the
# router's 25% adjustment and the supply straps, so the wires need 12.1 um. The grades' 12 um
# channels routed with the help of M5 and M7 over the banks, and the baseline's tightest
# place was a channel where its north and south banks meet. 13.8 um (13.95 um on the bank
# grid) leaves 1.9 um in hand and keeps 27 um east of the banks for the APB logic and pins
# at five M5 tracks' pitch.
set bank_channel 13.8

# Clock tree
# The clock pin stands over a bank, so the trunk goes to the nearest channel rather than
# wherever legalization pushes it. The banks run 75 ps ahead rather than 70, which buys
# their write pins' hold 5 ps and saves hold buffers in the channels.
set bank_clock_trunk_in_channel 1
set bank_clock_advance 75

# Power
# The first routed layout drew 58.63 mW on the workload's window against 58.03 mW in the
# 1.25 GHz grade, 0.35 mW of it in a register tree of 519 buffers against 412, and 0.2 mW in
# repair buffers, since placement spread the logic up the channels for 4% more wire than
# the grade. A placement density of 0.70 keeps the logic closer together, and a slew aim of
# 50 ps at the register clock pins, against sign-off's 60 ps limit at TT where the tree
# read 25 ps, lets the tree builder use fewer, larger clusters: 58.03 mW, wire 302,139 um.
set place_density 0.70
set cts_max_slew 50
