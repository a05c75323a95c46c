module alf_ccalf_filter (
  input  logic clk,
  input  logic [9:0] centre,
  input  logic [6:0][9:0] taps,
  input  logic [6:0][7:0] coeff,
  input  logic [9:0] base,
  output logic [9:0] result
);

  logic [9:0] centre_q;
  logic [6:0][9:0] taps_q;
  logic signed [10:0] diff_q [7];
  logic signed [7:0] coeff_signed [7];
  logic signed [17:0] product_q [7];
  logic signed [20:0] total;
  logic signed [13:0] shifted_q;
  logic signed [9:0] offset_q;
  logic signed [11:0] base_wide;
  logic signed [11:0] unclipped;

  // sample registers
  always_ff @(posedge clk) begin
    centre_q <= centre;
    taps_q <= taps;
  end

  // differences to the collocated luma sample
  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      diff_q[j] <= {1'b0, taps_q[j]} - {1'b0, centre_q};
    end
  end

  // products
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      coeff_signed[j] = coeff[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      product_q[j] <= diff_q[j] * coeff_signed[j];
    end
  end

  // adder tree and rounding
  assign total = product_q[0] + product_q[1] + product_q[2] + product_q[3] + product_q[4] + product_q[5]
               + product_q[6] + 21'sd64;

  always_ff @(posedge clk) begin
    shifted_q <= 14'(total >>> 7);
  end

  // offset limited to the signed 10-bit range
  always_ff @(posedge clk) begin
    if (shifted_q < -14'sd512) begin
      offset_q <= -10'sd512;
    end else if (shifted_q > 14'sd511) begin
      offset_q <= 10'sd511;
    end else begin
      offset_q <= shifted_q[9:0];
    end
  end

  // add to the chroma sample and clip
  assign base_wide = {2'd0, base};
  assign unclipped = base_wide + offset_q;

  always_comb begin
    if (unclipped < 0) begin
      result = 10'd0;
    end else if (unclipped > 12'sd1023) begin
      result = 10'd1023;
    end else begin
      result = unclipped[9:0];
    end
  end

endmodule
