// chain k < 24 runs from scan_in_q[k] through chain k % 4 of partition
// k / 4, which holds the flops c*N/4 to (c+1)*N/4 - 1 of its N (none in a
// stub, whose scan_out follows scan_in), then through scan_out_q[k] and the
// top's segment; a scan flop stores the complement of SI and the port
// registers keep their value, so a bit leaves a chain of n scan flops n + 2
// cycles after it entered (n for chains 24 and 25), inverted when n is odd.
// TOP_FLOPS, the top's flops in each chain, comes from the stitch's log.
`timescale 1ns/1ps

module top_scan_shift_tb;

  import top_scan_chains::*;

  localparam int EXTRA = 256;
`ifdef PARTITIONS
  localparam int STRIPE_FLOPS = `STRIPE_FLOPS;
`else
  localparam int STRIPE_FLOPS = 0;
`endif

  logic clk = 1'b0;
  logic [25:0] scan_in = '0;
  wire [25:0] scan_out;

  alf_top dut (
    .core_clk(clk),
    .fab_clk(clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int flops [26];
  int delay [26];
  int cycles;
  bit sent [26][$];
  logic [31:0] state [26];
  int errors;
  int checked [26];

  always #2.5 clk = ~clk;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    cycles = 0;
    for (int k = 0; k < 26; k++) begin
      if (k >= 24) begin
        flops[k] = TOP_FLOPS[k];
        delay[k] = flops[k];
      end else begin
        flops[k] = ((k % 4) + 1) * STRIPE_FLOPS / 4 - (k % 4) * STRIPE_FLOPS / 4 + TOP_FLOPS[k];
        delay[k] = flops[k] + 2;
      end
      cycles = delay[k] > cycles ? delay[k] : cycles;
      state[k] = 32'h2468_ace1 + 32'h0303_0303 * k;
      checked[k] = 0;
    end
    cycles += EXTRA;
    errors = 0;
    $display("scan: 26 chains, %0d shift cycles", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < 26; k++) begin
        state[k] = lfsr_next(state[k]);
        scan_in[k] = state[k][0];
        sent[k].push_back(state[k][0]);
      end
      @(posedge clk);
      #1;
      for (int k = 0; k < 26; k++) begin
        int entered;
        logic expected;
        entered = cycle - delay[k] + 1;
        if (entered < 0) continue;
        expected = sent[k][entered] ^ flops[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)",
                     k, cycle, scan_out[k], expected, entered);
        end
      end
    end

    for (int k = 0; k < 26; k++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared", k, flops[k], checked[k]);
      if (checked[k] == 0) errors++;
    end
    if (errors != 0) begin
      $error("scan: %0d bits out of order or unknown", errors);
      $display("SCAN FAIL");
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
