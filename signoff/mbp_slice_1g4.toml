# Sign-off configuration of the 1.4 GHz grade of mbp_slice, with power on the peak workload.
# The grade keeps the 1.25 GHz grade's bump map and grid, so the same supply feed points.
# The settings that the idle configuration shares are in the grade's common file.

include = ["signoff/mbp_slice_1g4.limits.toml", "signoff/mbp_slice.power.toml", "signoff/mbp_slice_1g4.common.toml"]
design = "signoff/mbp_slice_1g4.json"

# Power on the workload run's sustained window, whose ends the bench prints
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
