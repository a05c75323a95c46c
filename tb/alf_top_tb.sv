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
  localparam int CORE_RELEASE_EDGES = 8;
  localparam int FAB_RELEASE_LIMIT = 16;
  localparam int CORE_RESET_FAB_EDGES = 1;
  localparam int SAO_BURST = 16;
  localparam int IDLE_FAB_PULSES = 16;
  localparam int OPEN_PICTURES = 6;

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
  int late_stream = -1;
  int late_cycles = 0;
  int ready_percent = 0;
  int edge_resets = 0;
  bit random_ready = 1'b0;
  bit long_ready_stalls = 1'b0;
  bit core_reset_in_traffic = 1'b0;
  bit check_first_cycle = 1'b0;
  bit fab_reset_in_traffic = 1'b0;
  bit short_resets = 1'b0;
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
  real core_period = 1.111;
  real fab_period = FAB_PERIOD;

  initial begin
    real high;

    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // fab_clk gets a few picoseconds of jitter a half period, so that the two clocks never fall into a fixed phase
  initial begin
    int unsigned jitter_state;
    real jitter;

    void'($value$plusargs("fab_period_ns=%f", fab_period));
    jitter_state = seed_of(41);
    #(FAB_OFFSET);
    forever begin
      jitter = (real'(next_random(jitter_state) % 7) - 3.0) / 1000.0;
      #(fab_period / 2 + jitter) fab_clk = 1'b1;
      #(fab_period / 2 - jitter) fab_clk = 1'b0;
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
  bit restart_streams = 1'b0;

  assign restart = !core_rst_n || restart_streams;

  for (genvar k = 0; k < STREAMS; k++) begin : g_stream
    int pause_at;
    int pause_cycles;
    int start_delay;

    assign pause_at = k == stalled_stream ? stall_at : -1;
    assign pause_cycles = k == stalled_stream ? stall_cycles : 0;
    assign start_delay = k == late_stream ? late_cycles : 0;

    alf_tb_source #(.FILE("sao"), .INDEX(k), .WIDTH(48), .DIGITS(12), .SALT(30 + k)) u_source (
      .clk(core_clk), .rst_n(core_rst_n), .restart(restart),
      .gap_percent(gap_percent), .start_delay(start_delay), .pause_every(none), .pause_at(pause_at),
      .pause_cycles(pause_cycles), .passes(1),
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
  bit core_pulsed = 1'b0;
  int sao_burst[STREAMS];
  int sao_longest_burst[STREAMS];
  longint core_released_at = -1;
  realtime core_fell_at = -1.0;

  // a reset that falls in the time step of an edge counts from the next edge, whichever order the two take
  always @(posedge core_clk) begin
    if (!core_rst_n && $realtime != core_fell_at) begin
      // the first edge after the assertion may still show the ready of the cycle before
      core_low_edges++;
      if (core_low_edges >= 2 && sao_ready !== '0) error($sformatf("sao ready %b in core reset", sao_ready));
      core_released_at = -1;
    end else begin
      if (core_low_edges > 0 || core_pulsed) core_released_at = core_cycle;
      core_low_edges = 0;
      core_pulsed = 1'b0;
      if ($isunknown(sao_ready)) error($sformatf("sao ready unknown: %b", sao_ready));

      // ready rises at the eighth edge after the release, so it is first seen at the ninth, and every stream
      // transfers then; the first edge may still show the ready of a pulse's cycle before
      if (core_released_at >= 0 && check_first_cycle) begin
        longint edge_count;
        edge_count = core_cycle - core_released_at + 1;
        if (edge_count >= 2 && edge_count <= CORE_RELEASE_EDGES && sao_ready != '0) begin
          error($sformatf("sao ready %b at edge %0d after the core reset release, before the ready edge %0d",
                          sao_ready, edge_count, CORE_RELEASE_EDGES));
          core_released_at = -1;
        end else if (edge_count == CORE_RELEASE_EDGES + 1) begin
          if ((sao_ready & sao_valid) != {STREAMS{1'b1}})
            error($sformatf("sao ready %b and valid %b at edge %0d after the core reset release, not all transferring",
                            sao_ready, sao_valid, edge_count));
          else
            $display("sao transfers on all streams at edge %0d after the core reset release", edge_count);
          core_released_at = -1;
        end
      end

      if ((sao_valid & sao_ready) != '0) last_progress = core_cycle;
    end

    for (int k = 0; k < STREAMS; k++) begin
      sao_burst[k] = core_rst_n && sao_valid[k] && sao_ready[k] === 1'b1 ? sao_burst[k] + 1 : 0;
      if (sao_burst[k] > sao_longest_burst[k]) sao_longest_burst[k] = sao_burst[k];
    end
    if (errors >= STOP_ERRORS) finish_run();
  end

  // what the other streams do while one stream stands still
  longint stall_from = -1;
  int stall_sent[STREAMS];
  int stall_held[STREAMS];

  always @(posedge core_clk) begin
    if (stalled_stream >= 0 && stall_from < 0 && sao_sent[stalled_stream] == stall_at) begin
      stall_from = core_cycle;
      stall_sent = sao_sent;
    end
    if (stall_from >= 0 && core_cycle - stall_from < stall_cycles)
      for (int k = 0; k < STREAMS; k++)
        if (sao_valid[k] && !sao_ready[k]) stall_held[k]++;
    if (stall_from >= 0 && core_cycle - stall_from == stall_cycles)
      for (int k = 0; k < STREAMS; k++)
        $display("stall of stream %0d: stream %0d sent %0d beats and was held for %0d cycles", stalled_stream, k,
                 sao_sent[k] - stall_sent[k], stall_held[k]);
  end

  // what the other streams sent before the late one started
  bit late_reported = 1'b0;

  always @(posedge core_clk)
    if (late_stream >= 0 && !late_reported && sao_sent[late_stream] > 0) begin
      late_reported = 1'b1;
      $display("stream %0d starts at core cycle %0d; streams 0 to 5 had sent %0d %0d %0d %0d %0d %0d beats",
               late_stream, core_cycle, sao_sent[0], sao_sent[1], sao_sent[2], sao_sent[3], sao_sent[4], sao_sent[5]);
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
    end else if (ready_percent > 0) begin
      fs_ready <= next_random(ready_state) % 100 < ready_percent;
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

  // open pictures on fs_
  // beats of one stripe and component come in the order of the filtering, so a beat is taken to the picture that
  // its stripe and component have reached, and a picture is open from its first beat to its last
  localparam int PARTS = 3 * STREAMS;

  int picture_count = 0;
  int number_uses[8];
  int picture_number[$];
  int picture_generation[$];
  int picture_total[$];
  int part_total[];
  int part_seen[];
  int picture_seen[];
  bit picture_closed[];
  int part_picture[PARTS];
  bit part_tag_seen[longint];
  int open_count = 0;
  int open_peak = 0;
  int open_reported = OPEN_PICTURES;

  function automatic void clear_open_pictures();
    part_tag_seen.delete();
    foreach (part_seen[i]) part_seen[i] = 0;
    foreach (picture_seen[j]) begin
      picture_seen[j] = 0;
      picture_closed[j] = 1'b0;
    end
    foreach (part_picture[part]) part_picture[part] = 0;
    open_count = 0;
  endfunction

  function automatic void close_picture(int index);
    if (picture_seen[index] > 0 && !picture_closed[index]) open_count--;
    picture_closed[index] = 1'b1;
  endfunction

  function automatic void track_beat(logic [27:0] tag);
    int part;
    int index;
    int oldest;

    if (tag[24:22] >= STREAMS || tag[21:20] == 2'd3) return;
    part = 3 * tag[24:22] + tag[21:20];

    // a tag that the picture already had belongs to a later one, as after beats lost in a fabric reset
    index = part_picture[part];
    while (index < picture_count && (part_seen[index * PARTS + part] == part_total[index * PARTS + part]
                                     || part_tag_seen.exists(longint'(index) << 25 | longint'(tag[24:0]))))
      index++;
    part_picture[part] = index;
    if (index == picture_count) begin
      error($sformatf("fs_ beat %s after the last picture of its stripe and component", tag_text(tag)));
      return;
    end
    part_tag_seen[longint'(index) << 25 | longint'(tag[24:0])] = 1'b1;
    part_seen[index * PARTS + part]++;

    if (tag[27:25] != picture_number[index])
      error($sformatf("fs_ beat %s in the place of picture %0d of the case, which is numbered %0d", tag_text(tag),
                      index, picture_number[index]));
    for (int j = 0; j < index; j++)
      if (picture_number[j] == tag[27:25] && picture_seen[j] > 0 && !picture_closed[j]) begin
        error($sformatf("fs_ beat %s of picture %0d of the case while picture %0d with the same number is open",
                        tag_text(tag), index, j));
        break;
      end

    if (picture_seen[index] == 0) open_count++;
    picture_seen[index]++;
    if (open_count > open_peak) open_peak = open_count;
    if (open_count > open_reported) begin
      error($sformatf("%0d pictures open on fs_, more than %0d", open_count, OPEN_PICTURES));
      open_reported = open_count;
    end
    if (picture_seen[index] == picture_total[index]) close_picture(index);

    // every stripe and component past a picture closes it, even with beats missing
    oldest = picture_count;
    foreach (part_picture[other])
      if (part_picture[other] < oldest) oldest = part_picture[other];
    for (int j = 0; j < oldest; j++) close_picture(j);
  endfunction

  function automatic void clear_store();
    clear_open_pictures();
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
  int fs_burst = 0;
  int fs_longest_burst = 0;
  realtime core_fall_time = -1.0;
  realtime fab_edge_time = 0.0;

  always @(negedge core_rst_n) core_fall_time = $realtime;

  always @(posedge fab_clk) begin
    bit transfer;
    bit core_fell;

    // a core reset empties the FIFO from the first fab_clk edge after its fall, however short it is, and a
    // fall in the time step of the edge before may have acted there already
    transfer = 1'b0;
    core_fell = core_fall_time >= fab_edge_time;

    // as on the core side, an edge in the time step of the fall does not count
    core_reset_fab_edges = core_rst_n || $realtime == core_fell_at ? 0 : core_reset_fab_edges + 1;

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
      if (waiting_beat && core_reset_fab_edges == 0 && !core_fell
          && (fs_valid !== 1'b1 || {fs_tag, fs_data} !== waiting_value))
        error($sformatf("fs_ withdrew or changed a beat that was waiting for fs_ready (tag %h)", waiting_value[187:160]));

      transfer = fs_valid === 1'b1 && fs_ready;
      if (transfer) begin
        if (fab_released_at >= 0 && fab_cycle - fab_released_at > FAB_RELEASE_LIMIT)
          error($sformatf("first fs_ beat %0d fab_clk cycles after the fabric reset release, limit %0d",
                          fab_cycle - fab_released_at, FAB_RELEASE_LIMIT));
        else if (fab_released_at >= 0)
          $display("first fs_ beat %0d fab_clk cycles after the fabric reset release", fab_cycle - fab_released_at);
        fab_released_at = -1;
        track_beat(fs_tag);
        place_beat(fs_tag, fs_data);
        last_progress = core_cycle;
      end else if (fab_released_at >= 0 && fab_cycle - fab_released_at > FAB_RELEASE_LIMIT) begin
        error($sformatf("no fs_ beat within %0d fab_clk cycles of the fabric reset release", FAB_RELEASE_LIMIT));
        fab_released_at = -1;
      end
      waiting_beat = fs_valid === 1'b1 && !fs_ready && !core_fell;
      waiting_value = {fs_tag, fs_data};
    end
    fab_edge_time = $realtime;
    fs_burst = transfer ? fs_burst + 1 : 0;
    if (fs_burst > fs_longest_burst) fs_longest_burst = fs_burst;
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
    int part_count[int];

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

    // fs.hex holds the pictures one after another, and the numbers of consecutive pictures differ
    foreach (fs_expected[i]) begin
      logic [27:0] tag;
      logic [35:0] key;
      int part;

      tag = fs_expected[i][187:160];
      if (picture_count == 0 || tag[27:25] != picture_number[picture_count - 1]) begin
        picture_number.push_back(tag[27:25]);
        picture_generation.push_back(number_uses[tag[27:25]]++);
        picture_total.push_back(0);
        picture_count++;
      end
      key = {8'(picture_generation[picture_count - 1]), tag};
      if (expected_data.exists(key)) error($sformatf("fs.hex holds tag %h twice in one picture", tag));
      expected_data[key] = fs_expected[i][159:0];
      picture_total[picture_count - 1]++;
      if (tag[24:22] < STREAMS && tag[21:20] != 2'd3) begin
        part = (picture_count - 1) * PARTS + 3 * tag[24:22] + tag[21:20];
        part_count[part] = part_count.exists(part) ? part_count[part] + 1 : 1;
      end
      if (tag[21:20] == 2'd0 && tag[24:22] < STREAMS) luma_beats[tag[24:22]]++;
      if (tag[21:20] == 2'd3 || tag[24:22] >= STREAMS) error($sformatf("fs.hex holds a bad tag %h", tag));
    end
    for (int j = 0; j < picture_count; j++)
      picture_beats[{8'(picture_generation[j]), 3'(picture_number[j])}] = picture_total[j];
    if (fs_expected.size() == 0) error("the case expects no fs_ beat");
    if (errors > 0) finish_run();

    part_total = new[picture_count * PARTS];
    part_seen = new[picture_count * PARTS];
    picture_seen = new[picture_count];
    picture_closed = new[picture_count];
    foreach (part_count[i]) part_total[i] = part_count[i];
    if (picture_count != meta_word(META_PICTURES))
      error($sformatf("fs.hex holds %0d pictures, meta.hex says %0d", picture_count, meta_word(META_PICTURES)));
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
    fab_release_check = 1'b0;
    last_progress = core_cycle;
  endtask

  // a core_rst_n pulse between two core_clk edges: no edge samples it, the streams restart at
  // the next edge, and a beat at the first fab_clk edge after it still belongs to the old store
  task automatic apply_short_core_reset();
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b0;
    #0.2 core_rst_n = 1'b1;
    core_pulsed = 1'b1;
    $display("core_rst_n pulsed at core cycle %0d, %0d of %0d fs_ beats in", core_cycle, received_count,
             fs_expected.size());
    restart_streams = 1'b1;
    @(posedge core_clk);
    #0.01 restart_streams = 1'b0;
    @(posedge fab_clk);
    #0.01 clear_store();
    last_progress = core_cycle;
  endtask

  // core_rst_n falls in the time step of a core_clk edge and rises at a random time 1 to 10 cycles later, and a
  // beat at the first fab_clk edge after the fall still belongs to the old store, even after the release
  task automatic apply_edge_core_reset(ref int unsigned state);
    longint fab_cycle_at_fall;
    int low_cycles;

    @(posedge core_clk);
    core_fell_at = $realtime;
    core_rst_n = 1'b0;
    fab_cycle_at_fall = fab_cycle;
    low_cycles = 1 + next_random(state) % 10;
    $display("core_rst_n asserted at the core_clk edge of cycle %0d for %0d cycles, %0d of %0d fs_ beats in", core_cycle,
             low_cycles, received_count, fs_expected.size());
    repeat (low_cycles) @(posedge core_clk);
    #(real'(1 + next_random(state) % (int'(core_period * 1000.0) - 1)) / 1000.0);
    if (fab_cycle == fab_cycle_at_fall) begin
      core_rst_n = 1'b1;
      @(posedge fab_clk);
      #0.01 clear_store();
    end else begin
      clear_store();
      core_rst_n = 1'b1;
    end
    last_progress = core_cycle;
  endtask

  // fab_rst_n pulses shorter than a fab_clk cycle once the traffic is over: the FIFO is empty, so no beat may
  // follow, though the read half's copy of the write pointer may be stale when it leaves reset
  task automatic apply_idle_fab_pulses(int count);
    int unsigned pulse_state;
    int received_before;

    pulse_state = seed_of(61);
    received_before = received_count;
    for (int pulse = 0; pulse < count; pulse++) begin
      @(posedge core_clk);
      #(0.02 + real'(next_random(pulse_state) % 1000) / 1000.0);
      fab_rst_n = 1'b0;
      #(0.05 + real'(next_random(pulse_state) % 500) / 1000.0);
      fab_rst_n = 1'b1;
      repeat (40) @(posedge fab_clk);
    end
    $display("%0d fab_rst_n pulses shorter than a cycle after the traffic, %0d fs_ beats after them", count,
             received_count - received_before);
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
      "resets": begin
        core_reset_in_traffic = 1'b1;
        check_first_cycle = 1'b1;
        fab_reset_in_traffic = 1'b1;
        short_resets = 1'b1;
      end
      "stream_stall": stalled_stream = 2;
      "drift": begin
        late_stream = 5;
        late_cycles = 24000;
      end
      "drift_random": begin
        gap_percent = 5;
        ready_percent = 95;
      end
      "edge_resets": begin
        edge_resets = 40;
        ready_percent = 85;
        check_first_cycle = 1'b1;
      end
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
    cycle_limit = 300000 + 20 * longint'(fs_expected.size()) * 16 / STREAMS + longint'(stall_cycles) + longint'(late_cycles)
                  + 4000 * longint'(edge_resets);

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    last_progress = core_cycle;

    if (core_reset_in_traffic) begin
      while (received_count < fs_expected.size() / 3) @(posedge core_clk);
      apply_core_reset();
    end
    if (short_resets) begin
      while (received_count < fs_expected.size() / 3) @(posedge core_clk);
      apply_short_core_reset();
    end
    if (fab_reset_in_traffic) begin
      while (received_count < fs_expected.size() / 3) @(posedge core_clk);
      apply_fab_reset();
    end
    if (edge_resets > 0) begin
      int unsigned reset_state;
      reset_state = seed_of(71);
      // each reset falls once 40 to 160 beats are in, so that the merge is writing the FIFO when it comes
      for (int reset = 0; reset < edge_resets; reset++) begin
        int target;
        target = 40 + next_random(reset_state) % 121;
        while (received_count < target) @(posedge core_clk);
        apply_edge_core_reset(reset_state);
      end
      $display("%0d core resets at core_clk edges", edge_resets);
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
    if (short_resets) apply_idle_fab_pulses(IDLE_FAB_PULSES);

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

    $display("at most %0d pictures open on fs_ at once", open_peak);
    $display("longest bursts: fs_ %0d beats, sao %0d %0d %0d %0d %0d %0d beats", fs_longest_burst, sao_longest_burst[0],
             sao_longest_burst[1], sao_longest_burst[2], sao_longest_burst[3], sao_longest_burst[4],
             sao_longest_burst[5]);
    // the spine slices pass a beat every cycle, so a stream without gaps must show a burst
    for (int k = 0; k < STREAMS; k++)
      if (gap_percent == 0 && sao_longest_burst[k] < SAO_BURST)
        error($sformatf("stream %0d never transferred %0d beats in as many cycles", k, SAO_BURST));
    if (long_ready_stalls && fs_longest_burst < FIFO_DEPTH)
      error($sformatf("fs_ never carried %0d beats in as many fab_clk cycles, so the FIFO does not drain at full rate",
                      FIFO_DEPTH));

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
