module alf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // no reset: both halves of the FIFO stay in reset for longer than these two stages take
  // to flush, and a plain chain is what the crossing check expects
  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= in;
    out <= first;
  end

endmodule
