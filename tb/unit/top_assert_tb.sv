`timescale 1ns/1ps

// each run of +fault=NAME puts one fault into a sample buffer, the arbiter or the FIFO once
// the reset has acted, and the check of that name must stop the run; without +fault the
// units run clean and the run ends in TEST PASS
module top_assert_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  string fault = "none";
  logic [3:0] jump;

  always #0.5555 core_clk = !core_clk;

  initial begin
    #0.31;
    forever #0.625 fab_clk = !fab_clk;
  end

  // sample buffer of one lane with a reserve of 4 entries
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [22:0]  in_tag = '0;
  logic [9:0]   in_data = '0;
  logic         block_valid;
  logic [159:0] block;
  logic [22:0]  block_tag;
  logic         block_granted = 1'b0;
  logic         block_taken = 1'b0;
  logic         crowded_next;

  alf_sample_buffer #(
    .LANES(1),
    .RESERVE(4),
    .TAG_BITS(23)
  ) u_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_tag(in_tag),
    .in_data(in_data),
    .block_valid(block_valid),
    .block(block),
    .block_tag(block_tag),
    .block_granted(block_granted),
    .block_taken(block_taken),
    .crowded_next(crowded_next)
  );

  // arbiter of four
  logic       enable = 1'b0;
  logic [3:0] request = '0;
  logic [3:0] grant;

  alf_rr_arbiter #(
    .REQUESTERS(4)
  ) u_arbiter (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(enable),
    .request(request),
    .grant(grant)
  );

  // FIFO of eight words
  logic       wr_valid = 1'b0;
  logic       wr_full;
  logic       wr_almost_full;
  logic [7:0] wr_data = '0;
  logic       rd_valid;
  logic       rd_ready = 1'b0;
  logic [7:0] rd_data;

  alf_async_fifo #(
    .WIDTH(8),
    .DEPTH(8)
  ) u_fifo (
    .test_mode(1'b0),
    .scan_en(1'b0),
    .wr_clk(core_clk),
    .wr_rst_n(rst_n),
    .wr_rst_early_n(rst_n),
    .wr_valid(wr_valid),
    .wr_full(wr_full),
    .wr_almost_full(wr_almost_full),
    .wr_data(wr_data),
    .rd_clk(fab_clk),
    .rd_rst_n(fab_rst_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data)
  );

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // one sample into the buffer; first marks a block's first sample
  task automatic write_sample(bit first);
    in_valid = 1'b1;
    in_first = first;
    core_cycles(1);
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));

    // resets are asserted with an edge and held, then released
    core_cycles(2);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_cycles(12);

    // clean traffic: two blocks in and out, a few grants, eight words through the FIFO
    repeat (2) begin
      for (int index = 0; index < 16; index++) write_sample(index == 0);
      block_taken = 1'b1;
      core_cycles(1);
      block_taken = 1'b0;
    end
    request = 4'b1011;
    enable = 1'b1;
    core_cycles(6);
    enable = 1'b0;
    request = '0;
    rd_ready = 1'b1;
    for (int index = 0; index < 8; index++) begin
      wait (!wr_full);
      @(negedge core_clk);
      wr_valid = !wr_full;
      wr_data = 8'(index);
      core_cycles(1);
      wr_valid = 1'b0;
    end
    core_cycles(20);

    case (fault)
      "overflow": begin
        // 20 entries: the 21st sample has no room
        for (int index = 0; index < 21; index++) write_sample(index % 16 == 0);
      end
      "aligned": begin
        for (int index = 0; index < 3; index++) write_sample(index == 0);
        write_sample(1'b1);
      end
      "taken": begin
        block_taken = 1'b1;
        core_cycles(1);
        block_taken = 1'b0;
      end
      "one_hot": begin
        request = 4'b0011;
        force u_arbiter.grant = 4'b0011;
        core_cycles(2);
        release u_arbiter.grant;
      end
      "granted": begin
        request = 4'b0001;
        force u_arbiter.grant = 4'b0100;
        core_cycles(2);
        release u_arbiter.grant;
      end
      "full": begin
        // the reader stops and the writer ignores full
        rd_ready = 1'b0;
        wr_valid = 1'b1;
        core_cycles(20);
        wr_valid = 1'b0;
      end
      "empty": begin
        force u_fifo.rd_valid = 1'b1;
        repeat (2) @(negedge fab_clk);
        release u_fifo.rd_valid;
      end
      "fill": begin
        // a write pointer twelve words ahead of the read pointer, as a broken crossing would give
        jump = 4'(u_fifo.read_count_q + 4'd12);
        jump = jump ^ (jump >> 1);
        force u_fifo.write_gray_seen = jump;
        repeat (2) @(negedge fab_clk);
        release u_fifo.write_gray_seen;
      end
      "none": ;
      default: $fatal(1, "unknown fault %s", fault);
    endcase

    core_cycles(20);
    if (fault == "none") $display("TEST PASS");
    else $display("TEST FAIL: fault %s was not caught", fault);
    $finish;
  end

endmodule
