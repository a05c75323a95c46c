module alf_window (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] stripe_id,
  input  logic col_valid,
  input  logic [99:0] col_luma,
  input  logic col_chroma_valid,
  input  logic [119:0] col_chroma,
  input  logic [8:0] col_x,
  input  logic col_first,
  input  logic col_last,
  input  logic [3:0] band_ctu,
  input  logic [12:0] band_y,
  input  logic band_deferred,
  input  logic band_vb_below,
  input  logic band_slot,
  input  logic [2:0] band_pic,
  input  logic [12:0] band_h,
  input  logic [3:0] band_s,
  output logic set_rd_en,
  output logic set_rd_slot,
  output logic [6:0] set_rd_addr,
  input  logic [63:0] set_rd_data,
  output logic [alf_pkg::LUMA_LANES-1:0] out_luma_valid,
  output logic [10*alf_pkg::LUMA_LANES-1:0] out_luma_data,
  output logic [10:0] out_luma_x,
  output logic [12:0] out_luma_y,
  output logic [2:0] out_luma_pic,
  output logic out_chroma_valid,
  output logic out_chroma_cr,
  output logic [9:0] out_chroma_data,
  output logic [9:0] out_chroma_x,
  output logic [11:0] out_chroma_y,
  output logic [2:0] out_chroma_pic
);

  import alf_pkg::*;

  localparam int LANES = LUMA_LANES;
  localparam int LUMA_PHASES = 4 / LANES;
  localparam int ALIGN_STAGES = (LANES == 2) ? 2 : 0;
  localparam int LUMA_DEPTH = 5 + ALIGN_STAGES;
  localparam int CHROMA_DEPTH = 5;
  localparam int FILTER_CENTRE = WINDOW_LAG_COLUMNS + 3;

  typedef logic [9:0][9:0] luma_column_t;
  typedef logic [1:0][5:0][9:0] chroma_column_t;

  function automatic luma_column_t clamp_luma(input luma_column_t column, input logic top, input logic bottom);
    clamp_luma = column;
    for (int i = 0; i < 3; i++) begin
      if (top) begin
        clamp_luma[i] = column[3];
      end
      if (bottom) begin
        clamp_luma[i + 7] = column[6];
      end
    end
  endfunction

  function automatic chroma_column_t clamp_chroma(input chroma_column_t column, input logic top, input logic bottom);
    clamp_chroma = column;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 2; i++) begin
        if (top) begin
          clamp_chroma[c][i] = column[c][2];
        end
        if (bottom) begin
          clamp_chroma[c][i + 4] = column[c][3];
        end
      end
    end
  endfunction

  logic signed [8:0] column_x;
  logic [3:0] band_ctu_q;
  logic [12:0] band_y_q;
  logic band_deferred_q;
  logic band_vb_below_q;
  logic [12:0] band_h_q;
  logic [3:0] band_s_q;

  logic set_above;
  logic flags_valid;
  logic flags_new;
  logic [8:0] flags;
  logic [1:0][5:0][7:0] chroma_coeff;
  logic [1:0][5:0][1:0] chroma_clip;
  logic [1:0][6:0][7:0] cc_coeff;
  logic [1:0][11:0][7:0] luma_coeff;
  logic [1:0][11:0][1:0] luma_clip;

  logic clamp_left;
  logic clamp_right;
  logic clamp_top;
  logic clamp_bottom;
  logic luma_left_fill;
  logic luma_right_fill;
  luma_column_t luma_entry;
  luma_column_t luma_column [12];
  luma_column_t luma_head [2];
  luma_column_t luma_body [2:11];
  logic luma_head_clk;
  logic luma_body_clk;
  logic chroma_head_clk;
  logic chroma_body_clk;
  logic chroma_beat;
  logic chroma_left_fill;
  logic chroma_right_fill;
  chroma_column_t chroma_entry;
  chroma_column_t chroma_column [5];
  chroma_column_t chroma_head;
  chroma_column_t chroma_body [1:4];

  logic luma_on;
  logic classify;
  logic signed [8:0] classify_x;
  logic classify_clamp_left;
  logic classifier_clk;
  logic classifier_busy;
  logic class_valid;
  logic [4:0] class_block;
  logic [4:0] class_index;
  logic [1:0] transpose;

  logic luma_column_ready;
  logic luma_active;
  logic [1:0] luma_phase;
  logic [6:0] luma_x;
  logic [3:0] luma_band_ctu;
  logic [12:0] luma_band_y;
  logic [2:0] luma_band_pic;
  logic luma_band_deferred;
  logic luma_band_vb_below;
  logic [6:0][9:0][9:0] luma_window;
  logic [LANES-1:0][1:0] lane_row;
  logic [LANES-1:0][1:0] lane_distance;
  logic [LANES-1:0][9:0] lane_centre;
  logic [LANES-1:0][11:0][9:0] lane_first;
  logic [LANES-1:0][11:0][9:0] lane_second;
  logic [LANES-1:0][9:0] lane_result;
  logic luma_clk;
  logic luma_enable;
  logic [LUMA_DEPTH:1] luma_valid_pipe;
  logic [LUMA_DEPTH:1] luma_filtered_pipe;
  logic [LUMA_DEPTH:1] luma_bank_pipe;
  logic [6:0] luma_x_pipe [LUMA_DEPTH + 1];
  logic [1:0] luma_row_pipe [LUMA_DEPTH + 1];
  logic [LANES-1:0][9:0] luma_centre_pipe [LUMA_DEPTH + 1];
  logic [LANES-1:0] luma_round_pipe [LUMA_DEPTH + 1];

  logic chroma_column_ready;
  logic chroma_active;
  logic [1:0] chroma_phase;
  logic [5:0] chroma_x;
  logic cc_shift;
  logic [3:0] chroma_band_ctu;
  logic [12:0] chroma_band_y;
  logic [2:0] chroma_band_pic;
  logic chroma_band_deferred;
  logic chroma_band_vb_below;
  logic issue_cr;
  logic issue_row;
  logic [1:0] chroma_distance;
  logic issue_chroma_on;
  logic issue_cc_on;
  logic [4:0][5:0][9:0] chroma_window;
  logic [2:0][9:0][9:0] cc_window;
  logic [9:0] chroma_centre;
  logic [5:0][9:0] chroma_first;
  logic [5:0][9:0] chroma_second;
  logic [9:0] cc_centre;
  logic [6:0][9:0] cc_taps;
  logic [9:0] chroma_result;
  logic [9:0] cc_base;
  logic [9:0] cc_result;
  logic chroma_clk;
  logic chroma_enable;
  logic ccalf_clk;
  logic ccalf_enable;
  logic [CHROMA_DEPTH:1] chroma_valid_pipe;
  logic [CHROMA_DEPTH:1] chroma_on_pipe;
  logic [CHROMA_DEPTH:1] cc_on_pipe;
  logic [CHROMA_DEPTH:1] chroma_cr_pipe;
  logic [CHROMA_DEPTH:1] chroma_row_pipe;
  logic [CHROMA_DEPTH:1] chroma_round_pipe;
  logic [5:0] chroma_x_pipe [CHROMA_DEPTH + 1];
  logic [9:0] chroma_centre_pipe [CHROMA_DEPTH + 1];

  assign column_x = col_x;

  // band fields held between beats
  always_ff @(posedge clk) begin
    if (col_valid) begin
      band_ctu_q <= band_ctu;
      band_y_q <= band_y;
      band_deferred_q <= band_deferred;
      band_vb_below_q <= band_vb_below;
      band_h_q <= band_h;
      band_s_q <= band_s;
    end
  end

  // filter-set reads
  // the deferred band of a picture's last four rows has no CTU below it, so it
  // takes the own set of the CTU that holds it
  assign set_above = band_deferred && {1'b0, band_y} + 14'd4 < {1'b0, band_h};

  alf_win_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .band_start(col_valid && col_first),
    .band_slot(band_slot),
    .band_deferred(set_above),
    .class_valid(class_valid),
    .class_bank(class_block[0]),
    .class_index(class_index),
    .transpose(transpose),
    .set_rd_en(set_rd_en),
    .set_rd_slot(set_rd_slot),
    .set_rd_addr(set_rd_addr),
    .set_rd_data(set_rd_data),
    .flags_valid(flags_valid),
    .flags_new(flags_new),
    .flags(flags),
    .chroma_coeff(chroma_coeff),
    .chroma_clip(chroma_clip),
    .cc_coeff(cc_coeff),
    .luma_coeff(luma_coeff),
    .luma_clip(luma_clip)
  );

  // padding at picture edges and flagged CTB edges
  // the decisions come from the held band fields, so a band's first column
  // enters unclamped, and it and the next one are clamped again when the
  // band's flags arrive
  assign clamp_left = (flags_valid && flags[FLAG_PAD_LEFT]) || (stripe_id == 3'd0 && band_ctu_q == 4'd0);
  assign clamp_right = (flags_valid && flags[FLAG_PAD_RIGHT]) || (stripe_id == 3'd5 && band_ctu_q == band_s_q - 4'd1);
  assign clamp_top = band_deferred_q || (band_y_q[6:0] == 7'd0 && (band_y_q == 13'd0 || (flags_valid && flags[FLAG_PAD_TOP])));
  assign clamp_bottom = band_vb_below_q || (band_deferred_q && flags_valid && flags[FLAG_PAD_BOTTOM])
                     || ({1'b0, band_y_q} + 14'd4 >= {1'b0, band_h_q});

  // luma columns, class window in 0..4 and filter window in 5..11
  assign luma_right_fill = clamp_right && column_x >= 9'sd128;
  assign luma_left_fill = clamp_left && column_x == 9'sd0;

  always_comb begin
    if (col_first) begin
      luma_entry = col_luma;
    end else if (luma_right_fill) begin
      luma_entry = luma_head[0];
    end else begin
      luma_entry = clamp_luma(col_luma, clamp_top, clamp_bottom);
    end
  end

  // the column registers are clocked only when they move or are clamped again
  alf_clock_gate u_gate_luma_head (
    .clk(clk),
    .enable(col_valid || flags_new || !rst_n),
    .test_enable(scan_en),
    .gated_clk(luma_head_clk)
  );

  alf_clock_gate u_gate_luma_body (
    .clk(clk),
    .enable(col_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(luma_body_clk)
  );

  always_ff @(posedge luma_head_clk) begin
    if (col_valid) begin
      luma_head[0] <= luma_entry;
      if (luma_left_fill) begin
        luma_head[1] <= luma_entry;
      end else if (flags_new) begin
        luma_head[1] <= clamp_luma(luma_head[0], clamp_top, clamp_bottom);
      end else begin
        luma_head[1] <= luma_head[0];
      end
    end else begin
      luma_head[0] <= clamp_luma(luma_head[0], clamp_top, clamp_bottom);
      luma_head[1] <= clamp_luma(luma_head[1], clamp_top, clamp_bottom);
    end
  end

  always_ff @(posedge luma_body_clk) begin
    luma_body[2] <= luma_left_fill ? luma_entry : luma_head[1];
    luma_body[3] <= luma_left_fill ? luma_entry : luma_body[2];
    for (int k = 4; k < 12; k++) begin
      luma_body[k] <= luma_body[k - 1];
    end
  end

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      luma_column[k] = k < 2 ? luma_head[k] : luma_body[k];
    end
  end

  // chroma columns xc+2 (0) to xc-2 (4)
  assign chroma_beat = col_valid && col_chroma_valid;
  assign chroma_right_fill = clamp_right && column_x >= 9'sd129;
  assign chroma_left_fill = clamp_left && column_x == 9'sd1;

  always_comb begin
    if (col_first) begin
      chroma_entry = col_chroma;
    end else if (chroma_right_fill) begin
      chroma_entry = chroma_head;
    end else begin
      chroma_entry = clamp_chroma(col_chroma, clamp_top, clamp_bottom);
    end
  end

  alf_clock_gate u_gate_chroma_head (
    .clk(clk),
    .enable(chroma_beat || flags_new || !rst_n),
    .test_enable(scan_en),
    .gated_clk(chroma_head_clk)
  );

  alf_clock_gate u_gate_chroma_body (
    .clk(clk),
    .enable(chroma_beat || !rst_n),
    .test_enable(scan_en),
    .gated_clk(chroma_body_clk)
  );

  always_ff @(posedge chroma_head_clk) begin
    chroma_head <= chroma_beat ? chroma_entry : clamp_chroma(chroma_head, clamp_top, clamp_bottom);
  end

  always_ff @(posedge chroma_body_clk) begin
    if (chroma_left_fill) begin
      chroma_body[1] <= chroma_entry;
      chroma_body[2] <= chroma_entry;
    end else begin
      chroma_body[1] <= flags_new ? clamp_chroma(chroma_head, clamp_top, clamp_bottom) : chroma_head;
      chroma_body[2] <= chroma_body[1];
    end
    chroma_body[3] <= chroma_body[2];
    chroma_body[4] <= chroma_body[3];
  end

  always_comb begin
    chroma_column[0] = chroma_head;
    for (int k = 1; k < 5; k++) begin
      chroma_column[k] = chroma_body[k];
    end
  end

  // classification of the column before the newest one
  assign luma_on = flags_valid && flags[FLAG_LUMA];
  // the classifier works in the cycle after the beat, from registered controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify <= 1'b0;
    end else begin
      classify <= col_valid && luma_on && column_x >= -9'sd1 && column_x <= 9'sd130;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      classify_x <= column_x - 9'sd1;
      classify_clamp_left <= clamp_left;
    end
  end

  alf_clock_gate u_gate_classifier (
    .clk(clk),
    .enable(classify || classifier_busy || !rst_n),
    .test_enable(scan_en),
    .gated_clk(classifier_clk)
  );

  alf_classifier u_classifier (
    .clk(classifier_clk),
    .rst_n(rst_n),
    .column_valid(classify),
    .column_x(classify_x),
    .column_left(luma_column[2]),
    .column_centre(luma_column[1]),
    .column_right(luma_column[0]),
    .window_top_cut(band_deferred_q),
    .window_bottom_cut(band_vb_below_q),
    .clamp_left(classify_clamp_left),
    .busy(classifier_busy),
    .class_valid(class_valid),
    .class_block(class_block),
    .class_index(class_index),
    .transpose(transpose)
  );

  // luma issue, the rows of the filter window's centre column
  assign luma_column_ready = col_valid && column_x >= 9'(FILTER_CENTRE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_active <= 1'b0;
      luma_phase <= '0;
    end else if (luma_column_ready) begin
      luma_active <= 1'b1;
      luma_phase <= '0;
    end else if (luma_active) begin
      luma_phase <= luma_phase + 2'd1;
      if (luma_phase == 2'(LUMA_PHASES - 1)) begin
        luma_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_column_ready) begin
      luma_x <= 7'(column_x - 9'(FILTER_CENTRE));
      luma_band_ctu <= band_ctu;
      luma_band_y <= band_y;
      luma_band_pic <= band_pic;
      luma_band_deferred <= band_deferred;
      luma_band_vb_below <= band_vb_below;
    end
  end

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      luma_window[c] = luma_column[FILTER_CENTRE + 3 - c];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_row[i] = 2'(int'(luma_phase) * LANES + i);

    always_comb begin
      if (luma_band_vb_below) begin
        lane_distance[i] = 2'd3 - lane_row[i];
      end else if (luma_band_deferred) begin
        lane_distance[i] = lane_row[i];
      end else begin
        lane_distance[i] = 2'd3;
      end
    end

    alf_win_luma_select u_select (
      .window(luma_window),
      .row(lane_row[i]),
      .boundary_distance(lane_distance[i]),
      .centre(lane_centre[i]),
      .first(lane_first[i]),
      .second(lane_second[i])
    );

    alf_luma_filter #(
      .ALIGN_STAGES(ALIGN_STAGES)
    ) u_luma_filter (
      .clk(luma_clk),
      .centre(lane_centre[i]),
      .first(lane_first[i]),
      .second(lane_second[i]),
      .clip_index(luma_clip[luma_bank_pipe[1 + ALIGN_STAGES]]),
      .coeff(luma_coeff[luma_bank_pipe[2 + ALIGN_STAGES]]),
      .round_large(luma_round_pipe[4 + ALIGN_STAGES][i]),
      .result_centre(luma_centre_pipe[LUMA_DEPTH][i]),
      .result(lane_result[i])
    );
  end

  // luma side band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid_pipe <= '0;
    end else begin
      luma_valid_pipe <= {luma_valid_pipe[LUMA_DEPTH-1:1], luma_active};
    end
  end

  always_ff @(posedge clk) begin
    luma_filtered_pipe <= {luma_filtered_pipe[LUMA_DEPTH-1:1], luma_on};
    luma_bank_pipe <= {luma_bank_pipe[LUMA_DEPTH-1:1], luma_x[2]};
    luma_x_pipe[1] <= luma_x;
    luma_row_pipe[1] <= lane_row[0];
    luma_centre_pipe[1] <= lane_centre;
    for (int i = 0; i < LANES; i++) begin
      luma_round_pipe[1][i] <= lane_distance[i] == 2'd0;
    end
    for (int s = 2; s <= LUMA_DEPTH; s++) begin
      luma_x_pipe[s] <= luma_x_pipe[s - 1];
      luma_row_pipe[s] <= luma_row_pipe[s - 1];
      luma_centre_pipe[s] <= luma_centre_pipe[s - 1];
      luma_round_pipe[s] <= luma_round_pipe[s - 1];
    end
  end

  assign luma_enable = (luma_active && luma_on) || |(luma_valid_pipe[LUMA_DEPTH-1:1] & luma_filtered_pipe[LUMA_DEPTH-1:1])
                    || !rst_n;

  alf_clock_gate u_gate_luma (
    .clk(clk),
    .enable(luma_enable),
    .test_enable(scan_en),
    .gated_clk(luma_clk)
  );

  // luma output port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_luma_valid <= '0;
      out_luma_x <= '0;
      out_luma_y <= '0;
      out_luma_pic <= '0;
    end else begin
      out_luma_valid <= {LANES{luma_valid_pipe[LUMA_DEPTH]}};
      if (luma_valid_pipe[LUMA_DEPTH]) begin
        out_luma_x <= {luma_band_ctu, luma_x_pipe[LUMA_DEPTH]};
        out_luma_y <= {luma_band_y[12:2], luma_row_pipe[LUMA_DEPTH]};
        out_luma_pic <= luma_band_pic;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid_pipe[LUMA_DEPTH]) begin
      for (int i = 0; i < LANES; i++) begin
        out_luma_data[10 * i +: 10] <= luma_filtered_pipe[LUMA_DEPTH] ? lane_result[i] : luma_centre_pipe[LUMA_DEPTH][i];
      end
    end
  end

  // chroma issue once column xc+2 has arrived, as Cb top, Cr top, Cb bottom, Cr bottom
  assign chroma_column_ready = chroma_beat && column_x >= 9'sd5 && column_x <= 9'sd131;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_active <= 1'b0;
      chroma_phase <= '0;
    end else if (chroma_column_ready) begin
      chroma_active <= 1'b1;
      chroma_phase <= '0;
    end else if (chroma_active) begin
      chroma_phase <= chroma_phase + 2'd1;
      if (chroma_phase == 2'd3) begin
        chroma_active <= 1'b0;
      end
    end
  end

  // a luma beat during the issue moves the collocated luma columns one place on
  always_ff @(posedge clk) begin
    if (chroma_column_ready) begin
      cc_shift <= 1'b0;
      chroma_x <= 6'((column_x - 9'sd5) >>> 1);
      chroma_band_ctu <= band_ctu;
      chroma_band_y <= band_y;
      chroma_band_pic <= band_pic;
      chroma_band_deferred <= band_deferred;
      chroma_band_vb_below <= band_vb_below;
    end else if (col_valid) begin
      cc_shift <= 1'b1;
    end
  end

  assign issue_cr = chroma_phase[0];
  assign issue_row = chroma_phase[1];
  assign issue_chroma_on = flags_valid && (issue_cr ? flags[FLAG_CR] : flags[FLAG_CB]);
  assign issue_cc_on = flags_valid && (issue_cr ? flags[FLAG_CC_CR] : flags[FLAG_CC_CB]);

  always_comb begin
    if (chroma_band_vb_below) begin
      chroma_distance = issue_row ? 2'd0 : 2'd1;
    end else if (chroma_band_deferred) begin
      chroma_distance = issue_row ? 2'd1 : 2'd0;
    end else begin
      chroma_distance = 2'd2;
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      chroma_window[c] = chroma_column[4 - c][issue_cr];
    end
    for (int c = 0; c < 3; c++) begin
      cc_window[c] = cc_shift ? luma_column[WINDOW_LAG_COLUMNS + 2 - c] : luma_column[WINDOW_LAG_COLUMNS + 1 - c];
    end
  end

  alf_win_chroma_select u_chroma_select (
    .window(chroma_window),
    .row(issue_row),
    .boundary_distance(chroma_distance),
    .centre(chroma_centre),
    .first(chroma_first),
    .second(chroma_second)
  );

  alf_win_cc_select u_cc_select (
    .window(cc_window),
    .row(issue_row),
    .reach_short(chroma_band_vb_below && issue_row),
    .reach_none(chroma_band_deferred && !issue_row),
    .centre(cc_centre),
    .taps(cc_taps)
  );

  alf_chroma_filter u_chroma_filter (
    .clk(chroma_clk),
    .centre(chroma_centre),
    .first(chroma_first),
    .second(chroma_second),
    .clip_index(chroma_clip[chroma_cr_pipe[1]]),
    .coeff(chroma_coeff[chroma_cr_pipe[2]]),
    .round_large(chroma_round_pipe[3]),
    .result_centre(chroma_centre_pipe[4]),
    .result(chroma_result)
  );

  assign cc_base = chroma_on_pipe[CHROMA_DEPTH] ? chroma_result : chroma_centre_pipe[CHROMA_DEPTH];

  alf_ccalf_filter u_ccalf_filter (
    .clk(ccalf_clk),
    .centre(cc_centre),
    .taps(cc_taps),
    .coeff(cc_coeff[chroma_cr_pipe[2]]),
    .base(cc_base),
    .result(cc_result)
  );

  // chroma side band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_valid_pipe <= '0;
    end else begin
      chroma_valid_pipe <= {chroma_valid_pipe[CHROMA_DEPTH-1:1], chroma_active};
    end
  end

  always_ff @(posedge clk) begin
    chroma_on_pipe <= {chroma_on_pipe[CHROMA_DEPTH-1:1], issue_chroma_on};
    cc_on_pipe <= {cc_on_pipe[CHROMA_DEPTH-1:1], issue_cc_on};
    chroma_cr_pipe <= {chroma_cr_pipe[CHROMA_DEPTH-1:1], issue_cr};
    chroma_row_pipe <= {chroma_row_pipe[CHROMA_DEPTH-1:1], issue_row};
    chroma_round_pipe <= {chroma_round_pipe[CHROMA_DEPTH-1:1], chroma_distance == 2'd0};
    chroma_x_pipe[1] <= chroma_x;
    chroma_centre_pipe[1] <= chroma_centre;
    for (int s = 2; s <= CHROMA_DEPTH; s++) begin
      chroma_x_pipe[s] <= chroma_x_pipe[s - 1];
      chroma_centre_pipe[s] <= chroma_centre_pipe[s - 1];
    end
  end

  assign chroma_enable = (chroma_active && issue_chroma_on)
                      || |(chroma_valid_pipe[CHROMA_DEPTH-1:1] & chroma_on_pipe[CHROMA_DEPTH-1:1]) || !rst_n;
  assign ccalf_enable = (chroma_active && issue_cc_on)
                     || |(chroma_valid_pipe[CHROMA_DEPTH-1:1] & cc_on_pipe[CHROMA_DEPTH-1:1]) || !rst_n;

  alf_clock_gate u_gate_chroma (
    .clk(clk),
    .enable(chroma_enable),
    .test_enable(scan_en),
    .gated_clk(chroma_clk)
  );

  alf_clock_gate u_gate_ccalf (
    .clk(clk),
    .enable(ccalf_enable),
    .test_enable(scan_en),
    .gated_clk(ccalf_clk)
  );

  // chroma output port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_chroma_valid <= 1'b0;
      out_chroma_cr <= 1'b0;
      out_chroma_x <= '0;
      out_chroma_y <= '0;
      out_chroma_pic <= '0;
    end else begin
      out_chroma_valid <= chroma_valid_pipe[CHROMA_DEPTH];
      if (chroma_valid_pipe[CHROMA_DEPTH]) begin
        out_chroma_cr <= chroma_cr_pipe[CHROMA_DEPTH];
        out_chroma_x <= {chroma_band_ctu, chroma_x_pipe[CHROMA_DEPTH]};
        out_chroma_y <= {chroma_band_y[12:2], chroma_row_pipe[CHROMA_DEPTH]};
        out_chroma_pic <= chroma_band_pic;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_valid_pipe[CHROMA_DEPTH]) begin
      out_chroma_data <= cc_on_pipe[CHROMA_DEPTH] ? cc_result : cc_base;
    end
  end

  // latency check
  // A window is complete in the first cycle in which the filter window holds
  // column x+3, the cycle after that column's beat. Samples leave in the order
  // in which their windows complete, so by cycle t every sample whose window
  // was complete by cycle t - MAX_LATENCY must have left.
  logic [15:0] luma_windows;
  logic [15:0] luma_windows_history [MAX_LATENCY + 1];
  logic [15:0] luma_left;
  logic [15:0] luma_left_now;
  logic [15:0] chroma_windows;
  logic [15:0] chroma_windows_history [MAX_LATENCY + 1];
  logic [15:0] chroma_left;
  logic [15:0] chroma_left_now;
  logic signed [15:0] luma_margin;
  logic signed [15:0] chroma_margin;

  always_comb begin
    luma_left_now = luma_left;
    for (int i = 0; i < LANES; i++) begin
      luma_left_now = luma_left_now + 16'(out_luma_valid[i]);
    end
    chroma_left_now = chroma_left + 16'(out_chroma_valid);
  end

  assign luma_margin = luma_left_now - luma_windows_history[MAX_LATENCY];
  assign chroma_margin = chroma_left_now - chroma_windows_history[MAX_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_windows <= '0;
      luma_left <= '0;
      chroma_windows <= '0;
      chroma_left <= '0;
      for (int k = 1; k <= MAX_LATENCY; k++) begin
        luma_windows_history[k] <= '0;
        chroma_windows_history[k] <= '0;
      end
    end else begin
      if (luma_column_ready) begin
        luma_windows <= luma_windows + 16'd4;
      end
      if (col_valid && !column_x[0] && column_x >= 9'(FILTER_CENTRE) && column_x <= 9'sd134) begin
        chroma_windows <= chroma_windows + 16'd4;
      end
      luma_left <= luma_left_now;
      chroma_left <= chroma_left_now;
      luma_windows_history[1] <= luma_windows;
      chroma_windows_history[1] <= chroma_windows;
      for (int k = 2; k <= MAX_LATENCY; k++) begin
        luma_windows_history[k] <= luma_windows_history[k - 1];
        chroma_windows_history[k] <= chroma_windows_history[k - 1];
      end
    end
  end

`ifndef SYNTHESIS
  // checked only once rst_n has been low at an edge and then high again, because a start
  // from unknown or random values leaves the counters meaningless until the reset acts
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n === 1'b1) begin
      assert (luma_margin >= 0)
        else $error("alf_window: luma sample left more than %0d cycles after its window was complete", MAX_LATENCY);
      assert (chroma_margin >= 0)
        else $error("alf_window: chroma sample left more than %0d cycles after its window was complete", MAX_LATENCY);
    end
  end
`endif

endmodule
