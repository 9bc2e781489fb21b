# Sign-off settings of the twelve-level derivative of mbp_slice that its peak and idle
# configurations share: the implementation's files, modes, port drivers and loads, shift
# budgets and views. They are the 1.25 GHz grade's (mbp_slice.common.toml), with the same
# constraints and benches at DEPTH 12 (the design file's MBP_DEPTH), but for the
# derivative's build folder, the pins that it keeps and its own views.

# The flow's build folder of the derivative (make GRADE=depth12 FLOW_BUILD=...), to be given
# with -D build=FOLDER, and the 1.25 GHz grade's build folder, with -D ref=FOLDER
[vars]
build = "build/flow_depth12"
ref = "build/flow"

# The derivative has the 1.25 GHz grade's ports, on the same edges in the same order, in an
# outline of its own with pins at positions of its own. The rest is laid out afresh.
[frozen]
start = "$ref/final.def"
keep = ["ports", "pin_order"]

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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

# Ports that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = [
    "dl_data[111]", "dl_data[112]", "dl_data[113]", "dl_data[114]", "dl_data[115]",
    "dl_data[116]", "dl_data[117]", "dl_data[118]", "dl_data[119]", "dl_data[120]",
    "dl_data[121]", "dl_data[122]", "dl_data[123]", "dl_data[124]", "dl_data[125]",
    "dl_data[126]", "dl_data[127]", "dl_data[128]", "dl_data[129]", "dl_data[130]",
    "dl_data[131]", "dl_data[132]", "dl_data[133]", "dl_data[134]", "dl_data[135]",
    "dl_data[136]", "dl_data[137]", "dl_data[138]", "dl_data[139]", "dl_data[140]",
    "dl_data[141]", "dl_data[142]", "dl_data[143]", "dl_data[144]", "dl_data[145]",
    "dl_data[146]", "dl_data[147]", "dl_data[148]", "dl_data[149]", "dl_data[150]",
    "dl_data[151]", "dl_data[152]", "dl_data[153]", "dl_data[154]", "dl_data[155]",
    "dl_data[156]", "dl_data[157]", "dl_data[158]", "dl_data[159]"
]
reason = "dl_data bits 159 to 111 are reserved and 0, as the interface specification's delta word gives"

[[allow]]
what = "unread_input"
names = [
    "ev_data[106]", "ev_data[107]", "ev_data[108]", "ev_data[109]", "ev_data[110]",
    "ev_data[111]", "ev_data[112]", "ev_data[113]", "ev_data[114]", "ev_data[115]",
    "ev_data[116]", "ev_data[117]", "ev_data[118]", "ev_data[119]", "ev_data[120]",
    "ev_data[121]", "ev_data[122]", "ev_data[123]", "ev_data[124]", "ev_data[125]",
    "ev_data[126]", "ev_data[127]", "paddr[0]", "paddr[1]", "pwdata[2]", "pwdata[3]",
    "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]",
    "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
    "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
    "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
    "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"
]
reason = "ev_data bits 127 to 106 are reserved and ignored, paddr[1:0] is ignored, and of pwdata only bits 1:0 are written (CONTROL), as the interface specification's event word and register map give"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB slave answers from psel with a registered pready, so the access phase needs no penable"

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

# Hand-off views of the derivative committed under views/depth12/, each rebuilt by
# make GRADE=depth12 handoff
[[rebuilt]]
committed = "views/depth12/mbp_slice.lef"
built = "$build/handoff/mbp_slice.lef"

[[rebuilt]]
committed = "views/depth12/mbp_slice_SS.lib"
built = "$build/handoff/mbp_slice_SS.lib"

[[rebuilt]]
committed = "views/depth12/mbp_slice_TT.lib"
built = "$build/handoff/mbp_slice_TT.lib"

[[rebuilt]]
committed = "views/depth12/mbp_slice_FF.lib"
built = "$build/handoff/mbp_slice_FF.lib"

[[rebuilt]]
committed = "views/depth12/mbp_slice_pins.csv"
built = "$build/handoff/mbp_slice_pins.csv"

[[rebuilt]]
committed = "views/depth12/mbp_slice_bumps.csv"
built = "$build/handoff/mbp_slice_bumps.csv"

[[rebuilt]]
committed = "views/depth12/mbp_slice_spares.csv"
built = "$build/handoff/mbp_slice_spares.csv"

[[rebuilt]]
committed = "views/depth12/mbp_slice_scan.csv"
built = "$build/handoff/mbp_slice_scan.csv"

# The project's extra testbench: the bank write cases, with every bank's reads and writes
# checked at the macro pins, counted for coverage and mutants
[[extra_bench]]
top = "mbp_cases_tb"
files = ["tb/mbp_model.sv", "tb/mbp_source.sv", "tests/mbp_bank_watch.sv", "tests/mbp_cases_tb.sv"]
plusargs = ["+test=cases +seed=1", "+test=cases +seed=2", "+test=cases +seed=3"]
timescale = "1ns/1ps"
defines = {MBP_DEPTH = "12"}

# The HOLD register's bench: hold on running traffic and with back-pressure, an offered delta,
# the queue's eleven places, pause, and core resets under hold
[[extra_bench]]
top = "mbp_hold_tb"
files = ["tb/mbp_model.sv", "tb/mbp_source.sv", "tests/mbp_hold_tb.sv"]
plusargs = ["+test=hold +seed=1", "+test=hold +seed=2", "+test=hold +seed=3",
    "+test=hold_room +seed=1", "+test=hold_room +seed=2", "+test=hold_room +seed=3"]
timescale = "1ns/1ps"
defines = {MBP_DEPTH = "12"}
