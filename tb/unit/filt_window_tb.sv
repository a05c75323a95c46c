module filt_window_tb;

  import alf_pkg::*;

  localparam int LANES = LUMA_LANES;
  localparam int MAX_BEATS = 200000;
  localparam int MAX_CTUS = 400;
  localparam int MAX_LUMA = 800000;
  localparam int MAX_CHROMA = 400000;

  typedef struct packed {
    logic ctu_end;
    logic [3:0] s;
    logic [12:0] h;
    logic [2:0] pic;
    logic slot;
    logic vb_below;
    logic deferred;
    logic [12:0] y;
    logic [3:0] ctu;
    logic last;
    logic first;
    logic [8:0] x;
    logic chroma_valid;
    logic [119:0] chroma;
    logic [99:0] luma;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] stripe_id;
  logic col_valid = 1'b0;
  beat_t beat;
  logic set_rd_en;
  logic set_rd_slot;
  logic [6:0] set_rd_addr;
  logic [63:0] set_rd_data;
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

  beat_t beats [MAX_BEATS];
  logic [63:0] set_words [MAX_CTUS * 128];
  logic [36:0] luma_expected [MAX_LUMA];
  logic [35:0] chroma_expected [MAX_CHROMA];
  logic [31:0] counts [5];
  logic [63:0] memory [2][128];

  int beat_count;
  int ctu_count;
  int luma_count;
  int chroma_count;
  int luma_seen = 0;
  int chroma_seen = 0;
  int errors = 0;
  int gap = 0;
  int seed = 1;
  int corrupt = -1;
  int period_ps = 1111;
  string folder = "build/filt/case";

  always #(period_ps * 1ps / 2) clk = ~clk;

  alf_window dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .stripe_id(stripe_id),
    .col_valid(col_valid),
    .col_luma(beat.luma),
    .col_chroma_valid(beat.chroma_valid),
    .col_chroma(beat.chroma),
    .col_x(beat.x),
    .col_first(beat.first),
    .col_last(beat.last),
    .band_ctu(beat.ctu),
    .band_y(beat.y),
    .band_deferred(beat.deferred),
    .band_vb_below(beat.vb_below),
    .band_slot(beat.slot),
    .band_pic(beat.pic),
    .band_h(beat.h),
    .band_s(beat.s),
    .set_rd_en(set_rd_en),
    .set_rd_slot(set_rd_slot),
    .set_rd_addr(set_rd_addr),
    .set_rd_data(set_rd_data),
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
    .out_chroma_pic(out_chroma_pic)
  );

  // filter-set memories: data one cycle after the read, unknown otherwise
  always @(posedge clk) begin
    if (set_rd_en) begin
      set_rd_data <= memory[set_rd_slot][set_rd_addr];
    end else begin
      set_rd_data <= {$urandom, $urandom};
    end
  end

  task automatic load_slot(input int slot, input int ctu);
    for (int w = 0; w < 128; w++) begin
      memory[slot][w] = ctu < ctu_count ? set_words[ctu * 128 + w] : {$urandom, $urandom};
    end
  endtask

  // a slot takes the configuration two CTUs on, SLOT_FREE_DELAY cycles after its CTU's last beat
  // (called on the falling edge after the beat's rising edge)
  task automatic free_slot(input int slot, input int ctu);
    repeat (SLOT_FREE_DELAY - 1) @(negedge clk);
    for (int w = 0; w < 128; w++) begin
      memory[slot][w] = {$urandom, $urandom};
    end
    @(negedge clk);
    load_slot(slot, ctu);
  endtask

  // control outputs are known once reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && $isunknown({out_luma_valid, out_chroma_valid, set_rd_en, set_rd_slot, set_rd_addr,
                                  out_luma_x, out_luma_y, out_luma_pic, out_chroma_cr, out_chroma_x,
                                  out_chroma_y, out_chroma_pic})) begin
      if (errors < 20) begin
        $display("BENCH unknown control output at %0t: valid %b %b rd %b %b %h x %h y %h pic %h cr %b cx %h cy %h cpic %h", $time,
                 out_luma_valid, out_chroma_valid, set_rd_en, set_rd_slot, set_rd_addr, out_luma_x, out_luma_y,
                 out_luma_pic, out_chroma_cr, out_chroma_x, out_chroma_y, out_chroma_pic);
      end
      errors++;
    end
  end

  // output checks
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int i = 0; i < LANES; i++) begin
        if (out_luma_valid[i]) begin
          logic [36:0] got;
          got = {out_luma_pic, out_luma_y + 13'(i), out_luma_x, out_luma_data[10 * i +: 10]};
          if (luma_seen >= luma_count) begin
            $display("BENCH luma sample beyond the expected %0d: %h", luma_count, got);
            errors++;
          end else if (got !== luma_expected[luma_seen]) begin
            if (errors < 20) begin
              $display("BENCH luma %0d: got pic %0d y %0d x %0d value %0d, expected pic %0d y %0d x %0d value %0d",
                       luma_seen, got[36:34], got[33:21], got[20:10], got[9:0],
                       luma_expected[luma_seen][36:34], luma_expected[luma_seen][33:21],
                       luma_expected[luma_seen][20:10], luma_expected[luma_seen][9:0]);
            end
            errors++;
          end
          luma_seen++;
        end
      end
      if (out_chroma_valid) begin
        logic [35:0] got;
        got = {out_chroma_pic, out_chroma_cr, out_chroma_y, out_chroma_x, out_chroma_data};
        if (chroma_seen >= chroma_count) begin
          $display("BENCH chroma sample beyond the expected %0d: %h", chroma_count, got);
          errors++;
        end else if (got !== chroma_expected[chroma_seen]) begin
          if (errors < 20) begin
            $display("BENCH chroma %0d: got pic %0d cr %0d y %0d x %0d value %0d, expected pic %0d cr %0d y %0d x %0d value %0d",
                     chroma_seen, got[35:33], got[32], got[31:20], got[19:10], got[9:0],
                     chroma_expected[chroma_seen][35:33], chroma_expected[chroma_seen][32],
                     chroma_expected[chroma_seen][31:20], chroma_expected[chroma_seen][19:10],
                     chroma_expected[chroma_seen][9:0]);
          end
          errors++;
        end
        chroma_seen++;
      end
    end
  end

  initial begin
    int next_ctu;
    int ctu_index;
    void'($value$plusargs("dir=%s", folder));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    beat_count = counts[0];
    ctu_count = counts[1];
    luma_count = counts[2];
    chroma_count = counts[3];
    stripe_id = counts[4][2:0];
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/sets.hex"}, set_words, 0, ctu_count * 128 - 1);
    $readmemh({folder, "/luma.hex"}, luma_expected, 0, luma_count - 1);
    $readmemh({folder, "/chroma.hex"}, chroma_expected, 0, chroma_count - 1);
    // a deliberately wrong expectation, to see the comparison fail
    if ($value$plusargs("corrupt=%d", corrupt) && corrupt < luma_count) begin
      luma_expected[corrupt][0] = !luma_expected[corrupt][0];
    end
    $display("BENCH %0d beats, %0d CTUs, %0d luma, %0d chroma, stripe %0d, %0d lanes, gap %0d",
             beat_count, ctu_count, luma_count, chroma_count, stripe_id, LANES, gap);
    load_slot(0, 0);
    load_slot(1, 1);
    beat = '0;
    // an unknown reset at the start, as behind a reset pipeline
    if ($test$plusargs("unknown_start")) begin
      rst_n = 1'bx;
      repeat (3) @(negedge clk);
      rst_n = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    next_ctu = 2;
    ctu_index = 0;
    // inputs change on the falling edge
    for (int b = 0; b < beat_count; b++) begin
      @(negedge clk);
      beat = beats[b];
      col_valid = 1'b1;
      @(negedge clk);
      col_valid = 1'b0;
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (beats[b].ctu_end) begin
        automatic int slot = ctu_index % 2;
        automatic int ctu = next_ctu;
        fork
          free_slot(slot, ctu);
        join_none
        next_ctu++;
        ctu_index++;
      end
      repeat (4 / LANES - 2) @(negedge clk);
      if (gap > 0 && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, gap)) @(negedge clk);
      end
    end
    repeat (40) @(posedge clk);

    if (luma_seen != luma_count || chroma_seen != chroma_count) begin
      $display("BENCH got %0d of %0d luma and %0d of %0d chroma samples", luma_seen, luma_count, chroma_seen,
               chroma_count);
      errors++;
    end
    $display("BENCH %0d luma and %0d chroma samples compared, %0d errors", luma_seen, chroma_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
