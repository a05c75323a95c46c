include = "signoff/alf_top.limits.toml"
design = "designs/alf_top.json"

[files]
synth = "build/flow/alf_top/synth/netlist.v"
def = "build/flow/alf_top/orfs/results/asap7/alf_top/base/6_final.def"
gds = "build/flow/alf_top/orfs/results/asap7/alf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alf_top_shift.sdc"]

# the streams keep their functional budgets in shift mode too
[[timing.port]]
name = "sao*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the scan controls have no functional budget and count from the clock edge;
# the scan chains, clocks and resets take 0.5 ns each way
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the hardened partition, timed by its own views once they are written
[[macro]]
name = "alf_stripe"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is stitched in the layout; the RTL ties scan_out low"
