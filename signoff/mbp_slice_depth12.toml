# Sign-off configuration of the twelve-level derivative of mbp_slice, with power on the peak
# workload. The derivative has its own bump map and grid, so its own supply feed points.
# The settings that the idle configuration shares are in the derivative's common file.

include = ["signoff/mbp_slice_depth12.limits.toml", "signoff/mbp_slice_depth12.power.toml", "signoff/mbp_slice_depth12.common.toml"]
design = "signoff/mbp_slice_depth12.json"

# Power on the workload run's sustained window, whose ends the bench prints
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
