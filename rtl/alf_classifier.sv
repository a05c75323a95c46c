module alf_classifier (
  input  logic clk,
  input  logic rst_n,
  input  logic column_valid,
  input  logic signed [8:0] column_x,
  input  logic [9:0][9:0] column_left,
  input  logic [9:0][9:0] column_centre,
  input  logic [9:0][9:0] column_right,
  input  logic window_top_cut,
  input  logic window_bottom_cut,
  input  logic clamp_left,
  output logic busy,
  output logic class_valid,
  output logic [4:0] class_block,
  output logic [4:0] class_index,
  output logic [1:0] transpose
);

  localparam logic [2:0] ACTIVITY_TABLE [16] = '{
    3'd0, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd4
  };
  localparam logic [1:0] TRANSPOSE_TABLE [8] = '{2'd0, 2'd1, 2'd0, 2'd2, 2'd2, 2'd3, 2'd1, 2'd3};

  logic [3:0][10:0] lap_h;
  logic [3:0][10:0] lap_v;
  logic [3:0][10:0] lap_d0;
  logic [3:0][10:0] lap_d1;
  logic [3:0] slot_on;
  logic [12:0] column_h;
  logic [12:0] column_v;
  logic [12:0] column_d0;
  logic [12:0] column_d1;
  logic [15:0] part_h;
  logic [15:0] part_v;
  logic [15:0] part_d0;
  logic [15:0] part_d1;
  logic quad_start;
  logic quad_end;
  logic [15:0] quad_h;
  logic [15:0] quad_v;
  logic [15:0] quad_d0;
  logic [15:0] quad_d1;
  logic [15:0] acc_h;
  logic [15:0] acc_v;
  logic [15:0] acc_d0;
  logic [15:0] acc_d1;
  logic [15:0] prev_h;
  logic [15:0] prev_v;
  logic [15:0] prev_d0;
  logic [15:0] prev_d1;
  logic block_valid;
  logic [4:0] block_index;
  logic block_reduced;
  logic [15:0] sum_h;
  logic [15:0] sum_v;
  logic [15:0] sum_d0;
  logic [15:0] sum_d1;
  logic v_gt_h;
  logic d0_gt_d1;
  logic [31:0] product_hd0;
  logic [31:0] product_hd1;
  logic [31:0] product_vd0;
  logic [31:0] product_vd1;
  logic [16:0] activity_sum;
  logic [17:0] activity_scaled;
  logic [2:0] activity_class;
  logic [4:0] rank_block;
  logic rank_valid;
  logic rank_v_gt_h;
  logic rank_d0_gt_d1;
  logic [15:0] rank_hv_max;
  logic [15:0] rank_hv_min;
  logic [15:0] rank_d_max;
  logic [15:0] rank_d_min;
  logic [31:0] rank_d_cross;
  logic [31:0] rank_hv_cross;
  logic [2:0] rank_activity;
  logic d_wins;
  logic [15:0] ratio_max;
  logic [15:0] ratio_min;
  logic [1:0] dir_hv;
  logic [1:0] dir_d;
  logic [1:0] dir1;
  logic [1:0] dir2;
  logic [1:0] strength;
  logic [4:0] direction_offset;

  function automatic logic [10:0] laplacian(input logic [9:0] centre, input logic [9:0] a, input logic [9:0] b);
    logic signed [12:0] value;
    value = {2'b00, centre, 1'b0} - {3'b000, a} - {3'b000, b};
    laplacian = value[12] ? 11'(-value) : value[10:0];
  endfunction

  // laplacians of one column; rows of the column's parity, -2..5 of the block
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      int i;
      i = 2 * s + 1 + int'(column_x[0]);
      lap_h[s] = laplacian(column_centre[i], column_left[i], column_right[i]);
      lap_v[s] = laplacian(column_centre[i], column_centre[i - 1], column_centre[i + 1]);
      lap_d0[s] = laplacian(column_centre[i], column_left[i - 1], column_right[i + 1]);
      lap_d1[s] = laplacian(column_centre[i], column_right[i - 1], column_left[i + 1]);
    end
  end

  // reduced window next to the virtual boundary
  assign slot_on = {!window_bottom_cut, 1'b1, 1'b1, !window_top_cut};

  always_comb begin
    column_h = '0;
    column_v = '0;
    column_d0 = '0;
    column_d1 = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_on[s]) begin
        column_h = column_h + 13'(lap_h[s]);
        column_v = column_v + 13'(lap_v[s]);
        column_d0 = column_d0 + 13'(lap_d0[s]);
        column_d1 = column_d1 + 13'(lap_d1[s]);
      end
    end
  end

  // a clamped west edge repeats column 0 in columns -3..-1; column -2 arrives
  // before column 0, so its share (no horizontal gradient, the vertical one of
  // column 0 in the other three) is added with column 0
  always_comb begin
    part_h = 16'(column_h);
    part_v = 16'(column_v);
    part_d0 = 16'(column_d0);
    part_d1 = 16'(column_d1);
    if (clamp_left && column_x == -9'sd2) begin
      part_h = '0;
      part_v = '0;
      part_d0 = '0;
      part_d1 = '0;
    end else if (clamp_left && column_x == 9'sd0) begin
      part_v = 16'(column_v) + 16'(column_v);
      part_d0 = 16'(column_d0) + 16'(column_v);
      part_d1 = 16'(column_d1) + 16'(column_v);
    end
  end

  // sums over four columns; a block takes two of them
  assign quad_start = column_x[1:0] == 2'b10;
  assign quad_end = column_x[1:0] == 2'b01;
  assign quad_h = (quad_start ? 16'd0 : acc_h) + part_h;
  assign quad_v = (quad_start ? 16'd0 : acc_v) + part_v;
  assign quad_d0 = (quad_start ? 16'd0 : acc_d0) + part_d0;
  assign quad_d1 = (quad_start ? 16'd0 : acc_d1) + part_d1;

  always_ff @(posedge clk) begin
    if (column_valid) begin
      acc_h <= quad_h;
      acc_v <= quad_v;
      acc_d0 <= quad_d0;
      acc_d1 <= quad_d1;
      if (quad_end) begin
        prev_h <= quad_h;
        prev_v <= quad_v;
        prev_d0 <= quad_d0;
        prev_d1 <= quad_d1;
      end
      sum_h <= prev_h + quad_h;
      sum_v <= prev_v + quad_v;
      sum_d0 <= prev_d0 + quad_d0;
      sum_d1 <= prev_d1 + quad_d1;
      block_index <= 5'((column_x >>> 2) - 9'sd1);
      block_reduced <= window_top_cut | window_bottom_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= column_valid && quad_end && column_x >= 9'sd5;
    end
  end

  // cross products and activity
  assign product_hd0 = sum_h * sum_d0;
  assign product_hd1 = sum_h * sum_d1;
  assign product_vd0 = sum_v * sum_d0;
  assign product_vd1 = sum_v * sum_d1;
  assign v_gt_h = sum_v > sum_h;
  assign d0_gt_d1 = sum_d0 > sum_d1;

  assign activity_sum = {1'b0, sum_v} + {1'b0, sum_h};
  assign activity_scaled = block_reduced ? (({1'b0, activity_sum} + {activity_sum, 1'b0}) >> 9) : 18'(activity_sum >> 8);
  assign activity_class = activity_scaled > 18'd15 ? ACTIVITY_TABLE[15] : ACTIVITY_TABLE[activity_scaled[3:0]];

  always_ff @(posedge clk) begin
    if (block_valid) begin
      rank_block <= block_index;
      rank_v_gt_h <= v_gt_h;
      rank_d0_gt_d1 <= d0_gt_d1;
      rank_hv_max <= v_gt_h ? sum_v : sum_h;
      rank_hv_min <= v_gt_h ? sum_h : sum_v;
      rank_d_max <= d0_gt_d1 ? sum_d0 : sum_d1;
      rank_d_min <= d0_gt_d1 ? sum_d1 : sum_d0;
      rank_d_cross <= d0_gt_d1 ? (v_gt_h ? product_hd0 : product_vd0) : (v_gt_h ? product_hd1 : product_vd1);
      rank_hv_cross <= v_gt_h ? (d0_gt_d1 ? product_vd1 : product_vd0) : (d0_gt_d1 ? product_hd1 : product_hd0);
      rank_activity <= activity_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= block_valid;
    end
  end

  // direction, strength, class and transpose
  assign d_wins = rank_d_cross > rank_hv_cross;
  assign ratio_max = d_wins ? rank_d_max : rank_hv_max;
  assign ratio_min = d_wins ? rank_d_min : rank_hv_min;
  assign dir_hv = rank_v_gt_h ? 2'd1 : 2'd3;
  assign dir_d = rank_d0_gt_d1 ? 2'd0 : 2'd2;
  assign dir1 = d_wins ? dir_d : dir_hv;
  assign dir2 = d_wins ? dir_hv : dir_d;

  always_comb begin
    if ({ratio_max, 1'b0} > 20'(ratio_min) * 20'd9) begin
      strength = 2'd2;
    end else if ({1'b0, ratio_max} > {ratio_min, 1'b0}) begin
      strength = 2'd1;
    end else begin
      strength = 2'd0;
    end
  end

  always_comb begin
    case ({dir1[0], strength})
      3'b001: direction_offset = 5'd5;
      3'b010: direction_offset = 5'd10;
      3'b101: direction_offset = 5'd15;
      3'b110: direction_offset = 5'd20;
      default: direction_offset = 5'd0;
    endcase
  end

  assign class_valid = rank_valid;
  assign class_block = rank_block;
  assign class_index = {2'b00, rank_activity} + direction_offset;
  assign transpose = TRANSPOSE_TABLE[{dir1, dir2[1]}];
  assign busy = block_valid | rank_valid;

endmodule
