# Idle power of mbp_slice: both clocks running, no event and no APB access, on the idle
# stretch of the extra bench's idle run. Run with --only power.

include = ["signoff/mbp_slice.limits.toml", "signoff/mbp_slice.power.toml", "signoff/mbp_slice.common.toml"]
design = "signoff/mbp_slice_idle.json"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
