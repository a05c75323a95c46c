module alf_async_fifo #(
  parameter int WIDTH = 188,
  parameter int DEPTH = 8
) (
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_rst_early_n,
  input  logic             wr_valid,
  output logic             wr_full,
  output logic             wr_almost_full,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] count;
    count[ADDR] = gray[ADDR];
    for (int bit_index = ADDR - 1; bit_index >= 0; bit_index--) begin
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    end
    return count;
  endfunction

  // each half is held in reset by the other domain's reset too
  logic write_cross_n;
  logic write_reset_n;
  logic read_cross_n;
  logic read_reset_n;

  alf_reset_sync u_write_cross (
    .clk(wr_clk),
    .rst_in_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_out_n(write_cross_n)
  );

  assign write_reset_n = wr_rst_n && write_cross_n;

  // the early reset asserts at once and the pipelined one releases last, so the read half
  // is in reset before the write pointer can jump and until it has settled
  alf_reset_sync u_read_cross (
    .clk(rd_clk),
    .rst_in_n(wr_rst_n && wr_rst_early_n),
    .test_mode(test_mode),
    .rst_out_n(read_cross_n)
  );

  assign read_reset_n = rd_rst_n && read_cross_n;

  // write half
  logic [ADDR:0] write_count_q;
  logic [ADDR:0] write_gray_q;
  logic [ADDR:0] read_gray_seen;
  logic          write_live_q;
  logic          read_live_q;
  logic          read_live_seen;
  logic          write;

  alf_sync #(
    .WIDTH(ADDR + 1)
  ) u_read_pointer (
    .clk(wr_clk),
    .in(read_gray_q),
    .out(read_gray_seen)
  );

  alf_sync u_read_live (
    .clk(wr_clk),
    .in(read_live_q),
    .out(read_live_seen)
  );

  logic [ADDR:0] write_fill;
  logic          pointers_full;

  assign write_fill = write_count_q - from_gray(read_gray_seen);
  assign pointers_full = write_gray_q == {~read_gray_seen[ADDR:ADDR-1], read_gray_seen[ADDR-2:0]};
  assign wr_full = !write_live_q || !read_live_seen || pointers_full;
  assign wr_almost_full = wr_full || write_fill == (ADDR + 1)'(DEPTH - 1);
  assign write = wr_valid && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (!write_reset_n) begin
      write_live_q <= 1'b0;
    end else begin
      write_live_q <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!write_reset_n) begin
      write_count_q <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_count_q <= write_count_q + 1'b1;
      write_gray_q <= to_gray(write_count_q + 1'b1);
    end
  end

  // storage, one clock gate per entry
  logic [DEPTH-1:0][WIDTH-1:0] memory;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    alf_clock_gate u_gate (
      .clk(wr_clk),
      .enable((write && write_count_q[ADDR-1:0] == ADDR'(index)) || !wr_rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign memory[index] = stored;
  end

  // read half; the port register is the head entry and is freed when it leaves
  logic [ADDR:0] read_count_q;
  logic [ADDR:0] read_gray_q;
  logic [ADDR:0] read_count_next;
  logic [ADDR:0] write_gray_seen;
  logic          write_live_seen;
  logic          have_head;
  logic          have_next;

  alf_sync #(
    .WIDTH(ADDR + 1)
  ) u_write_pointer (
    .clk(rd_clk),
    .in(write_gray_q),
    .out(write_gray_seen)
  );

  // after a short fabric reset the read half can run before its copy of the write pointer
  // has seen the write half's reset, so it takes nothing until the write half is live again;
  // this synchronizer clears at once when the write half goes into reset
  alf_reset_sync u_write_live (
    .clk(rd_clk),
    .rst_in_n(write_live_q),
    .test_mode(test_mode),
    .rst_out_n(write_live_seen)
  );

  assign read_count_next = read_count_q + 1'b1;
  assign have_head = read_live_q && write_live_seen && read_gray_q != write_gray_seen;
  assign have_next = to_gray(read_count_next) != write_gray_seen;

  always_ff @(posedge rd_clk) begin
    if (!read_reset_n) begin
      read_live_q <= 1'b0;
      read_count_q <= '0;
      read_gray_q <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_live_q <= 1'b1;
      if (!rd_valid) begin
        rd_valid <= have_head;
      end else if (rd_ready) begin
        read_count_q <= read_count_next;
        read_gray_q <= to_gray(read_count_next);
        rd_valid <= have_next;
      end
    end
  end

  // The port register loads only an entry that the crossed write pointer covers, and
  // not in the read half's reset, when the live flag's copy can be stale. The reset is
  // taken through read_live_q, a register, so that its asynchronous assertion never
  // reaches the load; fs_ready only steers it.
  always_ff @(posedge rd_clk) begin
    if (!rd_valid) begin
      if (have_head) begin
        rd_data <= memory[read_count_q[ADDR-1:0]];
      end
    end else if (rd_ready && have_next) begin
      rd_data <= memory[read_count_next[ADDR-1:0]];
    end
  end

`ifndef SYNTHESIS
  // checks start once each half's reset has been low at four edges in a row and then
  // released; a reset pipeline holds at most three power-up values, which must not count
  logic [ADDR:0] read_fill;
  bit            write_reset_seen = 1'b0;
  bit [1:0]      write_reset_low = 2'd0;
  bit            read_reset_seen = 1'b0;
  bit [1:0]      read_reset_low = 2'd0;

  assign read_fill = from_gray(write_gray_seen) - read_count_q;

  always @(posedge wr_clk) begin
    write_reset_low <= write_reset_n === 1'b0 ? write_reset_low + 2'd1 : 2'd0;
    if (write_reset_n === 1'b0 && write_reset_low == 2'd3) write_reset_seen <= 1'b1;
  end

  always @(posedge rd_clk) begin
    read_reset_low <= read_reset_n === 1'b0 ? read_reset_low + 2'd1 : 2'd0;
    if (read_reset_n === 1'b0 && read_reset_low == 2'd3) read_reset_seen <= 1'b1;
  end

  // a write may meet the read half going into a core reset, which empties the FIFO anyway;
  // the read half takes the early reset, so its zero pointer can arrive a cycle before the
  // pipelined reset reaches the write half
  a_no_write_when_full : assert property (@(posedge wr_clk)
    disable iff (!write_reset_seen || write_reset_n !== 1'b1 || wr_rst_early_n !== 1'b1)
    !(wr_valid && pointers_full));
  a_no_read_when_empty : assert property (@(posedge rd_clk) disable iff (!read_reset_seen || read_reset_n !== 1'b1)
    rd_valid |-> read_fill != '0);
  a_fill_bound : assert property (@(posedge rd_clk) disable iff (!read_reset_seen || read_reset_n !== 1'b1)
    write_live_seen |-> read_fill <= (ADDR + 1)'(DEPTH));
`endif

endmodule
