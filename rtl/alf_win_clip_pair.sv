module alf_win_clip_pair (
  input  logic [9:0] centre,
  input  logic [9:0] first,
  input  logic [9:0] second,
  input  logic [1:0] clip_index,
  output logic signed [11:0] sum
);

  logic signed [10:0] limit;
  logic signed [10:0] first_diff;
  logic signed [10:0] second_diff;
  logic signed [10:0] first_clipped;
  logic signed [10:0] second_clipped;

  // clipping values at 10 bits (ITU-T H.266, clause 7.4.3.18)
  // index 0 stands for 1024, which no 10-bit difference reaches, so 1023 is used
  always_comb begin
    case (clip_index)
      2'd0: limit = 11'sd1023;
      2'd1: limit = 11'sd128;
      2'd2: limit = 11'sd32;
      default: limit = 11'sd8;
    endcase
  end

  assign first_diff = {1'b0, first} - {1'b0, centre};
  assign second_diff = {1'b0, second} - {1'b0, centre};

  always_comb begin
    first_clipped = first_diff;
    if (first_diff > limit) begin
      first_clipped = limit;
    end else if (first_diff < -limit) begin
      first_clipped = -limit;
    end

    second_clipped = second_diff;
    if (second_diff > limit) begin
      second_clipped = limit;
    end else if (second_diff < -limit) begin
      second_clipped = -limit;
    end
  end

  assign sum = first_clipped + second_clipped;

endmodule
