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

  // gradient directions
  localparam int DIR_H = 0;
  localparam int DIR_V = 1;
  localparam int DIR_D0 = 2;
  localparam int DIR_D1 = 3;

  // a value as two words whose sum (modulo 2^16) it is
  typedef logic [1:0][15:0] split_t;

  logic [3:0][3:0][12:0] lap;
  logic [3:0][3:0][15:0] magnitude;
  logic [3:0][15:0] negatives;
  logic [3:0] slot_on;
  logic column_zero;
  logic quad_start;
  logic quad_end;
  logic at_edge;
  split_t early [4];
  split_t acc_next [4];
  split_t acc [4];
  split_t edge_v;
  split_t edge_next;
  logic [3:0][15:0] prev;
  logic [3:0][15:0] sum;
  logic quad_closed;
  logic block_valid;
  logic [4:0] block_index;
  logic block_reduced;
  logic [15:0] sum_h;
  logic [15:0] sum_v;
  logic [15:0] sum_d0;
  logic [15:0] sum_d1;
  logic [16:0] activity_sum;
  logic [18:0] activity_scaled;
  logic [2:0] activity_class;
  logic order_valid;
  logic [4:0] order_block;
  logic order_v_gt_h;
  logic order_d0_gt_d1;
  logic [15:0] order_hv_max;
  logic [15:0] order_hv_min;
  logic [15:0] order_d_max;
  logic [15:0] order_d_min;
  logic [2:0] order_activity;
  logic rank_valid;
  logic [4:0] rank_block;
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

  function automatic logic [12:0] laplacian(input logic [9:0] centre, input logic [9:0] a, input logic [9:0] b);
    laplacian = {2'b00, centre, 1'b0} - {3'b000, a} - {3'b000, b};
  endfunction

  function automatic split_t add3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    add3[0] = a ^ b ^ c;
    add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // four magnitudes, their negative count and a split word, reduced without a carry chain
  function automatic split_t reduce(input logic [3:0][15:0] m, input logic [15:0] count, input split_t base);
    split_t a;
    split_t b;
    split_t c;
    split_t d;
    a = add3(m[0], m[1], m[2]);
    b = add3(m[3], count, base[0]);
    c = add3(a[0], a[1], b[0]);
    d = add3(c[0], c[1], b[1]);
    reduce = add3(d[0], d[1], base[1]);
  endfunction

  // laplacians of one column, in the rows of its parity among -2..5
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      int i;
      i = 2 * s + 1 + int'(column_x[0]);
      lap[DIR_H][s] = laplacian(column_centre[i], column_left[i], column_right[i]);
      lap[DIR_V][s] = laplacian(column_centre[i], column_centre[i - 1], column_centre[i + 1]);
      lap[DIR_D0][s] = laplacian(column_centre[i], column_left[i - 1], column_right[i + 1]);
      lap[DIR_D1][s] = laplacian(column_centre[i], column_right[i - 1], column_left[i + 1]);
    end
  end

  // A clamped west edge repeats column 0 in columns -3..-1. Column -2 arrives
  // before column 0, so it counts nothing, and its share (no horizontal
  // gradient, the vertical one of column 0 in the other three) is added with column 1.
  assign column_zero = clamp_left && column_x == -9'sd2;
  assign at_edge = column_x == 9'sd1;

  // reduced window next to the virtual boundary
  assign slot_on = {4{!column_zero}} & {!window_bottom_cut, 1'b1, 1'b1, !window_top_cut};

  // |v| as (v xor sign) plus the count of negative terms
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      negatives[d] = '0;
      for (int s = 0; s < 4; s++) begin
        magnitude[d][s] = '0;
        if (slot_on[s]) begin
          magnitude[d][s] = 16'(lap[d][s][10:0] ^ {11{lap[d][s][12]}});
          negatives[d] = negatives[d] + 16'(lap[d][s][12]);
        end
      end
    end
  end

  // sums over four columns; a block takes two of them
  assign quad_start = column_x[1:0] == 2'b10;
  assign quad_end = column_x[1:0] == 2'b01;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      early[d] = quad_start ? '0 : acc[d];
      if (d != DIR_H && at_edge) begin
        early[d] = add3(early[d][0], early[d][1], edge_v[0]);
        early[d] = add3(early[d][0], early[d][1], edge_v[1]);
      end
      acc_next[d] = reduce(magnitude[d], negatives[d], early[d]);
    end
    edge_next = reduce(magnitude[DIR_V], negatives[DIR_V], '0);
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      acc <= acc_next;
      edge_v <= clamp_left ? edge_next : '0;
      block_index <= 5'((column_x >>> 2) - 9'sd1);
      block_reduced <= window_top_cut | window_bottom_cut;
    end
  end

  // block sums in the cycle after a quad's last column, and the quad kept for the next block
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      sum[d] = prev[d] + acc[d][0] + acc[d][1];
    end
  end

  assign sum_h = sum[DIR_H];
  assign sum_v = sum[DIR_V];
  assign sum_d0 = sum[DIR_D0];
  assign sum_d1 = sum[DIR_D1];

  always_ff @(posedge clk) begin
    if (quad_closed) begin
      for (int d = 0; d < 4; d++) begin
        prev[d] <= acc[d][0] + acc[d][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_closed <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      quad_closed <= column_valid && quad_end;
      block_valid <= column_valid && quad_end && column_x >= 9'sd5;
    end
  end

  // ordering and activity
  assign activity_sum = {1'b0, sum_v} + {1'b0, sum_h};
  assign activity_scaled = block_reduced ? (({2'b00, activity_sum} + {1'b0, activity_sum, 1'b0}) >> 9) : 19'(activity_sum >> 8);
  assign activity_class = activity_scaled > 19'd15 ? ACTIVITY_TABLE[15] : ACTIVITY_TABLE[activity_scaled[3:0]];

  always_ff @(posedge clk) begin
    if (block_valid) begin
      order_block <= block_index;
      order_v_gt_h <= sum_v > sum_h;
      order_d0_gt_d1 <= sum_d0 > sum_d1;
      order_hv_max <= sum_v > sum_h ? sum_v : sum_h;
      order_hv_min <= sum_v > sum_h ? sum_h : sum_v;
      order_d_max <= sum_d0 > sum_d1 ? sum_d0 : sum_d1;
      order_d_min <= sum_d0 > sum_d1 ? sum_d1 : sum_d0;
      order_activity <= activity_class;
    end
  end

  // cross products
  always_ff @(posedge clk) begin
    if (order_valid) begin
      rank_block <= order_block;
      rank_v_gt_h <= order_v_gt_h;
      rank_d0_gt_d1 <= order_d0_gt_d1;
      rank_hv_max <= order_hv_max;
      rank_hv_min <= order_hv_min;
      rank_d_max <= order_d_max;
      rank_d_min <= order_d_min;
      rank_d_cross <= order_d_max * order_hv_min;
      rank_hv_cross <= order_hv_max * order_d_min;
      rank_activity <= order_activity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      rank_valid <= 1'b0;
    end else begin
      order_valid <= block_valid;
      rank_valid <= order_valid;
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
  assign busy = quad_closed | block_valid | order_valid | rank_valid;

endmodule
