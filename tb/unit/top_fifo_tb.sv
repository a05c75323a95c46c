`timescale 1ns/1ps

module top_fifo_tb;

  localparam int DEPTH = 8;
  localparam int EVENTS = 60;

  real  fab_half = 0.625;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  always #0.5555 core_clk = !core_clk;

  initial begin
    #0.23;
    forever #(fab_half) fab_clk = !fab_clk;
  end

  // resets as the top builds them
  logic core_early_n;
  logic core_pipe_n;
  logic fab_sync_n;

  alf_reset_sync #(.STAGES(4)) u_core_sync (
    .clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_early_n)
  );

  alf_reset_pipe #(.STAGES(3)) u_core_pipe (
    .clk(core_clk), .rst_in_n(core_early_n), .rst_out_n(core_pipe_n)
  );

  alf_reset_sync u_fab_sync (
    .clk(fab_clk), .rst_in_n(fab_rst_n), .test_mode(1'b0), .rst_out_n(fab_sync_n)
  );

  logic        wr_valid;
  logic        wr_full;
  logic [31:0] wr_data;
  logic        rd_valid;
  logic        rd_ready;
  logic [31:0] rd_data;

  alf_async_fifo #(
    .WIDTH(32),
    .DEPTH(DEPTH)
  ) dut (
    .test_mode(1'b0),
    .scan_en(1'b0),
    .wr_clk(core_clk),
    .wr_rst_n(core_pipe_n),
    .wr_rst_early_n(core_early_n),
    .wr_valid(wr_valid),
    .wr_full(wr_full),
    .wr_data(wr_data),
    .rd_clk(fab_clk),
    .rd_rst_n(fab_sync_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data)
  );

  // writer: a value that never repeats, offered whenever the FIFO has room
  int unsigned written = 0;
  int          write_percent = 90;

  logic        wr_want;

  assign wr_data = written;
  assign wr_valid = wr_want && !wr_full;

  always @(posedge core_clk) begin
    if (wr_valid && core_pipe_n === 1'b1) written <= written + 1;
    wr_want <= $urandom_range(99) < write_percent;
  end

  // reader and checks
  int unsigned received = 0;
  longint      last = -1;
  int          errors = 0;
  int          resets = 0;
  int          core_low_fab_edges = 0;
  int          fab_low_edges = 0;
  bit          waiting = 1'b0;
  logic [31:0] waiting_value;
  int          read_percent = 70;

  always @(posedge fab_clk) begin
    core_low_fab_edges = core_rst_n ? 0 : core_low_fab_edges + 1;
    fab_low_edges = fab_rst_n ? 0 : fab_low_edges + 1;

    if (fab_low_edges >= 2 && rd_valid !== 1'b0) begin
      $error("valid high in a fabric reset");
      errors++;
    end
    if (core_low_fab_edges > 3 && rd_valid !== 1'b0) begin
      $error("valid high %0d fab_clk cycles into a core reset", core_low_fab_edges);
      errors++;
    end
    if (waiting && dut.read_reset_n === 1'b1 && (rd_valid !== 1'b1 || rd_data !== waiting_value)) begin
      $error("a waiting word was withdrawn or changed");
      errors++;
    end

    if (rd_valid === 1'b1 && rd_ready) begin
      if ($isunknown(rd_data) || longint'(rd_data) <= last || rd_data >= written) begin
        $error("read %h after %0d, %0d written", rd_data, last, written);
        errors++;
      end
      last = rd_data;
      received++;
    end

    waiting = rd_valid === 1'b1 && !rd_ready;
    waiting_value = rd_data;
    rd_ready <= $urandom_range(99) < read_percent;
  end

  // random resets of either domain or both, some shorter than a cycle; a reset falls on a
  // falling edge of its own clock, as at the top's bench, and rises at any time
  task automatic pulse(bit core, bit fab, real width);
    if (core) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    if (fab) begin
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
    end
    #(width);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("write_percent=%d", write_percent));
    void'($value$plusargs("read_percent=%d", read_percent));
    if ($test$plusargs("slow_fab")) fab_half = 1.37;

    // both resets fall with an edge, so that the synchronizers clear at once as in silicon
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #5.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      int kind;
      #($urandom_range(400, 40) * 1.0 + $urandom_range(999) / 1000.0);
      kind = $urandom_range(2);
      pulse(kind != 1, kind != 0, $urandom_range(200, 2) / 10.0);
      resets++;
    end

    // drain
    write_percent = 0;
    read_percent = 100;
    #400;
    if (written - received > DEPTH * resets) begin
      $error("%0d words lost in %0d resets", written - received, resets);
      errors++;
    end
    $display("%0d words written, %0d read, %0d resets", written, received, resets);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
