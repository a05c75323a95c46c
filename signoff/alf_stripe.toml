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

# minimum input delays that the top guarantees (interface, section Partition
# port budgets); the constraints set each at its bar
[[timing.port]]
name = "pix_*"
input_ns = [0.027, 0.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.017, 0.5]

[[timing.port]]
name = "halo_w_*"
input_ns = [0.056, 0.5]

[[timing.port]]
name = "halo_e_*"
input_ns = [0.048, 0.5]

[[timing.port]]
name = "out_hold"
input_ns = [0.027, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.023, 0.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"

# inputs that the partition never reads (interface, sections Input stream and
# Partition ports)
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the top's reset synchronizers; the partition has none, and its clock gates take scan_en"

[[allow]]
what = "unread_input"
names = ["pix_data[40]", "pix_data[41]", "pix_data[42]", "pix_data[43]", "pix_data[44]", "pix_data[45]", "pix_data[46]", "pix_data[47]"]
reason = "the beat type, chroma flag and reserved field of a sample beat; the partition reads the samples in [39:0] and tells luma from chroma by the beat's place in the stream"

[[allow]]
what = "unread_input"
names = ["halo_w_data[40]", "halo_w_data[41]", "halo_w_data[42]", "halo_w_data[43]", "halo_w_data[44]", "halo_w_data[45]", "halo_w_data[46]", "halo_w_data[47]", "halo_e_data[40]", "halo_e_data[41]", "halo_e_data[42]", "halo_e_data[43]", "halo_e_data[44]", "halo_e_data[45]", "halo_e_data[46]", "halo_e_data[47]"]
reason = "the beat type, chroma flag, last-band flag and reserved field of a halo beat; a partition places halo beats by their order on the link and does not read bit 44"

# scan flops, chains and the scan_en tree come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is stitched in the layout; the RTL ties scan_out low"

# coverage points that no input of the interface reaches
[[coverage.exclude]]
module = "alf_cfg_decode"
text = ["end else if (is_word) begin"]
reason = "cfg_ carries only the CTU head at 0x80 and set words at 0x00 to 0x7f (interface, section Configuration writes); this arm drops any other address, which no top writes"

[[coverage.exclude]]
module = "alf_window"
text = ["end else if (flags_new) begin"]
reason = "a band's flags arrive three cycles after its first column and, at one lane, the next column comes at least four cycles after the first, so no column meets the flags; the arm is reached only at two lanes"

[[coverage.exclude]]
module = "alf_lb_sequencer"
text = ["if (band_take) begin"]
reason = "the fetch finishes a band only after the column stream has emitted most of it, by when the band before has left the column queue, so a band offered next always finds room and is taken at once"
