`timescale 1ns/1ps

module alf_stripe_tb;

  import alf_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 1000;
  localparam int STALL_LIMIT = 40000;
  localparam int STOP_ERRORS = 5000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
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

  localparam int LANES = $bits(out_luma_valid);

  alf_stripe dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // run settings
  string test;
  int gap_percent = 0;
  int pix_gap_percent = 0;
  int halo_delay = 0;
  int halo_pause_every = 0;
  int halo_pause_cycles = 0;
  int cfg_pause_every = 0;
  int cfg_pause_cycles = 0;
  int passes = 1;
  int none = 0;
  int never = -1;
  bit reset_in_traffic = 1'b0;
  bit check_first_cycle = 1'b0;
  bit measure_rate = 1'b0;
  bit random_hold = 1'b0;
  bit long_hold = 1'b0;

  // sources
  logic restart;
  int pix_count, pix_sent, cfg_count, cfg_sent;
  int halo_w_count, halo_w_sent, halo_e_count, halo_e_sent;
  bit pix_loaded, cfg_loaded, halo_w_loaded, halo_e_loaded;
  bit pix_broken, cfg_broken, halo_w_broken, halo_e_broken;

  assign restart = !rst_n;

  alf_tb_source #(.FILE("pix"), .WIDTH(48), .DIGITS(12), .SALT(11)) u_pix (
    .clk(core_clk), .rst_n(rst_n), .restart(restart),
    .gap_percent(gap_percent + pix_gap_percent), .start_delay(none), .pause_every(none), .pause_at(never),
    .pause_cycles(none), .passes(passes),
    .valid(pix_valid), .data(pix_data), .ready(pix_ready),
    .count(pix_count), .sent(pix_sent), .loaded(pix_loaded), .broken(pix_broken)
  );

  alf_tb_source #(.FILE("cfg"), .WIDTH(72), .DIGITS(18), .SALT(12)) u_cfg (
    .clk(core_clk), .rst_n(rst_n), .restart(restart),
    .gap_percent(gap_percent), .start_delay(none), .pause_every(cfg_pause_every), .pause_at(never),
    .pause_cycles(cfg_pause_cycles), .passes(passes),
    .valid(cfg_valid), .data(cfg_beat), .ready(cfg_ready),
    .count(cfg_count), .sent(cfg_sent), .loaded(cfg_loaded), .broken(cfg_broken)
  );

  alf_tb_source #(.FILE("halo_w"), .WIDTH(48), .DIGITS(12), .SALT(13)) u_halo_w (
    .clk(core_clk), .rst_n(rst_n), .restart(restart),
    .gap_percent(gap_percent), .start_delay(halo_delay), .pause_every(halo_pause_every), .pause_at(never),
    .pause_cycles(halo_pause_cycles), .passes(passes),
    .valid(halo_w_valid), .data(halo_w_data), .ready(halo_w_ready),
    .count(halo_w_count), .sent(halo_w_sent), .loaded(halo_w_loaded), .broken(halo_w_broken)
  );

  alf_tb_source #(.FILE("halo_e"), .WIDTH(48), .DIGITS(12), .SALT(14)) u_halo_e (
    .clk(core_clk), .rst_n(rst_n), .restart(restart),
    .gap_percent(gap_percent), .start_delay(2 * halo_delay), .pause_every(halo_pause_every), .pause_at(never),
    .pause_cycles(halo_pause_cycles), .passes(passes),
    .valid(halo_e_valid), .data(halo_e_data), .ready(halo_e_ready),
    .count(halo_e_count), .sent(halo_e_sent), .loaded(halo_e_loaded), .broken(halo_e_broken)
  );

  // expected output
  word_t meta[$];
  word_t luma_expected[$];
  word_t chroma_expected[$];
  int luma_index = 0;
  int chroma_index = 0;

  longint cycle = 0;
  longint cycle_limit = 0;
  longint last_progress = 0;
  int errors = 0;
  int reported_errors = 10;
  string first_error = "";

  function automatic void error(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= reported_errors) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  int luma_mismatches = 0;
  int chroma_mismatches = 0;

  task automatic finish_run();
    if (luma_mismatches + chroma_mismatches > 0)
      $display("mismatches: %0d of %0d luma and %0d of %0d chroma samples checked", luma_mismatches, luma_index,
               chroma_mismatches, chroma_index);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_error);
      $fatal(1, "alf_stripe_tb failed");
    end
  endtask

  function automatic word_t meta_word(int index);
    return index < meta.size() ? meta[index] : '0;
  endfunction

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

  always @(posedge core_clk) cycle <= cycle + 1;

  // output hold
  int unsigned hold_state;
  int hold_left = 0;

  initial hold_state = seed_of(21);

  always @(posedge core_clk) begin
    if (hold_left > 0) begin
      hold_left <= hold_left - 1;
    end else if (random_hold) begin
      out_hold <= !out_hold;
      hold_left <= out_hold ? 1 + next_random(hold_state) % 60 : next_random(hold_state) % 40;
    end else if (long_hold) begin
      out_hold <= !out_hold;
      hold_left <= out_hold ? 1500 + next_random(hold_state) % 1000 : 2000 + next_random(hold_state) % 1000;
    end
  end

  // output checks
  int low_edges = 0;
  int high_edges = 0;
  bit hold_seen = 1'b0;
  int luma_after_hold = 0;
  int most_luma_after_hold = 0;
  int most_chroma_after_hold = 0;
  int chroma_after_hold = 0;
  bit hold_reported = 1'b0;
  longint rate_start = -1;
  longint rate_end = -1;

  function automatic void take_luma(int lane, logic [9:0] value);
    logic [2:0] pic;
    logic [12:0] y;
    logic [10:0] x;
    logic [9:0] expected;

    y = out_luma_y + 13'(lane);
    if (luma_index >= passes * luma_expected.size()) begin
      error($sformatf("luma sample beyond the %0d expected: pic %0d y %0d x %0d value %0d",
                      passes * luma_expected.size(), out_luma_pic, y, out_luma_x, value));
      return;
    end
    {pic, y, x, expected} = luma_expected[luma_index % luma_expected.size()][36:0];
    if (out_luma_pic !== pic || out_luma_y + 13'(lane) !== y || out_luma_x !== x || value !== expected) begin
      luma_mismatches++;
      error($sformatf("luma sample %0d (lane %0d): got pic %0d y %0d x %0d value %0d, expected pic %0d y %0d x %0d value %0d",
                      luma_index, lane, out_luma_pic, out_luma_y + 13'(lane), out_luma_x, value, pic, y, x, expected));
    end
    luma_index++;
    if (luma_index == luma_expected.size() / 4) rate_start = cycle;
    if (luma_index == 3 * luma_expected.size() / 4) rate_end = cycle;
  endfunction

  function automatic void take_chroma();
    logic [2:0] pic;
    logic cr;
    logic [11:0] y;
    logic [9:0] x;
    logic [9:0] expected;

    if (chroma_index >= passes * chroma_expected.size()) begin
      error($sformatf("chroma sample beyond the %0d expected: pic %0d cr %0d yc %0d xc %0d value %0d",
                      passes * chroma_expected.size(), out_chroma_pic, out_chroma_cr, out_chroma_y, out_chroma_x,
                      out_chroma_data));
      return;
    end
    {pic, cr, y, x, expected} = chroma_expected[chroma_index % chroma_expected.size()][35:0];
    if (out_chroma_pic !== pic || out_chroma_cr !== cr || out_chroma_y !== y || out_chroma_x !== x
        || out_chroma_data !== expected) begin
      chroma_mismatches++;
      error($sformatf("chroma sample %0d: got pic %0d cr %0d yc %0d xc %0d value %0d, expected pic %0d cr %0d yc %0d xc %0d value %0d",
                      chroma_index, out_chroma_pic, out_chroma_cr, out_chroma_y, out_chroma_x, out_chroma_data,
                      pic, cr, y, x, expected));
    end
    chroma_index++;
  endfunction

  always @(posedge core_clk) begin
    int luma_now;

    if (!rst_n) begin
      // the first edge with rst_n low is the one at which the synchronous reset acts, so its outputs are not judged
      low_edges++;
      if (low_edges >= 2) begin
        if (pix_ready !== 1'b0 || cfg_ready !== 1'b0 || halo_w_ready !== 1'b0 || halo_e_ready !== 1'b0)
          error($sformatf("ready high in reset: pix %b cfg %b halo_w %b halo_e %b", pix_ready, cfg_ready,
                          halo_w_ready, halo_e_ready));
        if (out_luma_valid !== '0 || out_chroma_valid !== 1'b0)
          error($sformatf("out_ valid in reset: luma %b chroma %b", out_luma_valid, out_chroma_valid));
      end
    end else begin
      if (low_edges > 0) begin
        luma_index = 0;
        chroma_index = 0;
        rate_start = -1;
        rate_end = -1;
        high_edges = 0;
      end
      low_edges = 0;
      high_edges++;

      // the reset ends at the first edge that samples rst_n high, and the first cycle after it ends at the next
      if (check_first_cycle && high_edges == 2) begin
        if (pix_count > 0 && !(pix_valid && pix_ready))
          error($sformatf("no pix_ transfer in the first cycle after reset (valid %b ready %b)", pix_valid, pix_ready));
        if (cfg_count > 0 && !(cfg_valid && cfg_ready))
          error($sformatf("no cfg_ transfer in the first cycle after reset (valid %b ready %b)", cfg_valid, cfg_ready));
      end
    end

    if (rst_n) begin
      if ($isunknown({out_luma_valid, out_chroma_valid, pix_ready, cfg_ready, halo_w_ready, halo_e_ready}))
        error($sformatf("unknown valid or ready: luma %b chroma %b pix %b cfg %b halo_w %b halo_e %b",
                        out_luma_valid, out_chroma_valid, pix_ready, cfg_ready, halo_w_ready, halo_e_ready));

      luma_now = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (out_luma_valid[lane] === 1'b1) begin
          take_luma(lane, out_luma_data[10*lane +: 10]);
          luma_now++;
        end
      if (out_chroma_valid === 1'b1) take_chroma();

      // samples launched after the partition has seen out_hold
      if (out_hold === 1'b1 && hold_seen) begin
        luma_after_hold += luma_now;
        chroma_after_hold += out_chroma_valid === 1'b1;
        if (luma_after_hold > most_luma_after_hold) most_luma_after_hold = luma_after_hold;
        if (chroma_after_hold > most_chroma_after_hold) most_chroma_after_hold = chroma_after_hold;
        if (!hold_reported && (luma_after_hold > 16 * LANES || chroma_after_hold > 8 * LANES)) begin
          error($sformatf("%0d luma and %0d chroma samples after out_hold was seen high (limits %0d and %0d)",
                          luma_after_hold, chroma_after_hold, 16 * LANES, 8 * LANES));
          hold_reported = 1'b1;
        end
      end else if (out_hold !== 1'b1) begin
        luma_after_hold = 0;
        chroma_after_hold = 0;
        hold_reported = 1'b0;
      end
      hold_seen = out_hold === 1'b1;

      if (luma_now > 0 || out_chroma_valid === 1'b1 || (pix_valid && pix_ready) || (cfg_valid && cfg_ready)
          || (halo_w_valid && halo_w_ready) || (halo_e_valid && halo_e_ready))
        last_progress = cycle;
    end

    if (errors >= STOP_ERRORS) finish_run();
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      error($sformatf("time-out after %0d cycles: luma %0d of %0d, chroma %0d of %0d", cycle, luma_index,
                      luma_expected.size(), chroma_index, chroma_expected.size()));
      finish_run();
    end
    if (rst_n && cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("no transfer and no output for %0d cycles: luma %0d of %0d, chroma %0d of %0d, pix %0d of %0d, cfg %0d of %0d, halo_w %0d of %0d, halo_e %0d of %0d",
                      STALL_LIMIT, luma_index, luma_expected.size(), chroma_index, chroma_expected.size(),
                      pix_sent, pix_count, cfg_sent, cfg_count, halo_w_sent, halo_w_count, halo_e_sent,
                      halo_e_count));
      finish_run();
    end
  end

  // case files
  task automatic load_case();
    string problem;
    int counts[6];
    string names[6];

    if (case_name() == "") begin
      error("no +case=<folder> given");
      finish_run();
    end
    if (read_hex(case_file("meta"), 8, meta, problem) < 0) error(problem);
    else if (meta.size() < META_WORDS) error($sformatf("meta.hex holds %0d words, not %0d", meta.size(), META_WORDS));
    if (read_hex(case_file("luma"), 10, luma_expected, problem) < 0) error(problem);
    if (read_hex(case_file("chroma"), 9, chroma_expected, problem) < 0) error(problem);
    while (!(pix_loaded && cfg_loaded && halo_w_loaded && halo_e_loaded)) #0.1;
    #0.1;
    if (pix_broken || cfg_broken || halo_w_broken || halo_e_broken) error("a case file could not be read");

    names = '{"luma", "chroma", "pix", "cfg", "halo_w", "halo_e"};
    counts = '{luma_expected.size(), chroma_expected.size(), pix_count, cfg_count, halo_w_count, halo_e_count};
    foreach (names[i]) begin
      int word;
      word = i < 2 ? META_LUMA + i : META_PIX + i - 2;
      if (meta_word(word) != counts[i])
        error($sformatf("%s.hex holds %0d values, meta.hex says %0d", names[i], counts[i], meta_word(word)));
    end
    if (meta_word(META_LANES) != 0 && meta_word(META_LANES) != LANES)
      error($sformatf("the case was made for %0d luma lanes, the partition has %0d", meta_word(META_LANES), LANES));
    if (meta_word(META_STRIPE) > 5) error($sformatf("meta.hex names stripe %0d", meta_word(META_STRIPE)));
    if (luma_expected.size() == 0 || chroma_expected.size() == 0) error("the case expects no output");
    if (errors > 0) finish_run();

    stripe_id = meta_word(META_STRIPE);
    $display("case %s: S %0d, stripe %0d, %0d pictures, H %0d, %0d luma and %0d chroma samples, %0d lanes",
             case_name(), meta_word(META_S), stripe_id, meta_word(META_PICTURES), meta_word(META_HEIGHT),
             luma_expected.size(), chroma_expected.size(), LANES);
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "basic";
    void'($value$plusargs("report=%d", reported_errors));
    case (test)
      "basic", "vb_sets", "h224", "heights", "pads", "flat", "many_pictures": ;
      "wide": begin
        pix_gap_percent = 75;
        passes = 2;
      end
      "three": begin
        cfg_pause_every = 40;
        cfg_pause_cycles = 2500;
      end
      "stalls": begin
        gap_percent = 30;
        random_hold = 1'b1;
      end
      "hold_long": long_hold = 1'b1;
      "halo_wait": begin
        halo_delay = 6000;
        halo_pause_every = 40;
        halo_pause_cycles = 2500;
      end
      "max_rate": measure_rate = 1'b1;
      "reset": begin
        reset_in_traffic = 1'b1;
        check_first_cycle = 1'b1;
      end
      default: begin
        error($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase

    load_case();
    cycle_limit = 200000 + 40 * longint'(passes) * (luma_expected.size() + chroma_expected.size())
                + 4 * longint'(halo_delay) + longint'(halo_pause_cycles) * (halo_w_count + halo_e_count)
                  / (halo_pause_every > 0 ? halo_pause_every : 1)
                + longint'(cfg_pause_cycles) * cfg_count / (cfg_pause_every > 0 ? cfg_pause_every : 1);

    // rst_n moves on the falling edge, away from the edge at which the partition samples it
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    last_progress = cycle;

    if (reset_in_traffic) begin
      while (luma_index < luma_expected.size() / 3) @(posedge core_clk);
      @(negedge core_clk);
      rst_n = 1'b0;
      $display("rst_n asserted at cycle %0d, after %0d luma samples, with %0d of %0d pix beats sent", cycle,
               luma_index, pix_sent, pix_count);
      repeat (RESET_CYCLES) @(negedge core_clk);
      rst_n = 1'b1;
      last_progress = cycle;
    end

    while (luma_index != passes * luma_expected.size() || chroma_index != passes * chroma_expected.size())
      @(posedge core_clk);
    $display("all %0d luma and %0d chroma samples out at cycle %0d", luma_index, chroma_index, cycle);
    if (measure_rate) begin
      if (rate_end > rate_start && rate_start >= 0)
        $display("FIGURE luma_per_kcycle %.1f",
                 1000.0 * (3 * luma_expected.size() / 4 - luma_expected.size() / 4) / (rate_end - rate_start));
      else
        error("the luma rate could not be measured");
    end

    if (random_hold || long_hold)
      $display("at most %0d luma and %0d chroma samples came out after out_hold was seen high", most_luma_after_hold,
               most_chroma_after_hold);

    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (pix_sent != pix_count || cfg_sent != cfg_count || halo_w_sent != halo_w_count || halo_e_sent != halo_e_count)
      error($sformatf("input left untaken: pix %0d of %0d, cfg %0d of %0d, halo_w %0d of %0d, halo_e %0d of %0d",
                      pix_sent, pix_count, cfg_sent, cfg_count, halo_w_sent, halo_w_count, halo_e_sent,
                      halo_e_count));
    if (pix_broken || cfg_broken || halo_w_broken || halo_e_broken) error("a source broke the link rules");
    finish_run();
  end

endmodule
