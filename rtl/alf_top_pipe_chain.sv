module alf_top_pipe_chain #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_MASK = '1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES:0][WIDTH-1:0] data;

  assign data[0] = in_data;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    alf_spine_pipe #(
      .WIDTH(WIDTH),
      .RESET_MASK(RESET_MASK),
      .RESET_VALUE(RESET_VALUE)
    ) u_pipe (
      .clk(clk),
      .rst_n(rst_n),
      .in_data(data[stage]),
      .out_data(data[stage+1])
    );
  end

  assign out_data = data[STAGES];

endmodule
