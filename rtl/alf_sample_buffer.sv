module alf_sample_buffer #(
  parameter int LANES = 1,
  parameter int RESERVE = 16,
  parameter int TAG_BITS = 23
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [10*LANES-1:0]  in_data,

  output logic                 block_valid,
  output logic [159:0]         block,
  output logic [TAG_BITS-1:0]  block_tag,
  input  logic                 block_granted,
  input  logic                 block_taken,

  output logic                 crowded_next
);

  localparam int DEPTH = 16 + RESERVE;
  localparam int ENTRIES = DEPTH / LANES;
  localparam int BLOCK_ENTRIES = 16 / LANES;
  localparam int BLOCK_SHIFT = $clog2(BLOCK_ENTRIES);
  localparam int SLOTS = (ENTRIES + BLOCK_ENTRIES - 1) / BLOCK_ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] count_next;

  // a taken block leaves from the head, so writes land at the shifted count
  assign base = block_taken ? count_q - COUNT_BITS'(BLOCK_ENTRIES) : count_q;
  assign count_next = base + COUNT_BITS'(in_valid);
  assign block_valid = count_q >= COUNT_BITS'(BLOCK_ENTRIES);

  // more than 16 samples held means fewer than RESERVE free; a granted block leaves
  // with the next edge and no longer counts
  assign crowded_next = block_granted ? {1'b0, count_next} > (COUNT_BITS + 1)'(2 * BLOCK_ENTRIES)
                                      : count_next > COUNT_BITS'(BLOCK_ENTRIES);

  // idle gate
  logic active;
  logic gated_clk;

  assign active = in_valid || block_taken || !rst_n;

  alf_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // entries, oldest first, each behind its own clock gate
  logic [ENTRIES-1:0][10*LANES-1:0] entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                write_here;
    logic                load;
    logic                entry_clk;
    logic [10*LANES-1:0] next;
    logic [10*LANES-1:0] stored;

    assign write_here = in_valid && base == COUNT_BITS'(index);

    if (index + BLOCK_ENTRIES < ENTRIES) begin : g_shift
      assign load = write_here || block_taken;
      assign next = write_here ? in_data : entry[index+BLOCK_ENTRIES];
    end else begin : g_tail
      assign load = write_here;
      assign next = in_data;
    end

    alf_clock_gate u_gate (
      .clk(clk),
      .enable(load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= next;
    end

    assign entry[index] = stored;
  end

  assign block = entry[BLOCK_ENTRIES-1:0];

  // block tags, one slot per block position
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic tag_here;

    assign tag_here = in_valid && in_first && (base >> BLOCK_SHIFT) == COUNT_BITS'(slot);

    if (slot + 1 < SLOTS) begin : g_shift
      always_ff @(posedge gated_clk) begin
        if (tag_here) begin
          slot_tag[slot] <= in_tag;
        end else if (block_taken) begin
          slot_tag[slot] <= slot_tag[slot+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        if (tag_here) begin
          slot_tag[slot] <= in_tag;
        end
      end
    end
  end

  assign block_tag = slot_tag[0];

`ifndef SYNTHESIS
  // checks start once rst_n has been low at four edges in a row and then released; a
  // reset pipeline holds at most three power-up values, which must not count as a reset
  bit reset_seen = 1'b0;
  bit [1:0] reset_low = 2'd0;

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0 ? reset_low + 2'd1 : 2'd0;
    if (rst_n === 1'b0 && reset_low == 2'd3) reset_seen <= 1'b1;
  end

  // overflow means the reserve was derived too small
  a_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> base < COUNT_BITS'(ENTRIES));
  a_block_aligned : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid && in_first |-> base[BLOCK_SHIFT-1:0] == '0);
  a_taken_whole : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    block_taken |-> block_valid);
`endif

endmodule
