module alf_spine_pipe #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_MASK = '1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // only the bits in RESET_MASK (the valids) are reset
  always_ff @(posedge clk) begin
    out_data <= rst_n ? in_data : (RESET_VALUE & RESET_MASK) | (in_data & ~RESET_MASK);
  end

endmodule
