// chain c holds the flops c*FLOPS/4 to (c+1)*FLOPS/4 - 1 of the stitching,
// and a scan flop stores the complement of SI, so a bit leaves a chain of n
// flops n cycles after it entered, inverted when n is odd
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int FLOPS = `SCAN_FLOPS;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  alf_stripe dut (
    .core_clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest;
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
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = (c + 1) * FLOPS / CHAINS - c * FLOPS / CHAINS;
      longest = length[c] > longest ? length[c] : longest;
      state[c] = 32'h1357_9bdf + 32'h0101_0101 * c;
      checked[c] = 0;
    end
    cycles = longest + EXTRA;
    errors = 0;
    $display("scan: %0d flops, chains of %0d %0d %0d %0d, %0d shift cycles",
             FLOPS, length[0], length[1], length[2], length[3], cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // drive the next bit of every chain well ahead of the rising edge
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_next(state[c]);
        scan_in[c] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        logic expected;
        entered = cycle - length[c] + 1;
        if (entered < 0) continue;
        expected = sent[c][entered] ^ length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)",
                     c, cycle, scan_out[c], expected, entered);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("scan: chain %0d, %0d flops, %0d bits compared", c, length[c], checked[c]);
    if (errors != 0) begin
      $error("scan: %0d bits out of order or unknown", errors);
      $display("SCAN FAIL");
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
