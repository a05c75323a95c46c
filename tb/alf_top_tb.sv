`timescale 1ns/1ps

module alf_top_tb;

  import alf_tb_pkg::*;

  localparam int STREAMS = 6;
  localparam real FAB_PERIOD = 1.25;
  localparam real FAB_OFFSET = 0.377;
  localparam int RESET_CYCLES = 16;
  localparam int STOP_ERRORS = 5000;
  localparam int STALL_LIMIT = 60000;
  localparam int QUIET_CYCLES = 4000;
  localparam int DRAIN_CYCLES = 1000;

  // interface figures that the bench relies on
  localparam int FIFO_DEPTH = 8;
  localparam int CORE_RELEASE_LIMIT = 16;
  localparam int FAB_RELEASE_LIMIT = 16;
  localparam int CORE_RESET_FAB_EDGES = 3;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [25:0] scan_in = '0;
  logic [25:0] scan_out;

  logic [47:0] sao_data[STREAMS];
  logic [STREAMS-1:0] sao_valid;
  logic [STREAMS-1:0] sao_ready;
  logic [159:0] fs_data;
  logic [27:0] fs_tag;
  logic fs_valid;
  logic fs_ready = 1'b0;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test;
  int gap_percent = 0;
  int none = 0;
  int never = -1;
  int stalled_stream = -1;
  int stall_at = -1;
  int stall_cycles = 0;
  bit random_ready = 1'b0;
  bit long_ready_stalls = 1'b0;
  bit core_reset_in_traffic = 1'b0;
  bit check_first_cycle = 1'b0;
  bit fab_reset_in_traffic = 1'b0;
  bit measure_rate = 1'b0;

  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint cycle_limit = 0;
  longint last_progress = 0;
  int errors = 0;
  int reported_errors = 10;
  string first_error = "";

  function automatic void error(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= reported_errors) $display("ERROR core cycle %0d: %s", core_cycle, text);
  endfunction

  int data_mismatches = 0;

  task automatic finish_run();
    if (data_mismatches > 0) $display("mismatches: %0d fs_ beats with wrong samples", data_mismatches);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_error);
      $fatal(1, "alf_top_tb failed");
    end
  endtask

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

  // fab_clk gets a few picoseconds of jitter a half period, so that the two clocks never fall into a fixed phase
  initial begin
    int unsigned jitter_state;
    real jitter;

    jitter_state = seed_of(41);
    #(FAB_OFFSET);
    forever begin
      jitter = (real'(next_random(jitter_state) % 7) - 3.0) / 1000.0;
      #(FAB_PERIOD / 2 + jitter) fab_clk = 1'b1;
      #(FAB_PERIOD / 2 - jitter) fab_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

  // input streams
  int sao_count[STREAMS];
  int sao_sent[STREAMS];
  bit [STREAMS-1:0] sao_loaded;
  bit [STREAMS-1:0] sao_broken;
  logic restart;

  assign restart = !core_rst_n;

  for (genvar k = 0; k < STREAMS; k++) begin : g_stream
    int pause_at;
    int pause_cycles;

    assign pause_at = k == stalled_stream ? stall_at : -1;
    assign pause_cycles = k == stalled_stream ? stall_cycles : 0;

    alf_tb_source #(.FILE("sao"), .INDEX(k), .WIDTH(48), .DIGITS(12), .SALT(30 + k)) u_source (
      .clk(core_clk), .rst_n(core_rst_n), .restart(restart),
      .gap_percent(gap_percent), .start_delay(none), .pause_every(none), .pause_at(pause_at),
      .pause_cycles(pause_cycles),
      .valid(sao_valid[k]), .data(sao_data[k]), .ready(sao_ready[k]),
      .count(sao_count[k]), .sent(sao_sent[k]), .loaded(sao_loaded[k]), .broken(sao_broken[k])
    );
  end

  function automatic bit streams_done();
    for (int k = 0; k < STREAMS; k++)
      if (sao_sent[k] != sao_count[k]) return 1'b0;
    return 1'b1;
  endfunction

  // core side checks
  int core_low_edges = 0;
  longint core_released_at = -1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the first edge after the assertion may still show the ready of the cycle before
      core_low_edges++;
      if (core_low_edges >= 2 && sao_ready !== '0) error($sformatf("sao ready %b in core reset", sao_ready));
      core_released_at = -1;
    end else begin
      if (core_low_edges > 0) core_released_at = core_cycle;
      core_low_edges = 0;
      if ($isunknown(sao_ready)) error($sformatf("sao ready unknown: %b", sao_ready));

      // the first cycle with any ready after a release ends the synchronized reset
      if (core_released_at >= 0 && check_first_cycle) begin
        if (sao_ready != '0) begin
          if ((sao_ready & sao_valid) != {STREAMS{1'b1}})
            error($sformatf("after core reset, sao ready %b and valid %b in the first cycle with a ready",
                            sao_ready, sao_valid));
          else
            $display("sao transfers on all streams %0d core_clk cycles after the core reset release",
                     core_cycle - core_released_at);
          core_released_at = -1;
        end else if (core_cycle - core_released_at >= CORE_RELEASE_LIMIT) begin
          error($sformatf("no sao ready within %0d cycles of the core reset release", CORE_RELEASE_LIMIT));
          core_released_at = -1;
        end
      end

      if ((sao_valid & sao_ready) != '0) last_progress = core_cycle;
    end
    if (errors >= STOP_ERRORS) finish_run();
  end

  // fabric output
  int unsigned ready_state;
  int ready_left = 0;
  bit force_ready = 1'b0;
  bit hold_ready = 1'b0;

  initial ready_state = seed_of(51);

  always @(posedge fab_clk) begin
    if (force_ready) begin
      fs_ready <= 1'b1;
    end else if (hold_ready) begin
      fs_ready <= 1'b0;
    end else if (ready_left > 0) begin
      ready_left <= ready_left - 1;
    end else if (random_ready) begin
      fs_ready <= !fs_ready;
      ready_left <= next_random(ready_state) % (fs_ready ? 6 : 10);
    end else if (long_ready_stalls) begin
      fs_ready <= !fs_ready;
      ready_left <= fs_ready ? 800 + next_random(ready_state) % 400 : 1500 + next_random(ready_state) % 1000;
    end else begin
      fs_ready <= 1'b1;
    end
  end

  // expected frame store, keyed by {generation, tag}: a tag comes once for each picture that reuses its number
  word_t fs_expected[$];
  logic [159:0] expected_data[logic [35:0]];
  int tag_uses[logic [27:0]];
  int picture_beats[logic [10:0]];
  int luma_beats[STREAMS];

  bit received[logic [35:0]];
  int picture_left[logic [10:0]];
  int generation[8];
  int received_count = 0;
  int stripe_luma[STREAMS];
  longint rate_start[STREAMS];
  longint rate_end[STREAMS];

  function automatic string tag_text(logic [27:0] tag);
    return $sformatf("pic %0d stripe %0d comp %0d row %0d col %0d", tag[27:25], tag[24:22], tag[21:20],
                     tag[19:9], tag[8:0]);
  endfunction

  function automatic void clear_store();
    received.delete();
    picture_left = picture_beats;
    for (int p = 0; p < 8; p++) generation[p] = 0;
    received_count = 0;
    for (int k = 0; k < STREAMS; k++) begin
      stripe_luma[k] = 0;
      rate_start[k] = -1;
      rate_end[k] = -1;
    end
  endfunction

  function automatic void place_beat(logic [27:0] tag, logic [159:0] data);
    logic [2:0] picture;
    logic [35:0] key;
    int stripe;

    picture = tag[27:25];
    key = {8'(generation[picture]), tag};
    if (!expected_data.exists(key)) begin
      error($sformatf("fs_ beat with an unexpected tag %h (%s)", tag, tag_text(tag)));
      return;
    end
    if (received.exists(key)) begin
      error($sformatf("fs_ beat with tag %h (%s) came twice", tag, tag_text(tag)));
      return;
    end
    received[key] = 1'b1;
    received_count++;
    if (data !== expected_data[key]) begin
      int sample;
      data_mismatches++;
      for (sample = 0; sample < 16; sample++)
        if (data[10*sample +: 10] !== expected_data[key][10*sample +: 10]) break;
      error($sformatf("fs_ beat %s: sample %0d is %0d, expected %0d (data %h, expected %h)", tag_text(tag),
                      sample, data[10*sample +: 10], expected_data[key][10*sample +: 10], data, expected_data[key]));
    end

    stripe = tag[24:22];
    if (tag[21:20] == 2'd0 && stripe < STREAMS) begin
      stripe_luma[stripe]++;
      if (stripe_luma[stripe] == luma_beats[stripe] / 4) rate_start[stripe] = core_cycle;
      if (stripe_luma[stripe] == 3 * luma_beats[stripe] / 4) rate_end[stripe] = core_cycle;
    end

    // a picture's buffer is released once all its beats are in, and its number may then be reused
    picture_left[{8'(generation[picture]), picture}]--;
    if (picture_left[{8'(generation[picture]), picture}] == 0) generation[picture]++;
  endfunction

  // fabric side checks
  int fab_low_edges = 0;
  int core_reset_fab_edges = 0;
  longint fab_released_at = -1;
  bit fab_release_check = 1'b0;
  bit waiting_beat = 1'b0;
  logic [187:0] waiting_value;
  int fab_resets = 0;

  always @(posedge fab_clk) begin
    bit transfer;

    transfer = 1'b0;
    core_reset_fab_edges = core_rst_n ? 0 : core_reset_fab_edges + 1;

    if (!fab_rst_n) begin
      fab_low_edges++;
      if (fab_low_edges >= 2 && fs_valid !== 1'b0) error("fs_valid high in fabric reset");
      waiting_beat = 1'b0;
      fab_released_at = -1;
    end else begin
      if (fab_low_edges > 0 && fab_release_check) fab_released_at = fab_cycle;
      fab_low_edges = 0;
      if ($isunknown(fs_valid)) error("fs_valid unknown");

      if (core_reset_fab_edges > CORE_RESET_FAB_EDGES && fs_valid !== 1'b0)
        error($sformatf("fs_valid high %0d fab_clk cycles into a core reset", core_reset_fab_edges));

      // link rule on fs_
      if (waiting_beat && core_reset_fab_edges == 0 && (fs_valid !== 1'b1 || {fs_tag, fs_data} !== waiting_value))
        error($sformatf("fs_ withdrew or changed a beat that was waiting for fs_ready (tag %h)", waiting_value[187:160]));

      transfer = fs_valid === 1'b1 && fs_ready;
      if (transfer) begin
        if (fab_released_at >= 0 && fab_cycle - fab_released_at > FAB_RELEASE_LIMIT)
          error($sformatf("first fs_ beat %0d fab_clk cycles after the fabric reset release, limit %0d",
                          fab_cycle - fab_released_at, FAB_RELEASE_LIMIT));
        else if (fab_released_at >= 0)
          $display("first fs_ beat %0d fab_clk cycles after the fabric reset release", fab_cycle - fab_released_at);
        fab_released_at = -1;
        place_beat(fs_tag, fs_data);
        last_progress = core_cycle;
      end else if (fab_released_at >= 0 && fab_cycle - fab_released_at > FAB_RELEASE_LIMIT) begin
        error($sformatf("no fs_ beat within %0d fab_clk cycles of the fabric reset release", FAB_RELEASE_LIMIT));
        fab_released_at = -1;
      end
      waiting_beat = fs_valid === 1'b1 && !fs_ready;
      waiting_value = {fs_tag, fs_data};
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle_limit > 0 && core_cycle > cycle_limit) begin
      error($sformatf("time-out after %0d core_clk cycles: %0d of %0d fs_ beats", core_cycle, received_count,
                      fs_expected.size()));
      finish_run();
    end
    if (core_rst_n && fab_rst_n && core_cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("no transfer for %0d core_clk cycles: %0d of %0d fs_ beats, sao sent %0d %0d %0d %0d %0d %0d",
                      STALL_LIMIT, received_count, fs_expected.size(), sao_sent[0], sao_sent[1], sao_sent[2],
                      sao_sent[3], sao_sent[4], sao_sent[5]));
      finish_run();
    end
  end

  // case files
  word_t meta[$];

  function automatic word_t meta_word(int index);
    return index < meta.size() ? meta[index] : '0;
  endfunction

  task automatic load_case();
    string problem;

    if (case_name() == "") begin
      error("no +case=<folder> given");
      finish_run();
    end
    if (read_hex(case_file("meta"), 8, meta, problem) < 0) error(problem);
    else if (meta.size() < META_WORDS) error($sformatf("meta.hex holds %0d words, not %0d", meta.size(), META_WORDS));
    if (read_hex(case_file("fs"), 47, fs_expected, problem) < 0) error(problem);
    while (sao_loaded != '1) #0.1;
    #0.1;
    if (sao_broken != '0) error("a stream file could not be read");

    for (int k = 0; k < STREAMS; k++) begin
      if (meta_word(META_SAO + k) != sao_count[k])
        error($sformatf("sao%0d.hex holds %0d beats, meta.hex says %0d", k, sao_count[k], meta_word(META_SAO + k)));
      luma_beats[k] = 0;
    end
    if (meta_word(META_FS) != fs_expected.size())
      error($sformatf("fs.hex holds %0d beats, meta.hex says %0d", fs_expected.size(), meta_word(META_FS)));

    foreach (fs_expected[i]) begin
      logic [27:0] tag;
      logic [35:0] key;
      int uses;

      tag = fs_expected[i][187:160];
      uses = tag_uses.exists(tag) ? tag_uses[tag] : 0;
      tag_uses[tag] = uses + 1;
      key = {8'(uses), tag};
      expected_data[key] = fs_expected[i][159:0];
      if (picture_beats.exists({8'(uses), tag[27:25]})) picture_beats[{8'(uses), tag[27:25]}]++;
      else picture_beats[{8'(uses), tag[27:25]}] = 1;
      if (tag[21:20] == 2'd0 && tag[24:22] < STREAMS) luma_beats[tag[24:22]]++;
      if (tag[21:20] == 2'd3 || tag[24:22] >= STREAMS) error($sformatf("fs.hex holds a bad tag %h", tag));
    end
    if (fs_expected.size() == 0) error("the case expects no fs_ beat");
    if (errors > 0) finish_run();

    clear_store();
    $display("case %s: S %0d, %0d pictures, H %0d, %0d fs_ beats, sao beats %0d %0d %0d %0d %0d %0d", case_name(),
             meta_word(META_S), meta_word(META_PICTURES), meta_word(META_HEIGHT), fs_expected.size(), sao_count[0],
             sao_count[1], sao_count[2], sao_count[3], sao_count[4], sao_count[5]);
  endtask

  function automatic int missing_beats();
    int missing;
    missing = 0;
    foreach (expected_data[key])
      if (!received.exists(key)) begin
        if (missing < 4) $display("missing fs_ beat: generation %0d, %s", key[35:28], tag_text(key[27:0]));
        missing++;
      end
    return missing;
  endfunction

  // resets are moved on a falling edge, away from the edges that sample them
  task automatic apply_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("core_rst_n asserted at core cycle %0d, %0d of %0d fs_ beats in", core_cycle, received_count,
             fs_expected.size());
    repeat (RESET_CYCLES) @(negedge core_clk);
    clear_store();
    core_rst_n = 1'b1;
    last_progress = core_cycle;
  endtask

  // fs_ready is held low first, so that the FIFO is full when the reset hits it
  task automatic apply_fab_reset();
    hold_ready = 1'b1;
    repeat (200) @(negedge fab_clk);
    fab_rst_n = 1'b0;
    hold_ready = 1'b0;
    $display("fab_rst_n asserted at core cycle %0d, %0d of %0d fs_ beats in", core_cycle, received_count,
             fs_expected.size());
    repeat (RESET_CYCLES) @(negedge fab_clk);
    force_ready = 1'b1;
    fab_release_check = 1'b1;
    fab_rst_n = 1'b1;
    fab_resets++;
    repeat (FAB_RELEASE_LIMIT + 2) @(negedge fab_clk);
    force_ready = 1'b0;
    last_progress = core_cycle;
  endtask

  // run
  initial begin
    int missing;
    real lowest;

    if (!$value$plusargs("test=%s", test)) test = "basic";
    void'($value$plusargs("report=%d", reported_errors));
    case (test)
      "basic", "heights", "many_pictures": ;
      "workload": measure_rate = 1'b1;
      "fs_random": begin
        random_ready = 1'b1;
        gap_percent = 20;
      end
      "fs_long": long_ready_stalls = 1'b1;
      "core_reset": begin
        core_reset_in_traffic = 1'b1;
        check_first_cycle = 1'b1;
      end
      "fab_reset": fab_reset_in_traffic = 1'b1;
      "stream_stall": stalled_stream = 2;
      default: begin
        error($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase

    // both resets fall after time zero, so that every asynchronous reset sees an edge
    #0.05;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    load_case();
    if (stalled_stream >= 0) begin
      stall_at = sao_count[stalled_stream] / 3;
      stall_cycles = 10000;
    end
    cycle_limit = 300000 + 20 * longint'(fs_expected.size()) * 16 / STREAMS + longint'(stall_cycles);

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    last_progress = core_cycle;

    if (core_reset_in_traffic) begin
      while (received_count < fs_expected.size() / 3) @(posedge core_clk);
      apply_core_reset();
    end
    if (fab_reset_in_traffic) begin
      while (received_count < fs_expected.size() / 3) @(posedge core_clk);
      apply_fab_reset();
    end

    // end of traffic: every beat in, or quiet where a fabric reset may have lost some
    while (!streams_done()) @(posedge core_clk);
    begin
      longint quiet_from;
      int seen;
      quiet_from = core_cycle;
      seen = received_count;
      while (core_cycle - quiet_from < QUIET_CYCLES && !(fab_resets == 0 && received_count == fs_expected.size())) begin
        @(posedge core_clk);
        if (received_count != seen) quiet_from = core_cycle;
        seen = received_count;
      end
    end
    $display("%0d of %0d fs_ beats in at core cycle %0d", received_count, fs_expected.size(), core_cycle);

    if (measure_rate) begin
      lowest = -1;
      for (int k = 0; k < STREAMS; k++) begin
        real rate;
        if (rate_start[k] < 0 || rate_end[k] <= rate_start[k]) begin
          error($sformatf("the luma rate of stripe %0d could not be measured", k));
          continue;
        end
        rate = 16000.0 * (3 * luma_beats[k] / 4 - luma_beats[k] / 4) / (rate_end[k] - rate_start[k]);
        $display("stripe %0d: %.1f luma samples per 1,000 core_clk cycles", k, rate);
        if (lowest < 0 || rate < lowest) lowest = rate;
      end
      if (lowest >= 0) $display("FIGURE luma_per_kcycle %.1f", lowest);
    end

    repeat (DRAIN_CYCLES) @(posedge core_clk);
    missing = missing_beats();
    if (fab_resets == 0 && missing > 0)
      error($sformatf("%0d of %0d fs_ beats never came", missing, fs_expected.size()));
    if (fab_resets > 0 && missing > fab_resets * FIFO_DEPTH)
      error($sformatf("%0d fs_ beats lost in a fabric reset, more than the FIFO depth %0d", missing, FIFO_DEPTH));
    if (fab_resets > 0) $display("%0d fs_ beats lost in the fabric reset", missing);
    if (sao_broken != '0) error("a stream source broke the link rules");
    finish_run();
  end

endmodule
