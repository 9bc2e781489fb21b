# Idle power of the twelve-level derivative of mbp_slice: both clocks running, no event and no
# APB access, on the idle stretch of the extra bench's idle run. Run with --only power.

include = ["signoff/mbp_slice_depth12.limits.toml", "signoff/mbp_slice_depth12.power.toml", "signoff/mbp_slice_depth12.common.toml"]
design = "signoff/mbp_slice_depth12_idle.json"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
