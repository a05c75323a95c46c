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

[[mode]]
name = "scan_change"
sdc = ["constraints/alf_top_scan_change.sdc"]

# scan_change is the shift mode with scan_en free, so it takes the shift
# mode's bars; without this entry its clocks would be held to the design's
# functional targets and it would have no uncertainty bar at all
[[timing.clock]]
name = "*"
modes = ["scan_change"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the streams keep their functional budgets in both scan modes too
[[timing.port]]
name = "sao*"
modes = ["shift", "scan_change"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fs_*"
modes = ["shift", "scan_change"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the scan controls have no functional budget and count from the clock edge;
# in scan_change, scan_en changes 0.5 to 5 ns after the edge of either
# clock; the scan chains, clocks and resets take 0.5 ns each way
[[timing.port]]
name = "scan_en"
modes = ["scan_change"]
input_ns = [0.5, 5.0]
driver = "BUFx4_ASAP7_75t_R"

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

# the routed partition as the top's layout took it from the partition's
# hand-off; its RTL stays in the design and is simulated as such
[[macro]]
name = "alf_stripe"
lef = "build/flow/alf_top/stripe/alf_stripe.lef"
gds = "build/flow/alf_top/stripe/alf_stripe.gds"
lib = { slow = "build/flow/alf_top/stripe/alf_stripe_slow.lib", typical = "build/flow/alf_top/stripe/alf_stripe_typical.lib", fast = "build/flow/alf_top/stripe/alf_stripe_fast.lib" }
report = "build/flow/alf_stripe/signoff/report.json"

# the partition's memories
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

# the RTL carries chains 0 to 23 through its port registers and the
# partitions; the scan flops of the top's own registers come with the layout,
# which stitches them into chains 24 and 25 and into segments at the end of
# chains 0 to 23, and rewires every scan_out port
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[24]", "scan_in[25]", "scan_out[24]", "scan_out[25]"]
stage = "layout"
reason = "the top's own flops are swapped and stitched into chains 24 (core_clk) and 25 (fab_clk) in the layout; the RTL ties scan_out[25:24] low and leaves scan_in[25:24] unread"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
  "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]",
  "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the layout balances the chains by splicing a segment of the top's own core_clk flops between each scan_out_q register and its scan_out port, so the RTL's scan_out[23:0] = scan_out_q holds only in front of the segment"

# output FIFO from core_clk to fab_clk (Handbell-ALF top, section Output FIFO)
[[crossing]]
scheme = "synchroniser"
from = ["u_merge.u_fifo.write_gray_q", "u_merge.u_fifo.read_gray_q", "u_merge.u_fifo.read_live_q"]
reason = "the FIFO's Gray pointers and the read half's live flag, each through a two-flop synchronizer without reset"

[[crossing]]
scheme = "qualified"
from = ["u_merge.u_fifo.g_entry*"]
reason = "FIFO words are read only once the write pointer that covers them has crossed, two fab_clk edges after the write"

# resets (Handbell-ALF top, section Resets)
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_spine*.u_sao_port.*"]
modes = ["func"]
reason = "the early reset clears the sao port slices at the first or second edge of a core reset, so that sao ready falls in time; a slice register that catches the asynchronous fall late settles at the next edge, since the reset stays low for four edges, and the release reaches the slices only through the four-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_merge.u_fifo.rd_valid", "u_merge.u_fifo.read_count_q", "u_merge.u_fifo.read_gray_q", "u_merge.u_fifo.read_live_q"]
modes = ["func"]
reason = "the FIFO's read half takes the synchronized fabric reset, which asserts at once, as a synchronous reset; a register that catches the fall late settles at the next edge, since the synchronizer holds its output low for two fab_clk edges after any release, and the release comes only through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.chain", "u_reset_east.*", "u_fab_reset_sync.chain", "u_merge.u_fifo.write_live_q"]
modes = ["func"]
reason = "each FIFO half is also reset by the other domain's reset, and the read half waits for the write half's live flag, each through a reset synchronizer of the other clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n", "u_core_reset_sync.chain", "u_reset_east.*", "u_fab_reset_sync.chain", "u_merge.u_fifo.write_live_q"]
modes = ["shift", "scan_change"]
reason = "test_mode bypasses the reset synchronizers in the scan modes, where the reset pins are held inactive through shift and capture; the core_clk scan flops listed (u_reset_east and the FIFO's write_live_q) reach fab_clk registers through the bypass only in a capture that pulses both clocks, which the capture rule excludes (integration notes, section Scan), so these paths see only the shift's 10 ns relation, which the shift and scan_change modes time"

# coverage points that no input of the interface reaches, or that only a far longer run reaches
[[coverage.exclude]]
module = "alf_cfg_decode"
text = ["end else if (is_word) begin"]
reason = "cfg_ carries only the CTU head at 0x80 and set words at 0x00 to 0x7f (interface, section Configuration writes); this arm drops any other address, which the stream decoders never write"

[[coverage.exclude]]
module = "alf_window"
text = ["end else if (flags_new) begin"]
reason = "a band's flags arrive three cycles after its first column and, at one lane, the next column comes at least four cycles after the first, so no column meets the flags; the arm is reached only at two lanes"

[[coverage.exclude]]
module = "alf_lb_sequencer"
text = ["if (band_take) begin"]
reason = "the fetch finishes a band only after the column stream has emitted most of it, by when the band before has left the column queue, so a band offered next always finds room and is taken at once"

[[coverage.exclude]]
module = "alf_lb_sequencer"
text = ["if (sum >= 6'd17) begin"]
reason = "the line ring of 17 slots wraps after 17 CTUs with a deferred band, nine CTU rows at two CTUs a stripe, which would take longer than all top runs together; the partition bench's run wide wraps it"

[[coverage.exclude]]
module = "alf_lb_write"
text = ["line_head + 5'd17 - line_tail", "(line_head == 5'd16) ? 5'd0"]
reason = "the line ring of 17 slots wraps after 17 CTUs with a deferred band, nine CTU rows at two CTUs a stripe, which would take longer than all top runs together; the partition bench's run wide wraps it"

[[coverage.exclude]]
module = "alf_line_buffer"
text = ["line_head + 5'd17 - line_tail"]
reason = "the line ring of 17 slots wraps after 17 CTUs with a deferred band, nine CTU rows at two CTUs a stripe, which would take longer than all top runs together; the partition bench's run wide wraps it"

[[coverage.exclude]]
module = "alf_reset_sync"
text = ["test_mode ? rst_in_n"]
reason = "test_mode is low in every functional run; it hands the reset pins to the logic only for scan"
