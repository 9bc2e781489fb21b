# Settings of the 1.4 GHz grade, read after flow/settings.tcl: what differs from the
# 1.25 GHz grade's flow. The constraints are constraints/func_1g4.sdc.

# Clock tree
# The port register skew limit is 5% of the period, 35.7 ps at 0.714 ns. The event
# register keeps its 28 ps advance, but the flow's bound on the mean advance drops from
# 36 to 31 ps, since the earliest register of the word arrives up to 3 ps before the mean.
set ingress_clock_window {15 31}

# Hold repair keeps 10 ps in hand, against 7 ps in the 1.25 GHz grade. Setup has over
# 70 ps to spare at this period, and a top that times the block flat reads hold inside it
# 4 to 6 ps worse than the block's own sign-off.
set hold_margin 10
