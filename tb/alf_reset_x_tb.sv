`timescale 1ns/1ps

module alf_stripe_reset_x_tb;

  import alf_tb_pkg::*;

  localparam int RESET_CYCLES = 16;

  logic core_clk = 1'b0;
  logic rst_n;
  logic [3:0] scan_out;
  logic [2:0] stripe_id = '0;

  logic [47:0] pix_data;
  logic pix_valid, pix_ready;
  logic [71:0] cfg_beat;
  logic cfg_valid, cfg_ready;
  logic [47:0] halo_w_data;
  logic halo_w_valid, halo_w_ready;
  logic [47:0] halo_e_data;
  logic halo_e_valid, halo_e_ready;

  logic [alf_pkg::LUMA_LANES-1:0] out_luma_valid;
  logic [10*alf_pkg::LUMA_LANES-1:0] out_luma_data;
  logic [10:0] out_luma_x;
  logic [12:0] out_luma_y;
  logic [2:0] out_luma_pic;
  logic out_chroma_valid;
  logic out_chroma_cr;
  logic [9:0] out_chroma_data;
  logic [9:0] out_chroma_x;
  logic [11:0] out_chroma_y;
  logic [2:0] out_chroma_pic;
  logic out_hold = 1'b0;

  alf_stripe dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .stripe_id(stripe_id),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .cfg_addr(cfg_beat[71:64]),
    .cfg_data(cfg_beat[63:0]),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .halo_w_data(halo_w_data),
    .halo_w_valid(halo_w_valid),
    .halo_w_ready(halo_w_ready),
    .halo_e_data(halo_e_data),
    .halo_e_valid(halo_e_valid),
    .halo_e_ready(halo_e_ready),
    .out_luma_valid(out_luma_valid),
    .out_luma_data(out_luma_data),
    .out_luma_x(out_luma_x),
    .out_luma_y(out_luma_y),
    .out_luma_pic(out_luma_pic),
    .out_chroma_valid(out_chroma_valid),
    .out_chroma_cr(out_chroma_cr),
    .out_chroma_data(out_chroma_data),
    .out_chroma_x(out_chroma_x),
    .out_chroma_y(out_chroma_y),
    .out_chroma_pic(out_chroma_pic),
    .out_hold(out_hold)
  );

  // sources
  int none = 0;
  int never = -1;
  logic restart;
  int counts[4];
  int sent[4];
  bit loaded[4];
  bit broken[4];

  assign restart = rst_n !== 1'b1;

  alf_tb_source #(.FILE("pix"), .WIDTH(48), .DIGITS(12), .SALT(11)) u_pix (
    .clk(core_clk), .rst_n(rst_n === 1'b1), .restart(restart),
    .gap_percent(none), .start_delay(none), .pause_every(none), .pause_at(never),
    .pause_cycles(none), .passes(1),
    .valid(pix_valid), .data(pix_data), .ready(pix_ready === 1'b1),
    .count(counts[0]), .sent(sent[0]), .loaded(loaded[0]), .broken(broken[0])
  );

  alf_tb_source #(.FILE("cfg"), .WIDTH(72), .DIGITS(18), .SALT(12)) u_cfg (
    .clk(core_clk), .rst_n(rst_n === 1'b1), .restart(restart),
    .gap_percent(none), .start_delay(none), .pause_every(none), .pause_at(never),
    .pause_cycles(none), .passes(1),
    .valid(cfg_valid), .data(cfg_beat), .ready(cfg_ready === 1'b1),
    .count(counts[1]), .sent(sent[1]), .loaded(loaded[1]), .broken(broken[1])
  );

  alf_tb_source #(.FILE("halo_w"), .WIDTH(48), .DIGITS(12), .SALT(13)) u_halo_w (
    .clk(core_clk), .rst_n(rst_n === 1'b1), .restart(restart),
    .gap_percent(none), .start_delay(none), .pause_every(none), .pause_at(never),
    .pause_cycles(none), .passes(1),
    .valid(halo_w_valid), .data(halo_w_data), .ready(halo_w_ready === 1'b1),
    .count(counts[2]), .sent(sent[2]), .loaded(loaded[2]), .broken(broken[2])
  );

  alf_tb_source #(.FILE("halo_e"), .WIDTH(48), .DIGITS(12), .SALT(14)) u_halo_e (
    .clk(core_clk), .rst_n(rst_n === 1'b1), .restart(restart),
    .gap_percent(none), .start_delay(none), .pause_every(none), .pause_at(never),
    .pause_cycles(none), .passes(1),
    .valid(halo_e_valid), .data(halo_e_data), .ready(halo_e_ready === 1'b1),
    .count(counts[3]), .sent(sent[3]), .loaded(loaded[3]), .broken(broken[3])
  );

  // clock
  initial begin
    real period;
    real high;

    if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // checks
  longint cycle = 0;
  int low_edges = 0;
  int high_edges = 0;
  int errors = 0;
  int luma_out = 0;
  int chroma_out = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) low_edges++;
    if (rst_n === 1'b1) high_edges++;

    // the first edge that samples rst_n low is the one at which the synchronous reset acts
    if (low_edges >= 2) begin
      if ($isunknown({pix_ready, cfg_ready, halo_w_ready, halo_e_ready}))
        error($sformatf("unknown ready %s: pix %b cfg %b halo_w %b halo_e %b",
                        high_edges > 0 ? "after reset" : "in reset", pix_ready, cfg_ready, halo_w_ready,
                        halo_e_ready));
      if ($isunknown({out_luma_valid, out_chroma_valid}))
        error($sformatf("unknown out_ valid %s: luma %b chroma %b", high_edges > 0 ? "after reset" : "in reset",
                        out_luma_valid, out_chroma_valid));
      for (int lane = 0; lane < alf_pkg::LUMA_LANES; lane++)
        if (out_luma_valid[lane] === 1'b1 && $isunknown(out_luma_data[10*lane +: 10]))
          error($sformatf("unknown luma sample in lane %0d at y %0d x %0d", lane, out_luma_y, out_luma_x));
      if (out_chroma_valid === 1'b1 && $isunknown(out_chroma_data))
        error($sformatf("unknown chroma sample at yc %0d xc %0d", out_chroma_y, out_chroma_x));
    end
    if (rst_n === 1'b1) begin
      for (int lane = 0; lane < alf_pkg::LUMA_LANES; lane++) luma_out += out_luma_valid[lane] === 1'b1;
      chroma_out += out_chroma_valid === 1'b1;
    end
  end

  // run
  initial begin
    int run_cycles;
    word_t meta[$];
    string problem;

    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 5000;
    if (read_hex(case_file("meta"), 8, meta, problem) < 0 || meta.size() < META_WORDS) begin
      $display("ERROR %s", problem == "" ? "meta.hex is short" : problem);
      $display("BENCH FAIL");
      $fatal(1, "alf_stripe_reset_x_tb failed");
    end
    stripe_id = meta[META_STRIPE][2:0];

    // rst_n is unknown up to here, then low, and moves on falling edges
    #0.05 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (run_cycles) @(posedge core_clk);

    foreach (broken[i])
      if (broken[i]) error("a case file could not be read");
    if (luma_out == 0 || chroma_out == 0)
      error($sformatf("%0d luma and %0d chroma samples in %0d cycles, so no pipeline was seen busy", luma_out,
                      chroma_out, run_cycles));
    $display("%0d edges in reset, %0d after it, %0d luma and %0d chroma samples, pix %0d of %0d beats", low_edges,
             high_edges, luma_out, chroma_out, sent[0], counts[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "alf_stripe_reset_x_tb failed");
  end

endmodule


module alf_top_reset_x_tb;

  import alf_tb_pkg::*;

  localparam int STREAMS = 6;
  localparam int RESET_CYCLES = 16;
  localparam real FAB_PERIOD = 1.25;
  localparam real FAB_OFFSET = 0.377;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic [25:0] scan_out;

  logic [47:0] sao_data[STREAMS];
  logic [STREAMS-1:0] sao_valid;
  logic [STREAMS-1:0] sao_ready;
  logic [159:0] fs_data;
  logic [27:0] fs_tag;
  logic fs_valid;
  logic fs_ready = 1'b1;

  alf_top dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .sao0_data(sao_data[0]),
    .sao0_valid(sao_valid[0]),
    .sao0_ready(sao_ready[0]),
    .sao1_data(sao_data[1]),
    .sao1_valid(sao_valid[1]),
    .sao1_ready(sao_ready[1]),
    .sao2_data(sao_data[2]),
    .sao2_valid(sao_valid[2]),
    .sao2_ready(sao_ready[2]),
    .sao3_data(sao_data[3]),
    .sao3_valid(sao_valid[3]),
    .sao3_ready(sao_ready[3]),
    .sao4_data(sao_data[4]),
    .sao4_valid(sao_valid[4]),
    .sao4_ready(sao_ready[4]),
    .sao5_data(sao_data[5]),
    .sao5_valid(sao_valid[5]),
    .sao5_ready(sao_ready[5]),
    .fs_data(fs_data),
    .fs_tag(fs_tag),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(26'b0),
    .scan_out(scan_out)
  );

  // streams
  int none = 0;
  int never = -1;
  logic restart;
  int counts[STREAMS];
  int sent[STREAMS];
  bit loaded[STREAMS];
  bit broken[STREAMS];

  assign restart = core_rst_n !== 1'b1;

  for (genvar k = 0; k < STREAMS; k++) begin : g_stream
    alf_tb_source #(.FILE("sao"), .INDEX(k), .WIDTH(48), .DIGITS(12), .SALT(30 + k)) u_source (
      .clk(core_clk), .rst_n(core_rst_n === 1'b1), .restart(restart),
      .gap_percent(none), .start_delay(none), .pause_every(none), .pause_at(never),
      .pause_cycles(none), .passes(1),
      .valid(sao_valid[k]), .data(sao_data[k]), .ready(sao_ready[k] === 1'b1),
      .count(counts[k]), .sent(sent[k]), .loaded(loaded[k]), .broken(broken[k])
    );
  end

  // clocks
  initial begin
    real period;
    real high;

    if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #(FAB_OFFSET);
    forever begin
      #(FAB_PERIOD / 2) fab_clk = 1'b1;
      #(FAB_PERIOD / 2) fab_clk = 1'b0;
    end
  end

  // checks
  longint cycle = 0;
  int errors = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int fab_low_edges = 0;
  int beats = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 10) $display("ERROR core cycle %0d: %s", cycle, text);
  endfunction

  function automatic string phase(int high_edges);
    return high_edges > 0 ? "after reset" : "in reset";
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n === 1'b0) core_low_edges++;
    if (core_rst_n === 1'b1) core_high_edges++;
    if (core_low_edges >= 2 && $isunknown(sao_ready))
      error($sformatf("unknown sao ready %s: %b", phase(core_high_edges), sao_ready));
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0) fab_low_edges++;
    if (fab_low_edges >= 2 && $isunknown(fs_valid)) error("unknown fs_valid");
    if (fs_valid === 1'b1 && fs_ready) begin
      beats++;
      if ($isunknown({fs_tag, fs_data})) error($sformatf("fs_ beat with unknown tag or data: tag %h", fs_tag));
    end
  end

  // the partitions' links, from the second edge that samples each partition's own rst_n low
  `define ALF_RESET_X_PARTITION(k) \
    int low_edges_``k = 0; \
    int high_edges_``k = 0; \
    always @(posedge core_clk) begin \
      if (dut.u_stripe_``k.rst_n === 1'b0) low_edges_``k++; \
      if (dut.u_stripe_``k.rst_n === 1'b1) high_edges_``k++; \
      if (low_edges_``k >= 2 && $isunknown({dut.u_stripe_``k.pix_ready, dut.u_stripe_``k.cfg_ready, \
                                            dut.u_stripe_``k.halo_w_ready, dut.u_stripe_``k.halo_e_ready, \
                                            dut.u_stripe_``k.out_luma_valid, dut.u_stripe_``k.out_chroma_valid})) \
        error($sformatf("stripe %0d: unknown ready or out_ valid %s", k, phase(high_edges_``k))); \
      if (high_edges_``k > 0 && $isunknown({dut.u_stripe_``k.pix_valid, dut.u_stripe_``k.cfg_valid, \
                                           dut.u_stripe_``k.halo_w_valid, dut.u_stripe_``k.halo_e_valid, \
                                           dut.u_stripe_``k.out_hold})) \
        error($sformatf("stripe %0d: unknown valid or out_hold into the partition after reset", k)); \
    end

  `ALF_RESET_X_PARTITION(0)
  `ALF_RESET_X_PARTITION(1)
  `ALF_RESET_X_PARTITION(2)
  `ALF_RESET_X_PARTITION(3)
  `ALF_RESET_X_PARTITION(4)
  `ALF_RESET_X_PARTITION(5)

  `undef ALF_RESET_X_PARTITION

  // run
  initial begin
    int run_cycles;

    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 6000;

    // both resets are unknown up to here, then low; they are released on falling edges
    #0.05;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (run_cycles) @(posedge core_clk);

    foreach (broken[i])
      if (broken[i]) error("a stream file could not be read");
    if (high_edges_0 == 0 || high_edges_5 == 0) error("a partition's rst_n was never seen released");
    if (beats == 0) error($sformatf("no fs_ beat in %0d cycles, so no pipeline was seen busy", run_cycles));
    $display("%0d core_clk edges in reset, %0d after it, %0d fs_ beats, sao0 sent %0d of %0d beats",
             core_low_edges, core_high_edges, beats, sent[0], counts[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "alf_top_reset_x_tb failed");
  end

endmodule
