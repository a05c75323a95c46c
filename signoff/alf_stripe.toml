include = "signoff/alf_stripe.limits.toml"
design = "designs/alf_stripe.json"

[files]
synth = "build/flow/alf_stripe/synth/netlist.v"
def = "build/flow/alf_stripe/orfs/results/asap7/alf_stripe/base/6_final.def"
gds = "build/flow/alf_stripe/orfs/results/asap7/alf_stripe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alf_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alf_stripe_shift.sdc"]

# port budgets of the partition: 0.5 ns each way against the mean clock
# arrival; the scan controls have no functional budget and count from the edge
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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan flops, chains and the scan_en tree come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is stitched in the layout; the RTL ties scan_out low"
