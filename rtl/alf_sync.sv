module alf_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      out <= RESET_VALUE;
    end else begin
      first <= in;
      out <= first;
    end
  end

endmodule
