# Sign-off configuration of mbp_slice, with power on the peak workload. The settings that
# the idle configuration shares are in the common file.

include = ["signoff/mbp_slice.limits.toml", "signoff/mbp_slice.power.toml", "signoff/mbp_slice.common.toml"]
design = "design.json"

# Power on the workload run's sustained window, whose ends the bench prints
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
