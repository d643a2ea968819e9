include = ["signoff/cfr_1228.limits.toml", "$bumps"]
design = "designs/cfr_1228.json"
# Every tool's time-out doubled: the longest bench run, clear_datapath, takes about 5 minutes alone and went past
# the command's 10 minutes a run in CI, where three cells share the machine
patience = 2

# Layout under judgement; -D layout=DIR points at a saved copy, and -D bumps=FILE at the feed points of another
# bump alignment
[vars]
bumps = "signoff/cfr_1228_power_sources.toml"
layout = "build/cfr_1228/finish"
synth = "build/cfr_1228/synth"

[files]
synth = "$synth/cfr.v"
def = "$layout/cfr.def"
gds = "$layout/cfr.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1228.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1228.sdc"]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_apb.alive"]
reason = "four-phase handshake of the APB bridge: request into dsp_clk, acknowledge and the dsp_clk domain's alive flag into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_wdata"]
reason = "held in pclk from the request's rise until its acknowledge; loaded into dsp_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_rdata", "u_apb.answer_slverr"]
reason = "held in dsp_clk from the acknowledge's rise until the next request; loaded into pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own domain before it is distributed"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored, as the interface states"

[[extra_bench]]
top = "cfr_gating_tb"
files = ["tb/cfr_gating_tb.sv"]
