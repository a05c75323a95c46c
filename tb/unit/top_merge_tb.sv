`timescale 1ns/1ps

module top_merge_tb;

  import alf_pkg::*;

  localparam int LANES = LUMA_LANES;
  localparam int OUT_SLICES [6] = '{2, 1, 0, 0, 1, 2};
  localparam int HOLD_SLICES [6] = '{2, 1, 0, 0, 1, 2};
  localparam int FIFO_DEPTH = 8;
  localparam int BANDS = 40;

  // clocks and resets as the top builds them
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  always #0.5555 core_clk = !core_clk;

  initial begin
    #0.31;
    forever #0.625 fab_clk = !fab_clk;
  end

  logic core_early_n;
  logic core_pipe_n;
  logic fab_sync_n;

  alf_reset_sync #(.STAGES(4)) u_core_sync (
    .clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_early_n)
  );

  alf_reset_pipe #(.STAGES(3)) u_core_pipe (
    .clk(core_clk), .rst_in_n(core_early_n), .rst_out_n(core_pipe_n)
  );

  alf_reset_sync u_fab_sync (
    .clk(fab_clk), .rst_in_n(fab_rst_n), .test_mode(1'b0), .rst_out_n(fab_sync_n)
  );

  // run options
  int  extra_hold = 0;
  bit  random_ready;
  bit  long_stalls;
  bit  gaps;
  bit  do_core_reset;
  bit  do_fab_reset;
  bit  split_lanes;

  function automatic logic [9:0] sample_value(int picture, int stripe, int component, int y, int x);
    logic [63:0] hash;
    hash = 64'(((picture * 8 + stripe) * 4 + component) * 1048576 + y * 2048 + x + 1) * 64'h9e3779b97f4a7c15;
    return hash[41:32];
  endfunction

  // partition models: band after band at the highest rate, and exactly the allowed samples after out_hold
  localparam int OUT_BITS = 11 * LANES + 64;

  logic [5:0][OUT_BITS-1:0] out_at_stripe;
  logic [5:0][OUT_BITS-1:0] out_at_merge;
  logic [5:0]               hold_at_merge;
  logic [5:0]               hold_at_stripe;

  int  bands_sent [6];
  bit  source_idle [6];

  for (genvar stripe = 0; stripe < 6; stripe++) begin : g_model
    logic [LANES-1:0]    luma_valid;
    logic [10*LANES-1:0] luma_data;
    logic [10:0]         luma_x;
    logic [12:0]         luma_y;
    logic [2:0]          luma_pic;
    logic                chroma_valid;
    logic                chroma_cr;
    logic [9:0]          chroma_data;
    logic [9:0]          chroma_x;
    logic [11:0]         chroma_y;
    logic [2:0]          chroma_pic;

    int luma_column;
    int luma_row;
    int chroma_index;
    int band;
    int luma_budget;
    int chroma_budget;
    logic [7:0] hold_history;

    assign out_at_stripe[stripe] = {luma_data, luma_x, luma_y, luma_pic, chroma_cr, chroma_data, chroma_x, chroma_y,
                                    chroma_pic, chroma_valid, luma_valid};

    always @(posedge core_clk) begin
      logic hold;
      int   picture;
      int   y0;
      int   x0;

      // a longer hold path than the merge assumes, to see the overflow check fire
      hold_history <= {hold_history[6:0], hold_at_stripe[stripe]};
      hold = extra_hold == 0 ? hold_at_stripe[stripe] : hold_history[extra_hold-1];

      if (!core_pipe_n) begin
        luma_valid <= '0;
        chroma_valid <= 1'b0;
        luma_column = 0;
        luma_row = 0;
        chroma_index = 0;
        band = 0;
        luma_budget = 16 * LANES;
        chroma_budget = 8 * LANES;
      end else begin
        if (!hold) begin
          luma_budget = 16 * LANES;
          chroma_budget = 8 * LANES;
        end
        picture = (band / 24) % 8;
        y0 = 4 * (band % 8) + 32 * ((band / 8) % 3);
        x0 = 128 * (band % 3);
        source_idle[stripe] = band >= BANDS;

        luma_valid <= '0;
        if (band < BANDS && luma_column < 128 && (!hold || luma_budget > 0) && !(gaps && $urandom_range(7) == 0)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            luma_data[10*lane +: 10] <= sample_value(picture, stripe, 0, y0 + luma_row + lane, x0 + luma_column);
          end
          luma_x <= 11'(x0 + luma_column);
          luma_y <= 13'(y0 + luma_row);
          luma_pic <= 3'(picture);
          luma_valid <= '1;
          // a partition fault for the lane check: one column with only lane 0 valid
          if (split_lanes && stripe == 0 && band == 2 && luma_column == 5) luma_valid <= LANES'(1);
          if (hold) luma_budget -= LANES;
          luma_row += LANES;
          if (luma_row == 4) begin
            luma_row = 0;
            luma_column++;
          end
        end

        // chroma column m: Cb top, Cr top, Cb bottom, Cr bottom
        chroma_valid <= 1'b0;
        if (band < BANDS && chroma_index < 256 && (!hold || chroma_budget > 0) && !(gaps && $urandom_range(5) == 0)) begin
          int column;
          int row;
          int plane;
          column = chroma_index / 4;
          row = (chroma_index / 2) % 2;
          plane = chroma_index % 2;
          chroma_data <= sample_value(picture, stripe, 1 + plane, y0 / 2 + row, x0 / 2 + column);
          chroma_x <= 10'(x0 / 2 + column);
          chroma_y <= 12'(y0 / 2 + row);
          chroma_pic <= 3'(picture);
          chroma_cr <= plane[0];
          chroma_valid <= 1'b1;
          if (hold) chroma_budget--;
          chroma_index++;
        end

        if (luma_column == 128 && chroma_index == 256) begin
          luma_column = 0;
          chroma_index = 0;
          band++;
          bands_sent[stripe] = band;
        end
      end
    end

    alf_top_pipe_chain #(
      .WIDTH(OUT_BITS),
      .RESET_MASK(OUT_BITS'((1 << (LANES + 1)) - 1)),
      .RESET_VALUE('0),
      .STAGES(OUT_SLICES[stripe])
    ) u_out_link (
      .clk(core_clk),
      .rst_n(core_pipe_n),
      .in_data(out_at_stripe[stripe]),
      .out_data(out_at_merge[stripe])
    );

    alf_top_pipe_chain #(
      .WIDTH(1),
      .RESET_MASK(1'b1),
      .RESET_VALUE(1'b1),
      .STAGES(HOLD_SLICES[stripe])
    ) u_hold_link (
      .clk(core_clk),
      .rst_n(core_pipe_n),
      .in_data(hold_at_merge[stripe]),
      .out_data(hold_at_stripe[stripe])
    );
  end

  // unpack the links into the merge's buses
  logic [6*LANES-1:0]  luma_valid;
  logic [60*LANES-1:0] luma_data;
  logic [6*11-1:0]     luma_x;
  logic [6*13-1:0]     luma_y;
  logic [6*3-1:0]      luma_pic;
  logic [5:0]          chroma_valid;
  logic [5:0]          chroma_cr;
  logic [6*10-1:0]     chroma_data;
  logic [6*10-1:0]     chroma_x;
  logic [6*12-1:0]     chroma_y;
  logic [6*3-1:0]      chroma_pic;

  for (genvar stripe = 0; stripe < 6; stripe++) begin : g_unpack
    assign {luma_data[10*LANES*stripe +: 10*LANES], luma_x[11*stripe +: 11], luma_y[13*stripe +: 13],
            luma_pic[3*stripe +: 3], chroma_cr[stripe], chroma_data[10*stripe +: 10], chroma_x[10*stripe +: 10],
            chroma_y[12*stripe +: 12], chroma_pic[3*stripe +: 3], chroma_valid[stripe],
            luma_valid[LANES*stripe +: LANES]} = out_at_merge[stripe];
  end

  logic         fs_valid;
  logic         fs_ready;
  logic [159:0] fs_data;
  logic [27:0]  fs_tag;

  alf_output_merge #(
    .OUT_SLICES(OUT_SLICES),
    .HOLD_SLICES(HOLD_SLICES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_pipe_n),
    .core_rst_early_n(core_early_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_sync_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .luma_valid(luma_valid),
    .luma_data(luma_data),
    .luma_x(luma_x),
    .luma_y(luma_y),
    .luma_pic(luma_pic),
    .chroma_valid(chroma_valid),
    .chroma_cr(chroma_cr),
    .chroma_data(chroma_data),
    .chroma_x(chroma_x),
    .chroma_y(chroma_y),
    .chroma_pic(chroma_pic),
    .hold(hold_at_merge),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_data(fs_data),
    .fs_tag(fs_tag)
  );

  // expected block order of each source, rebuilt from the band sequence
  function automatic logic [27:0] block_tag(int stripe, int component, int band, int block);
    int picture;
    int y0;
    int x0;
    picture = (band / 24) % 8;
    y0 = 4 * (band % 8) + 32 * ((band / 8) % 3);
    x0 = 128 * (band % 3);
    if (component == 0) return {3'(picture), 3'(stripe), 2'd0, 11'(y0 / 4), 9'(x0 / 4 + block)};
    return {3'(picture), 3'(stripe), 2'(component), 11'(y0 / 4), 9'(x0 / 16 + block)};
  endfunction

  function automatic logic [159:0] block_data(logic [27:0] tag);
    logic [159:0] data;
    int picture;
    int stripe;
    int component;
    int row;
    int column;
    picture = tag[27:25];
    stripe = tag[24:22];
    component = tag[21:20];
    row = tag[19:9];
    column = tag[8:0];
    for (int index = 0; index < 16; index++) begin
      if (component == 0) begin
        data[10*index +: 10] = sample_value(picture, stripe, 0, 4 * row + index / 4, 4 * column + index % 4);
      end else begin
        data[10*index +: 10] = sample_value(picture, stripe, component, 2 * row + index / 8, 8 * column + index % 8);
      end
    end
    return data;
  endfunction

  int next_block [18];
  int received = 0;
  int lost = 0;
  int errors = 0;
  int fab_resets = 0;
  int core_reset_fab_edges = 0;
  int fab_low_edges = 0;
  bit waiting = 1'b0;
  logic [187:0] waiting_value;

  always @(posedge fab_clk) begin
    core_reset_fab_edges = core_rst_n ? 0 : core_reset_fab_edges + 1;
    fab_low_edges = fab_rst_n ? 0 : fab_low_edges + 1;
    if (fab_low_edges >= 2 && fs_valid !== 1'b0) begin
      $error("fs_valid high in fabric reset");
      errors++;
    end
    if (core_reset_fab_edges > 3 && fs_valid !== 1'b0) begin
      $error("fs_valid high %0d fab_clk cycles into a core reset", core_reset_fab_edges);
      errors++;
    end
    if (waiting && fab_low_edges == 0 && core_reset_fab_edges == 0 && (fs_valid !== 1'b1 || {fs_tag, fs_data} !== waiting_value)) begin
      $error("fs_ beat withdrawn or changed");
      errors++;
    end
    if (fs_valid === 1'b1 && fs_ready && fab_low_edges == 0) begin
      int source;
      int component;
      int stripe;
      int skipped;
      logic [27:0] want;
      stripe = fs_tag[24:22];
      component = fs_tag[21:20];
      source = 3 * stripe + component;
      skipped = 0;
      want = block_tag(stripe, component, next_block[source] / (component == 0 ? 32 : 8), next_block[source] % (component == 0 ? 32 : 8));
      while (want !== fs_tag && skipped < FIFO_DEPTH && fab_resets > 0) begin
        next_block[source]++;
        skipped++;
        want = block_tag(stripe, component, next_block[source] / (component == 0 ? 32 : 8), next_block[source] % (component == 0 ? 32 : 8));
      end
      lost += skipped;
      if (fs_tag !== want) begin
        $error("beat %0d: tag %h, expected %h from source %0d", received, fs_tag, want, source);
        errors++;
      end else if (fs_data !== block_data(fs_tag)) begin
        $error("beat %0d: tag %h carries %h, expected %h", received, fs_tag, fs_data, block_data(fs_tag));
        errors++;
      end
      next_block[source]++;
      received++;
    end
    waiting = fs_valid === 1'b1 && !fs_ready;
    waiting_value = {fs_tag, fs_data};
    if (errors > 10) $fatal(1, "too many errors");
  end

  // fs_ready patterns
  int fab_cycle = 0;

  always @(posedge fab_clk) begin
    fab_cycle++;
    if (long_stalls) fs_ready <= (fab_cycle / 3000) % 2 == 0 || $urandom_range(9) == 0;
    else if (random_ready) fs_ready <= $urandom_range(2) != 0;
    else fs_ready <= 1'b1;
  end

  function automatic int expected_total();
    return 6 * BANDS * (32 + 2 * 8);
  endfunction

  task automatic wait_idle();
    int quiet;
    int last;
    quiet = 0;
    last = -1;
    while (quiet < 3000) begin
      @(posedge core_clk);
      if (received == last) quiet++;
      else quiet = 0;
      last = received;
    end
  endtask

  initial begin
    random_ready = $test$plusargs("random_ready");
    long_stalls = $test$plusargs("long_stalls");
    gaps = $test$plusargs("gaps");
    do_core_reset = $test$plusargs("core_reset");
    do_fab_reset = $test$plusargs("fab_reset");
    split_lanes = $test$plusargs("split_lanes");
    void'($value$plusargs("extra_hold=%d", extra_hold));

    // both resets fall with an edge, so that the synchronizers clear at once as in silicon
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    if (do_fab_reset) begin
      repeat (3000) @(negedge core_clk);
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      fab_resets++;
      repeat (16) @(negedge fab_clk);
      fab_rst_n = 1'b1;
    end

    if (do_core_reset) begin
      repeat (2500) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (16) @(negedge core_clk);
      // the models restart, so the scoreboard does too
      foreach (next_block[source]) next_block[source] = 0;
      received = 0;
      core_rst_n = 1'b1;
    end

    wait_idle();
    if (received + lost != expected_total()) begin
      $error("%0d beats received and %0d lost of %0d", received, lost, expected_total());
      errors++;
    end
    if (lost > FIFO_DEPTH * fab_resets) begin
      $error("%0d beats lost in %0d fabric resets", lost, fab_resets);
      errors++;
    end
    $display("%0d beats received, %0d lost, %0d fab_clk cycles", received, lost, fab_cycle);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
