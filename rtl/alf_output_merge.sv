module alf_output_merge
  import alf_pkg::*;
#(
  parameter int OUT_SLICES [6] = '{2, 1, 0, 0, 1, 2},
  parameter int HOLD_SLICES [6] = '{2, 1, 0, 0, 1, 2},
  parameter int FIFO_DEPTH = 8
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      core_rst_early_n,
  input  logic                      fab_clk,
  input  logic                      fab_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic [6*LUMA_LANES-1:0]   luma_valid,
  input  logic [60*LUMA_LANES-1:0]  luma_data,
  input  logic [6*11-1:0]           luma_x,
  input  logic [6*13-1:0]           luma_y,
  input  logic [6*3-1:0]            luma_pic,
  input  logic [5:0]                chroma_valid,
  input  logic [5:0]                chroma_cr,
  input  logic [6*10-1:0]           chroma_data,
  input  logic [6*10-1:0]           chroma_x,
  input  logic [6*12-1:0]           chroma_y,
  input  logic [6*3-1:0]            chroma_pic,
  output logic [5:0]                hold,

  output logic                      fs_valid,
  input  logic                      fs_ready,
  output logic [159:0]              fs_data,
  output logic [TAG_BITS-1:0]       fs_tag
);

  localparam int SOURCES = 18;
  localparam int POSITION_BITS = 23;
  localparam int WORD_BITS = TAG_BITS + 160;

  logic [SOURCES-1:0]                request;
  logic [SOURCES-1:0]                grant;
  logic [SOURCES-1:0]                taken_q;
  logic [SOURCES-1:0][WORD_BITS-1:0] word;
  logic                              fifo_full;
  logic                              fifo_almost_full;

  for (genvar stripe = 0; stripe < 6; stripe++) begin : g_stripe
    // reserve: samples sent in the out_hold round trip plus those the partition still sends
    // once it sees out_hold; Cb and Cr alternate, so each gets half of the chroma ones
    localparam int FLIGHT = OUT_SLICES[stripe] + HOLD_SLICES[stripe] + 2;
    localparam int RESERVE_LUMA = LUMA_LANES * (FLIGHT + 16);
    localparam int RESERVE_CHROMA = (FLIGHT + 8 * LUMA_LANES + 1) / 2;

    // the last out_ slice or the partition's out register feeds the buffers
    logic [LUMA_LANES-1:0]    luma_valid_in;
    logic [10*LUMA_LANES-1:0] luma_data_in;
    logic [10:0]              luma_x_in;
    logic [12:0]              luma_y_in;
    logic [2:0]               luma_pic_in;
    logic                     chroma_valid_in;
    logic                     chroma_cr_in;
    logic [9:0]               chroma_data_in;
    logic [9:0]               chroma_x_in;
    logic [11:0]              chroma_y_in;
    logic [2:0]               chroma_pic_in;

    assign luma_valid_in = luma_valid[LUMA_LANES*stripe +: LUMA_LANES];
    assign luma_data_in = luma_data[10*LUMA_LANES*stripe +: 10*LUMA_LANES];
    assign luma_x_in = luma_x[11*stripe +: 11];
    assign luma_y_in = luma_y[13*stripe +: 13];
    assign luma_pic_in = luma_pic[3*stripe +: 3];
    assign chroma_valid_in = chroma_valid[stripe];
    assign chroma_cr_in = chroma_cr[stripe];
    assign chroma_data_in = chroma_data[10*stripe +: 10];
    assign chroma_x_in = chroma_x[10*stripe +: 10];
    assign chroma_y_in = chroma_y[12*stripe +: 12];
    assign chroma_pic_in = chroma_pic[3*stripe +: 3];

    // the lanes of a column are valid together
    logic luma_write;
    logic luma_first;
    logic chroma_first;
    logic [2:0] crowded;

    assign luma_write = luma_valid_in[0];
    assign luma_first = luma_x_in[1:0] == 2'd0 && luma_y_in[1:0] == 2'd0;
    assign chroma_first = chroma_x_in[2:0] == 3'd0 && !chroma_y_in[0];

    // luma
    logic                     luma_block_valid;
    logic [159:0]             luma_block;
    logic [POSITION_BITS-1:0] luma_block_tag;

    alf_sample_buffer #(
      .LANES(LUMA_LANES),
      .RESERVE(RESERVE_LUMA),
      .TAG_BITS(POSITION_BITS)
    ) u_luma_buffer (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(luma_write),
      .in_first(luma_first),
      .in_tag({luma_pic_in, luma_y_in[12:2], luma_x_in[10:2]}),
      .in_data(luma_data_in),
      .block_valid(luma_block_valid),
      .block(luma_block),
      .block_tag(luma_block_tag),
      .block_granted(grant[3*stripe]),
      .block_taken(taken_q[3*stripe]),
      .crowded_next(crowded[0])
    );

    alf_packer #(
      .LUMA(1'b1)
    ) u_luma_packer (
      .block(luma_block),
      .picture(luma_block_tag[22:20]),
      .stripe(3'(stripe)),
      .component(2'd0),
      .block_row(luma_block_tag[19:9]),
      .block_column(luma_block_tag[8:0]),
      .tag(word[3*stripe][159+TAG_BITS:160]),
      .data(word[3*stripe][159:0])
    );

    assign request[3*stripe] = luma_block_valid && !taken_q[3*stripe];

    // Cb and Cr
    for (genvar plane = 0; plane < 2; plane++) begin : g_chroma
      localparam int SOURCE = 3 * stripe + 1 + plane;

      logic                     block_valid;
      logic [159:0]             block;
      logic [POSITION_BITS-1:0] block_tag;

      alf_sample_buffer #(
        .LANES(1),
        .RESERVE(RESERVE_CHROMA),
        .TAG_BITS(POSITION_BITS)
      ) u_buffer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_valid(chroma_valid_in && chroma_cr_in == 1'(plane)),
        .in_first(chroma_first),
        .in_tag({chroma_pic_in, chroma_y_in[11:1], 2'b0, chroma_x_in[9:3]}),
        .in_data(chroma_data_in),
        .block_valid(block_valid),
        .block(block),
        .block_tag(block_tag),
        .block_granted(grant[SOURCE]),
        .block_taken(taken_q[SOURCE]),
        .crowded_next(crowded[1+plane])
      );

      alf_packer #(
        .LUMA(1'b0)
      ) u_packer (
        .block(block),
        .picture(block_tag[22:20]),
        .stripe(3'(stripe)),
        .component(2'(1 + plane)),
        .block_row(block_tag[19:9]),
        .block_column(block_tag[8:0]),
        .tag(word[SOURCE][159+TAG_BITS:160]),
        .data(word[SOURCE][159:0])
      );

      assign request[SOURCE] = block_valid && !taken_q[SOURCE];
    end

    // hold
    logic hold_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        hold_q <= 1'b1;
      end else begin
        hold_q <= crowded != '0;
      end
    end

    assign hold[stripe] = hold_q;

`ifndef SYNTHESIS
    // checks start once rst_n has been low at four edges in a row and then released; a
    // reset pipeline holds at most three power-up values, which must not count as a reset
    bit reset_seen = 1'b0;
    bit [1:0] reset_low = 2'd0;

    always @(posedge core_clk) begin
      reset_low <= core_rst_n === 1'b0 ? reset_low + 2'd1 : 2'd0;
      if (core_rst_n === 1'b0 && reset_low == 2'd3) reset_seen <= 1'b1;
    end

    a_lanes_together : assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
      luma_valid_in == '0 || luma_valid_in == '1);
`endif
  end

  // one block a cycle into the FIFO; a granted block is read and taken in the next cycle,
  // so the grant must leave room for the write still to come
  logic arbitrate;

  assign arbitrate = !fifo_full && !(fifo_almost_full && taken_q != '0);

  alf_rr_arbiter #(
    .REQUESTERS(SOURCES)
  ) u_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .enable(arbitrate),
    .request(request),
    .grant(grant)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= grant;
    end
  end

  logic [WORD_BITS-1:0] granted_word;

  always_comb begin
    granted_word = '0;
    for (int source = 0; source < SOURCES; source++) begin
      granted_word = granted_word | ({WORD_BITS{taken_q[source]}} & word[source]);
    end
  end

  alf_async_fifo #(
    .WIDTH(WORD_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_rst_early_n(core_rst_early_n),
    .wr_valid(taken_q != '0),
    .wr_full(fifo_full),
    .wr_almost_full(fifo_almost_full),
    .wr_data(granted_word),
    .rd_clk(fab_clk),
    .rd_rst_n(fab_rst_n),
    .rd_valid(fs_valid),
    .rd_ready(fs_ready),
    .rd_data({fs_tag, fs_data})
  );

endmodule
