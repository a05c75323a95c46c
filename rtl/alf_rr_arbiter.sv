module alf_rr_arbiter #(
  parameter int REQUESTERS = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  // requesters after the last winner go first
  logic [REQUESTERS-1:0] after_q;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pool;

  assign masked = request & after_q;
  assign pool = masked != '0 ? masked : request;
  assign grant = enable ? pool & (~pool + REQUESTERS'(1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '0;
    end else if (grant != '0) begin
      after_q <= ~((grant << 1) - REQUESTERS'(1));
    end
  end

`ifndef SYNTHESIS
  // checks start once rst_n has been low at four edges in a row and then released; a
  // reset pipeline holds at most three power-up values, which must not count as a reset
  bit reset_seen = 1'b0;
  bit [1:0] reset_low = 2'd0;

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0 ? reset_low + 2'd1 : 2'd0;
    if (rst_n === 1'b0 && reset_low == 2'd3) reset_seen <= 1'b1;
  end

  a_one_hot : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(grant));
  a_granted_requests : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (grant & ~request) == '0);
`endif

endmodule
