# Idle power of the 1.4 GHz grade of mbp_slice: both clocks running, no event and no APB
# access, on the idle stretch of the extra bench's idle run at the grade's clock. Run with
# --only power.

include = ["signoff/mbp_slice_1g4.limits.toml", "signoff/mbp_slice.power.toml", "signoff/mbp_slice_1g4.common.toml"]
design = "signoff/mbp_slice_1g4_idle.json"

[power]
workload = "+test=idle +period_ns=0.714"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
