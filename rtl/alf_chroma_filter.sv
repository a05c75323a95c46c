module alf_chroma_filter (
  input  logic clk,
  input  logic [9:0] centre,
  input  logic [5:0][9:0] first,
  input  logic [5:0][9:0] second,
  input  logic [5:0][1:0] clip_index,
  input  logic [5:0][7:0] coeff,
  input  logic round_large,
  input  logic [9:0] result_centre,
  output logic [9:0] result
);

  logic [9:0] centre_q;
  logic [5:0][9:0] first_q;
  logic [5:0][9:0] second_q;
  logic signed [11:0] pair_sum [6];
  logic signed [11:0] pair_q [6];
  logic signed [7:0] coeff_signed [6];
  logic signed [19:0] product_q [6];
  logic signed [22:0] total;
  logic signed [15:0] shifted_q;
  logic signed [16:0] centre_wide;
  logic signed [16:0] unclipped;

  // sample registers
  always_ff @(posedge clk) begin
    centre_q <= centre;
    first_q <= first;
    second_q <= second;
  end

  // clip and pair sum
  for (genvar j = 0; j < 6; j++) begin : g_pair
    alf_win_clip_pair u_clip (
      .centre(centre_q),
      .first(first_q[j]),
      .second(second_q[j]),
      .clip_index(clip_index[j]),
      .sum(pair_sum[j])
    );
  end

  always_ff @(posedge clk) begin
    pair_q <= pair_sum;
  end

  // products
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      coeff_signed[j] = coeff[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      product_q[j] <= pair_q[j] * coeff_signed[j];
    end
  end

  // adder tree and rounding
  assign total = product_q[0] + product_q[1] + product_q[2] + product_q[3] + product_q[4] + product_q[5]
               + (round_large ? 23'sd512 : 23'sd64);

  always_ff @(posedge clk) begin
    shifted_q <= round_large ? 16'(total >>> 10) : 16'(total >>> 7);
  end

  // add to the centre and clip
  assign centre_wide = {7'd0, result_centre};
  assign unclipped = centre_wide + shifted_q;

  always_ff @(posedge clk) begin
    if (unclipped < 0) begin
      result <= 10'd0;
    end else if (unclipped > 17'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= unclipped[9:0];
    end
  end

endmodule
