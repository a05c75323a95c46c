module alf_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES:0] chain;

  assign chain[0] = rst_in_n;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      chain[stage+1] <= chain[stage];
    end
  end

  assign rst_out_n = chain[STAGES];

endmodule
