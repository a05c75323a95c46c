// scan shift through the top's own chains of the final netlist: chain 24 on
// core_clk and chain 25 on fab_clk, lengths from the stitch. Every scan flop
// stores the complement of SI, so a bit leaves a chain of n flops n cycles
// after it entered, inverted when n is odd. Each chain shifts its own
// pseudo-random stream, so a broken, short, long or crossed chain fails.
`timescale 1ns/1ps

module top_scan_shift_tb;

  localparam int CHAINS = 2;
  localparam int EXTRA = 256;
  localparam int CHAIN_INDEX [CHAINS] = '{24, 25};
  localparam int CHAIN_LENGTH [CHAINS] = '{`CORE_FLOPS, `FAB_FLOPS};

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

  int cycles;
  bit sent [CHAINS][$];
  logic [31:0] state [CHAINS];
  int errors;
  int checked [CHAINS];

  always #2.5 clk = ~clk;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      cycles = CHAIN_LENGTH[c] > cycles ? CHAIN_LENGTH[c] : cycles;
      state[c] = 32'h2468_ace1 + 32'h0303_0303 * c;
      checked[c] = 0;
    end
    cycles += EXTRA;
    errors = 0;
    $display("scan: chains 24 and 25 of %0d and %0d flops, %0d shift cycles",
             CHAIN_LENGTH[0], CHAIN_LENGTH[1], cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_next(state[c]);
        scan_in[CHAIN_INDEX[c]] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_LENGTH[c] + 1;
        if (entered < 0) continue;
        expected = sent[c][entered] ^ CHAIN_LENGTH[c][0];
        checked[c]++;
        if (scan_out[CHAIN_INDEX[c]] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)",
                     CHAIN_INDEX[c], cycle, scan_out[CHAIN_INDEX[c]], expected, entered);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan: chain %0d, %0d flops, %0d bits compared", CHAIN_INDEX[c], CHAIN_LENGTH[c], checked[c]);
    if (errors != 0 || checked[0] == 0 || checked[1] == 0) begin
      $error("scan: %0d bits out of order or unknown", errors);
      $display("SCAN FAIL");
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
