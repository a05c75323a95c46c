module alf_luma_filter #(
  parameter int ALIGN_STAGES = 0
) (
  input  logic clk,
  input  logic [9:0] centre,
  input  logic [11:0][9:0] first,
  input  logic [11:0][9:0] second,
  input  logic [11:0][1:0] clip_index,
  input  logic [11:0][7:0] coeff,
  input  logic round_large,
  input  logic [9:0] result_centre,
  output logic [9:0] result
);

  logic [9:0] centre_stage [ALIGN_STAGES + 1];
  logic [11:0][9:0] first_stage [ALIGN_STAGES + 1];
  logic [11:0][9:0] second_stage [ALIGN_STAGES + 1];
  logic signed [11:0] pair_sum [12];
  logic signed [11:0] pair_q [12];
  logic signed [7:0] coeff_signed [12];
  logic signed [19:0] product_q [12];
  logic signed [21:0] partial_q [3];
  logic signed [23:0] total;
  logic signed [16:0] shifted_q;
  logic signed [17:0] centre_wide;
  logic signed [17:0] unclipped;

  // sample registers
  // with two lanes a block's coefficients arrive later after its first column,
  // so the samples wait ALIGN_STAGES more cycles
  always_ff @(posedge clk) begin
    centre_stage[0] <= centre;
    first_stage[0] <= first;
    second_stage[0] <= second;
    for (int s = 1; s <= ALIGN_STAGES; s++) begin
      centre_stage[s] <= centre_stage[s - 1];
      first_stage[s] <= first_stage[s - 1];
      second_stage[s] <= second_stage[s - 1];
    end
  end

  // clip and pair sum
  for (genvar j = 0; j < 12; j++) begin : g_pair
    alf_win_clip_pair u_clip (
      .centre(centre_stage[ALIGN_STAGES]),
      .first(first_stage[ALIGN_STAGES][j]),
      .second(second_stage[ALIGN_STAGES][j]),
      .clip_index(clip_index[j]),
      .sum(pair_sum[j])
    );
  end

  always_ff @(posedge clk) begin
    pair_q <= pair_sum;
  end

  // products
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      coeff_signed[j] = coeff[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 12; j++) begin
      product_q[j] <= pair_q[j] * coeff_signed[j];
    end
  end

  // adder tree
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      partial_q[g] <= product_q[4 * g] + product_q[4 * g + 1] + product_q[4 * g + 2] + product_q[4 * g + 3];
    end
  end

  assign total = partial_q[0] + partial_q[1] + partial_q[2] + (round_large ? 24'sd512 : 24'sd64);

  always_ff @(posedge clk) begin
    shifted_q <= round_large ? 17'(total >>> 10) : 17'(total >>> 7);
  end

  // add to the centre and clip
  assign centre_wide = {8'd0, result_centre};
  assign unclipped = centre_wide + shifted_q;

  always_comb begin
    if (unclipped < 0) begin
      result = 10'd0;
    end else if (unclipped > 18'sd1023) begin
      result = 10'd1023;
    end else begin
      result = unclipped[9:0];
    end
  end

endmodule
