# Sign-off configuration of mbp_slice: the implementation's files, modes and the
# port drivers, loads and shift budgets that the specification chooses

include = "signoff/mbp_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outputs to the APB bus and the tester see a longer wire than the abutting fabric
[[timing.port]]
name = ["prdata", "pready", "pslverr", "scan_out"]
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift the fabric and APB ports keep their functional budgets
[[timing.port]]
name = ["ev_valid", "ev_ready", "ev_data", "dl_valid", "dl_ready", "dl_data"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester's scan routing takes up to 4 ns each way
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Idle scan ports in func are timed as the fabric's
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the RTL ties the scan outputs low"

# Clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset reaches only the synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.ack", "u_core_reset.stage[2]"]
reason = "four-phase request and acknowledge, and the core's reset state seen from pclk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.held_write", "u_reg_cdc.held_index", "u_reg_cdc.held_data"]
reason = "held on pclk from the raised request until it falls, and taken on clk by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "loaded with the edge that raises the acknowledge and held until the next serve, and taken on pclk by the synchronized acknowledge"
