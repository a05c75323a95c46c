`timescale 1ns/1ps

module alf_lb_column_tb;

  localparam int LANES = alf_pkg::LUMA_LANES;
  localparam int BEAT_CYCLES = 4 / LANES;
  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_COLUMNS = 1 << 18;

  logic clk = 1'b0;
  logic rst_n;
  bit armed = 1'b0;

  always #0.556 clk = !clk;

  logic [47:0] pix_data;
  logic pix_valid;
  logic pix_ready;
  logic [7:0] cfg_addr;
  logic [63:0] cfg_data;
  logic cfg_valid;
  logic cfg_ready;
  logic [47:0] halo_w_data;
  logic halo_w_valid;
  logic halo_w_ready;
  logic [47:0] halo_e_data;
  logic halo_e_valid;
  logic halo_e_ready;
  logic [LANES-1:0] out_luma_valid;
  logic [10*LANES-1:0] out_luma_data;
  logic [10:0] out_luma_x;
  logic [12:0] out_luma_y;
  logic [2:0] out_luma_pic;
  logic out_chroma_valid;
  logic out_chroma_cr;
  logic [9:0] out_chroma_data;
  logic [9:0] out_chroma_x;
  logic [11:0] out_chroma_y;
  logic [2:0] out_chroma_pic;
  logic out_hold;
  logic [3:0] scan_out;
  logic [2:0] stripe_id;

  alf_stripe dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .stripe_id(stripe_id),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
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

  // case files
  logic [31:0] meta [18];
  logic [47:0] pix_beats [MAX_BEATS];
  logic [71:0] cfg_words [MAX_BEATS];
  logic [47:0] halo_w_beats [MAX_BEATS];
  logic [47:0] halo_e_beats [MAX_BEATS];
  logic [271:0] expected [MAX_COLUMNS];
  int pix_count;
  int cfg_count;
  int halo_w_count;
  int halo_e_count;
  int column_count;
  int valid_percent;
  int hold_percent;
  int corrupt;
  int seed;
  string fault;
  string case_folder;
  string expected_file;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "no +expected=FILE");
    end
    if (!$value$plusargs("columns=%d", column_count)) begin
      $fatal(1, "no +columns=COUNT");
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 100;
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    $readmemh({case_folder, "/meta.hex"}, meta);
    pix_count = meta[12];
    cfg_count = meta[13];
    halo_w_count = meta[14];
    halo_e_count = meta[15];
    stripe_id = meta[1][2:0];
    $readmemh({case_folder, "/pix.hex"}, pix_beats, 0, pix_count - 1);
    $readmemh({case_folder, "/cfg.hex"}, cfg_words, 0, cfg_count - 1);
    if (halo_w_count > 0) begin
      $readmemh({case_folder, "/halo_w.hex"}, halo_w_beats, 0, halo_w_count - 1);
    end
    if (halo_e_count > 0) begin
      $readmemh({case_folder, "/halo_e.hex"}, halo_e_beats, 0, halo_e_count - 1);
    end
    $readmemh(expected_file, expected, 0, column_count - 1);
    if (corrupt >= 0) begin
      expected[corrupt][0] = !expected[corrupt][0];
    end
    void'($urandom(seed));
  end

  // sources with random gaps; valid stays up until the transfer
  int pix_next;
  int cfg_next;
  int halo_w_next;
  int halo_e_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      cfg_valid <= 1'b0;
      halo_w_valid <= 1'b0;
      halo_e_valid <= 1'b0;
      pix_next <= 0;
      cfg_next <= 0;
      halo_w_next <= 0;
      halo_e_next <= 0;
      out_hold <= 1'b0;
    end else begin
      if ((!pix_valid || pix_ready) && pix_next < pix_count && $urandom_range(99) < valid_percent) begin
        pix_valid <= 1'b1;
        pix_data <= pix_beats[pix_next];
        pix_next <= pix_next + 1;
      end else if (pix_ready) begin
        pix_valid <= 1'b0;
      end
      if ((!cfg_valid || cfg_ready) && cfg_next < cfg_count && $urandom_range(99) < valid_percent) begin
        cfg_valid <= 1'b1;
        {cfg_addr, cfg_data} <= cfg_words[cfg_next];
        cfg_next <= cfg_next + 1;
      end else if (cfg_ready) begin
        cfg_valid <= 1'b0;
      end
      if ((!halo_w_valid || halo_w_ready) && halo_w_next < halo_w_count && $urandom_range(99) < valid_percent) begin
        halo_w_valid <= 1'b1;
        halo_w_data <= halo_w_beats[halo_w_next];
        halo_w_next <= halo_w_next + 1;
      end else if (halo_w_ready) begin
        halo_w_valid <= 1'b0;
      end
      if ((!halo_e_valid || halo_e_ready) && halo_e_next < halo_e_count && $urandom_range(99) < valid_percent) begin
        halo_e_valid <= 1'b1;
        halo_e_data <= halo_e_beats[halo_e_next];
        halo_e_next <= halo_e_next + 1;
      end else if (halo_e_ready) begin
        halo_e_valid <= 1'b0;
      end
      out_hold <= $urandom_range(99) < hold_percent;
    end
  end

  // column beats against the expected stream
  int seen;
  int errors;
  int cycle;
  int last_beat;
  int first_beat;
  int ring_peak;
  int line_peak;
  logic [2:0] hold_history;
  logic [271:0] want;
  logic [271:0] got;

  assign got = {dut.u_line_buffer.band_pic, dut.u_line_buffer.band_slot, dut.u_line_buffer.band_vb_below,
                dut.u_line_buffer.band_deferred, dut.u_line_buffer.band_y, dut.u_line_buffer.band_ctu,
                dut.u_line_buffer.band_h, dut.u_line_buffer.band_s, dut.u_line_buffer.col_last,
                dut.u_line_buffer.col_first, dut.u_line_buffer.col_x, dut.u_line_buffer.col_chroma_valid,
                dut.u_line_buffer.col_chroma, dut.u_line_buffer.col_luma};

  // a late reset leaves the bench's own registers at their start values until it acts
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 0;
      errors <= 0;
      cycle <= 0;
      last_beat <= -100;
      first_beat <= -1;
      ring_peak <= 0;
      line_peak <= 0;
      hold_history <= '0;
    end else if (armed) begin
      cycle <= cycle + 1;
      if (int'(dut.u_line_buffer.ring_used) > ring_peak) begin
        ring_peak <= int'(dut.u_line_buffer.ring_used);
      end
      if (int'(dut.u_line_buffer.line_used) > line_peak) begin
        line_peak <= int'(dut.u_line_buffer.line_used);
      end
      hold_history <= {hold_history[1:0], out_hold};
      if (dut.u_line_buffer.col_valid) begin
        want = expected[seen];
        if (!want[220]) begin
          want[219:100] = got[219:100];
        end
        if (seen >= column_count || got !== want) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("beat %0d at cycle %0d: got x=%0d y=%0d ctu=%0d, want x=%0d y=%0d ctu=%0d", seen, cycle,
                     $signed(got[229:221]), got[265:253], got[252:249], $signed(want[229:221]), want[265:253],
                     want[252:249]);
            $display("  got  %h", got);
            $display("  want %h", want);
          end
        end
        if (cycle - last_beat < BEAT_CYCLES) begin
          errors <= errors + 1;
          $display("beat %0d at cycle %0d only %0d cycles after the previous one", seen, cycle, cycle - last_beat);
        end
        if (hold_history[1]) begin
          errors <= errors + 1;
          $display("beat %0d at cycle %0d while out_hold was high", seen, cycle);
        end
        if (first_beat < 0) begin
          first_beat <= cycle;
        end
        last_beat <= cycle;
        seen <= seen + 1;
      end
    end
  end

  // faults that the partition's own assertions must catch
  logic [1:0][7:0] halo_all_released;

  // from the start, while the halo links still run ahead of the reads
  initial begin
    wait (armed && rst_n);
    if (fault == "overrun") begin
      $display("fault: the halo rings admit bands without room");
      force dut.u_line_buffer.u_halo_write.room = 2'b11;
      repeat (3000) @(posedge clk);
      release dut.u_line_buffer.u_halo_write.room;
    end
  end

  initial begin
    wait (armed && rst_n && seen == column_count / 2);
    if (fault == "halo") begin
      $display("fault: every halo band written so far counted as released");
      halo_all_released = dut.u_line_buffer.halo_written;
      force dut.u_line_buffer.halo_released = halo_all_released;
      repeat (3000) @(posedge clk);
      release dut.u_line_buffer.halo_released;
    end
    if (fault == "occupancy") begin
      $display("fault: 35 CTU buffer band slots in use");
      force dut.u_line_buffer.ring_used = 8'd35;
    end
    if (fault == "hold") begin
      $display("fault: luma samples keep leaving while out_hold is high");
      force dut.out_hold = 1'b1;
      force dut.out_luma_valid = '1;
    end
    repeat (40) @(posedge clk);
    release dut.u_line_buffer.ring_used;
    release dut.out_hold;
    release dut.out_luma_valid;
  end

  // +reset_late=N runs N cycles from the start values before the reset, as behind a reset pipeline
  initial begin
    int limit;
    int reset_late;
    if (!$value$plusargs("reset_late=%d", reset_late)) begin
      reset_late = 0;
    end
    rst_n = reset_late == 0 ? 1'b0 : 1'b1;
    repeat (reset_late) @(posedge clk);
    rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    limit = 40 * column_count + 20000;
    while (seen < column_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    $display("peak band slots: %0d of 34 in the CTU buffers, %0d of 17 in the line buffers", ring_peak, line_peak);
    $display("%0d of %0d column beats, %0d errors, cycles %0d to %0d (%0d per beat)", seen, column_count, errors,
             first_beat, last_beat, (last_beat - first_beat) / ((seen > 1) ? seen - 1 : 1));
    if (errors == 0 && seen == column_count) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
