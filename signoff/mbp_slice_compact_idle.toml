# Idle power of the compact derivative of mbp_slice: both clocks running, no event and no
# APB access, on the idle stretch of the extra bench's idle run. Run with --only power.

include = ["signoff/mbp_slice_compact.limits.toml", "signoff/mbp_slice_compact.power.toml", "signoff/mbp_slice_compact.common.toml"]
design = "signoff/mbp_slice_idle.json"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
