module alf_top
  import alf_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  input  logic [47:0]  sao0_data,
  input  logic         sao0_valid,
  output logic         sao0_ready,
  input  logic [47:0]  sao1_data,
  input  logic         sao1_valid,
  output logic         sao1_ready,
  input  logic [47:0]  sao2_data,
  input  logic         sao2_valid,
  output logic         sao2_ready,
  input  logic [47:0]  sao3_data,
  input  logic         sao3_valid,
  output logic         sao3_ready,
  input  logic [47:0]  sao4_data,
  input  logic         sao4_valid,
  output logic         sao4_ready,
  input  logic [47:0]  sao5_data,
  input  logic         sao5_valid,
  output logic         sao5_ready,

  output logic [159:0] fs_data,
  output logic [27:0]  fs_tag,
  output logic         fs_valid,
  input  logic         fs_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // register slices per link
  localparam int SAO_SLICES [6] = '{1, 2, 3, 3, 2, 1};
  localparam int PIX_SLICES [6] = '{0, 0, 0, 0, 0, 0};
  localparam int CFG_SLICES [6] = '{0, 0, 0, 0, 0, 0};
  localparam int HALO_WEST_SLICES [6] = '{0, 0, 0, 0, 0, 0};
  localparam int HALO_EAST_SLICES [6] = '{0, 0, 0, 0, 0, 0};
  localparam int OUT_SLICES [6] = '{2, 1, 0, 0, 1, 2};
  localparam int HOLD_SLICES [6] = '{2, 1, 0, 0, 1, 2};
  localparam int RESET_STAGES = 3;
  localparam int FIFO_DEPTH = 8;

  localparam int LANES = LUMA_LANES;
  localparam int OUT_BITS = 11 * LANES + 64;

  // resets
  logic       core_reset_early_n;
  logic       port_rst_n;
  logic       port_slice_rst_n;
  logic       west_rst_n;
  logic [5:0] stripe_rst_n;
  logic [5:0] spine_rst_n;
  logic       east_rst_n;
  logic       fab_reset_n;

  // four stages keep this early reset low until the pipelined resets have fallen
  alf_reset_sync #(
    .STAGES(RESET_STAGES + 1)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_early_n)
  );

  // the port slices have a pipeline of their own at the west end; the early reset also
  // clears them, so that each sao<k>_ready falls at the first edge of a core reset
  alf_reset_pipe #(
    .STAGES(RESET_STAGES)
  ) u_reset_port (
    .clk(core_clk),
    .rst_in_n(core_reset_early_n),
    .rst_out_n(port_rst_n)
  );

  assign port_slice_rst_n = port_rst_n && core_reset_early_n;

  alf_reset_pipe #(
    .STAGES(RESET_STAGES)
  ) u_reset_west (
    .clk(core_clk),
    .rst_in_n(core_reset_early_n),
    .rst_out_n(west_rst_n)
  );

  // each partition's rst_n has a pipeline of its own, to keep its last register at the pin
  for (genvar stripe = 0; stripe < 6; stripe++) begin : g_reset
    alf_reset_pipe #(
      .STAGES(RESET_STAGES)
    ) u_reset_stripe (
      .clk(core_clk),
      .rst_in_n(core_reset_early_n),
      .rst_out_n(stripe_rst_n[stripe])
    );

    alf_reset_pipe #(
      .STAGES(RESET_STAGES)
    ) u_reset_spine (
      .clk(core_clk),
      .rst_in_n(core_reset_early_n),
      .rst_out_n(spine_rst_n[stripe])
    );
  end

  alf_reset_pipe #(
    .STAGES(RESET_STAGES)
  ) u_reset_east (
    .clk(core_clk),
    .rst_in_n(core_reset_early_n),
    .rst_out_n(east_rst_n)
  );

  alf_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_in_n(fab_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fab_reset_n)
  );

  // input streams
  logic [5:0][47:0] sao_data;
  logic [5:0]       sao_valid;
  logic [5:0]       sao_ready;

  assign sao_data[0] = sao0_data;
  assign sao_valid[0] = sao0_valid;
  assign sao0_ready = sao_ready[0];
  assign sao_data[1] = sao1_data;
  assign sao_valid[1] = sao1_valid;
  assign sao1_ready = sao_ready[1];
  assign sao_data[2] = sao2_data;
  assign sao_valid[2] = sao2_valid;
  assign sao2_ready = sao_ready[2];
  assign sao_data[3] = sao3_data;
  assign sao_valid[3] = sao3_valid;
  assign sao3_ready = sao_ready[3];
  assign sao_data[4] = sao4_data;
  assign sao_valid[4] = sao4_valid;
  assign sao4_ready = sao_ready[4];
  assign sao_data[5] = sao5_data;
  assign sao_valid[5] = sao5_valid;
  assign sao5_ready = sao_ready[5];

  // links between the spine and the partitions
  logic [5:0][47:0]           pix_data;
  logic [5:0]                 pix_valid;
  logic [5:0]                 pix_ready;
  logic [5:0][71:0]           cfg_word;
  logic [5:0]                 cfg_valid;
  logic [5:0]                 cfg_ready;
  logic [5:0][47:0]           halo_w_data;
  logic [5:0]                 halo_w_valid;
  logic [5:0]                 halo_w_ready;
  logic [5:0][47:0]           halo_e_data;
  logic [5:0]                 halo_e_valid;
  logic [5:0]                 halo_e_ready;
  logic [5:0][47:0]           west_data;
  logic [5:0]                 west_valid;
  logic [5:0]                 west_ready;
  logic [5:0][47:0]           east_data;
  logic [5:0]                 east_valid;
  logic [5:0]                 east_ready;
  logic [5:0][3:0]            head_row;
  logic [5:0][3:0]            head_column;

  logic [5:0][LANES-1:0]      luma_valid;
  logic [5:0][10*LANES-1:0]   luma_data;
  logic [5:0][10:0]           luma_x;
  logic [5:0][12:0]           luma_y;
  logic [5:0][2:0]            luma_pic;
  logic [5:0]                 chroma_valid;
  logic [5:0]                 chroma_cr;
  logic [5:0][9:0]            chroma_data;
  logic [5:0][9:0]            chroma_x;
  logic [5:0][11:0]           chroma_y;
  logic [5:0][2:0]            chroma_pic;
  logic [5:0]                 hold_at_stripe;

  logic [5:0][OUT_BITS-1:0]   out_at_stripe;
  logic [5:0][OUT_BITS-1:0]   out_at_merge;
  logic [5:0]                 hold_at_merge;

  for (genvar stripe = 0; stripe < 6; stripe++) begin : g_spine
    // sao link; the port slice's ready register drives the pin
    logic        port_valid;
    logic        port_ready;
    logic [47:0] port_data;
    logic        rx_valid;
    logic        rx_ready;
    logic [47:0] rx_data;

    alf_spine_slice #(
      .WIDTH(48)
    ) u_sao_port (
      .clk(core_clk),
      .rst_n(port_slice_rst_n),
      .in_valid(sao_valid[stripe]),
      .in_ready(sao_ready[stripe]),
      .in_data(sao_data[stripe]),
      .out_valid(port_valid),
      .out_ready(port_ready),
      .out_data(port_data)
    );

    alf_top_slice_chain #(
      .WIDTH(48),
      .STAGES(SAO_SLICES[stripe] - 1)
    ) u_sao_link (
      .clk(core_clk),
      .rst_n(west_rst_n),
      .in_valid(port_valid),
      .in_ready(port_ready),
      .in_data(port_data),
      .out_valid(rx_valid),
      .out_ready(rx_ready),
      .out_data(rx_data)
    );

    // stream decode
    logic        rx_pix_valid;
    logic        rx_pix_ready;
    logic [47:0] rx_pix_data;
    logic        rx_cfg_valid;
    logic        rx_cfg_ready;
    logic [71:0] rx_cfg_word;

    alf_stream_rx #(
      .HAS_WEST(stripe != 0),
      .HAS_EAST(stripe != 5)
    ) u_rx (
      .clk(core_clk),
      .rst_n(spine_rst_n[stripe]),
      .in_valid(rx_valid),
      .in_ready(rx_ready),
      .in_data(rx_data),
      .pix_valid(rx_pix_valid),
      .pix_ready(rx_pix_ready),
      .pix_data(rx_pix_data),
      .cfg_valid(rx_cfg_valid),
      .cfg_ready(rx_cfg_ready),
      .cfg_addr(rx_cfg_word[71:64]),
      .cfg_data(rx_cfg_word[63:0]),
      .west_valid(west_valid[stripe]),
      .west_ready(west_ready[stripe]),
      .west_data(west_data[stripe]),
      .east_valid(east_valid[stripe]),
      .east_ready(east_ready[stripe]),
      .east_data(east_data[stripe]),
      .head_row(head_row[stripe]),
      .head_column(head_column[stripe]),
      .east_head_row(head_row[stripe == 5 ? 5 : stripe + 1]),
      .east_head_column(head_column[stripe == 5 ? 5 : stripe + 1])
    );

    alf_top_slice_chain #(
      .WIDTH(48),
      .STAGES(PIX_SLICES[stripe])
    ) u_pix_link (
      .clk(core_clk),
      .rst_n(spine_rst_n[stripe]),
      .in_valid(rx_pix_valid),
      .in_ready(rx_pix_ready),
      .in_data(rx_pix_data),
      .out_valid(pix_valid[stripe]),
      .out_ready(pix_ready[stripe]),
      .out_data(pix_data[stripe])
    );

    alf_top_slice_chain #(
      .WIDTH(72),
      .STAGES(CFG_SLICES[stripe])
    ) u_cfg_link (
      .clk(core_clk),
      .rst_n(spine_rst_n[stripe]),
      .in_valid(rx_cfg_valid),
      .in_ready(rx_cfg_ready),
      .in_data(rx_cfg_word),
      .out_valid(cfg_valid[stripe]),
      .out_ready(cfg_ready[stripe]),
      .out_data(cfg_word[stripe])
    );

    // halo links to the neighbours
    if (stripe > 0) begin : g_west_link
      alf_top_slice_chain #(
        .WIDTH(48),
        .STAGES(HALO_WEST_SLICES[stripe])
      ) u_halo_west_link (
        .clk(core_clk),
        .rst_n(spine_rst_n[stripe]),
        .in_valid(west_valid[stripe]),
        .in_ready(west_ready[stripe]),
        .in_data(west_data[stripe]),
        .out_valid(halo_e_valid[stripe-1]),
        .out_ready(halo_e_ready[stripe-1]),
        .out_data(halo_e_data[stripe-1])
      );
    end else begin : g_west_edge
      assign west_ready[stripe] = 1'b0;
      assign halo_w_valid[stripe] = 1'b0;
      assign halo_w_data[stripe] = '0;
    end

    if (stripe < 5) begin : g_east_link
      alf_top_slice_chain #(
        .WIDTH(48),
        .STAGES(HALO_EAST_SLICES[stripe])
      ) u_halo_east_link (
        .clk(core_clk),
        .rst_n(spine_rst_n[stripe]),
        .in_valid(east_valid[stripe]),
        .in_ready(east_ready[stripe]),
        .in_data(east_data[stripe]),
        .out_valid(halo_w_valid[stripe+1]),
        .out_ready(halo_w_ready[stripe+1]),
        .out_data(halo_w_data[stripe+1])
      );
    end else begin : g_east_edge
      assign east_ready[stripe] = 1'b0;
      assign halo_e_valid[stripe] = 1'b0;
      assign halo_e_data[stripe] = '0;
    end

    // out_ to the merge and out_hold back
    assign out_at_stripe[stripe] = {
      luma_data[stripe], luma_x[stripe], luma_y[stripe], luma_pic[stripe],
      chroma_cr[stripe], chroma_data[stripe], chroma_x[stripe], chroma_y[stripe], chroma_pic[stripe],
      chroma_valid[stripe], luma_valid[stripe]
    };

    alf_top_pipe_chain #(
      .WIDTH(OUT_BITS),
      .RESET_MASK(OUT_BITS'((1 << (LANES + 1)) - 1)),
      .RESET_VALUE('0),
      .STAGES(OUT_SLICES[stripe])
    ) u_out_link (
      .clk(core_clk),
      .rst_n(spine_rst_n[stripe]),
      .in_data(out_at_stripe[stripe]),
      .out_data(out_at_merge[stripe])
    );

    alf_top_pipe_chain #(
      .WIDTH(1),
      .RESET_MASK(1'b1),
      .RESET_VALUE(1'b1),
      .STAGES(HOLD_SLICES[stripe])
    ) u_hold_link (
      .clk(core_clk),
      .rst_n(spine_rst_n[stripe]),
      .in_data(hold_at_merge[stripe]),
      .out_data(hold_at_stripe[stripe])
    );
  end

  // the partitions' chains start and end in registers at the ports, which are stages of
  // the chains; the layout must leave them out of the top's own chains
  logic [23:0] scan_in_q;
  logic [23:0] stripe_scan_out;
  logic [23:0] scan_out_q;

  always_ff @(posedge core_clk) begin
    scan_in_q <= scan_in[23:0];
  end

  always_ff @(posedge core_clk) begin
    scan_out_q <= stripe_scan_out;
  end

  assign scan_out[23:0] = scan_out_q;

  // partitions
  alf_stripe u_stripe_0 (
    .core_clk(core_clk),
    .rst_n(stripe_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_q[3:0]),
    .scan_out(stripe_scan_out[3:0]),
    .stripe_id(3'd0),
    .pix_data(pix_data[0]),
    .pix_valid(pix_valid[0]),
    .pix_ready(pix_ready[0]),
    .cfg_addr(cfg_word[0][71:64]),
    .cfg_data(cfg_word[0][63:0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_ready(cfg_ready[0]),
    .halo_w_data(halo_w_data[0]),
    .halo_w_valid(halo_w_valid[0]),
    .halo_w_ready(halo_w_ready[0]),
    .halo_e_data(halo_e_data[0]),
    .halo_e_valid(halo_e_valid[0]),
    .halo_e_ready(halo_e_ready[0]),
    .out_luma_valid(luma_valid[0]),
    .out_luma_data(luma_data[0]),
    .out_luma_x(luma_x[0]),
    .out_luma_y(luma_y[0]),
    .out_luma_pic(luma_pic[0]),
    .out_chroma_valid(chroma_valid[0]),
    .out_chroma_cr(chroma_cr[0]),
    .out_chroma_data(chroma_data[0]),
    .out_chroma_x(chroma_x[0]),
    .out_chroma_y(chroma_y[0]),
    .out_chroma_pic(chroma_pic[0]),
    .out_hold(hold_at_stripe[0])
  );
  alf_stripe u_stripe_1 (
    .core_clk(core_clk),
    .rst_n(stripe_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_q[7:4]),
    .scan_out(stripe_scan_out[7:4]),
    .stripe_id(3'd1),
    .pix_data(pix_data[1]),
    .pix_valid(pix_valid[1]),
    .pix_ready(pix_ready[1]),
    .cfg_addr(cfg_word[1][71:64]),
    .cfg_data(cfg_word[1][63:0]),
    .cfg_valid(cfg_valid[1]),
    .cfg_ready(cfg_ready[1]),
    .halo_w_data(halo_w_data[1]),
    .halo_w_valid(halo_w_valid[1]),
    .halo_w_ready(halo_w_ready[1]),
    .halo_e_data(halo_e_data[1]),
    .halo_e_valid(halo_e_valid[1]),
    .halo_e_ready(halo_e_ready[1]),
    .out_luma_valid(luma_valid[1]),
    .out_luma_data(luma_data[1]),
    .out_luma_x(luma_x[1]),
    .out_luma_y(luma_y[1]),
    .out_luma_pic(luma_pic[1]),
    .out_chroma_valid(chroma_valid[1]),
    .out_chroma_cr(chroma_cr[1]),
    .out_chroma_data(chroma_data[1]),
    .out_chroma_x(chroma_x[1]),
    .out_chroma_y(chroma_y[1]),
    .out_chroma_pic(chroma_pic[1]),
    .out_hold(hold_at_stripe[1])
  );
  alf_stripe u_stripe_2 (
    .core_clk(core_clk),
    .rst_n(stripe_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_q[11:8]),
    .scan_out(stripe_scan_out[11:8]),
    .stripe_id(3'd2),
    .pix_data(pix_data[2]),
    .pix_valid(pix_valid[2]),
    .pix_ready(pix_ready[2]),
    .cfg_addr(cfg_word[2][71:64]),
    .cfg_data(cfg_word[2][63:0]),
    .cfg_valid(cfg_valid[2]),
    .cfg_ready(cfg_ready[2]),
    .halo_w_data(halo_w_data[2]),
    .halo_w_valid(halo_w_valid[2]),
    .halo_w_ready(halo_w_ready[2]),
    .halo_e_data(halo_e_data[2]),
    .halo_e_valid(halo_e_valid[2]),
    .halo_e_ready(halo_e_ready[2]),
    .out_luma_valid(luma_valid[2]),
    .out_luma_data(luma_data[2]),
    .out_luma_x(luma_x[2]),
    .out_luma_y(luma_y[2]),
    .out_luma_pic(luma_pic[2]),
    .out_chroma_valid(chroma_valid[2]),
    .out_chroma_cr(chroma_cr[2]),
    .out_chroma_data(chroma_data[2]),
    .out_chroma_x(chroma_x[2]),
    .out_chroma_y(chroma_y[2]),
    .out_chroma_pic(chroma_pic[2]),
    .out_hold(hold_at_stripe[2])
  );
  alf_stripe u_stripe_3 (
    .core_clk(core_clk),
    .rst_n(stripe_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_q[15:12]),
    .scan_out(stripe_scan_out[15:12]),
    .stripe_id(3'd3),
    .pix_data(pix_data[3]),
    .pix_valid(pix_valid[3]),
    .pix_ready(pix_ready[3]),
    .cfg_addr(cfg_word[3][71:64]),
    .cfg_data(cfg_word[3][63:0]),
    .cfg_valid(cfg_valid[3]),
    .cfg_ready(cfg_ready[3]),
    .halo_w_data(halo_w_data[3]),
    .halo_w_valid(halo_w_valid[3]),
    .halo_w_ready(halo_w_ready[3]),
    .halo_e_data(halo_e_data[3]),
    .halo_e_valid(halo_e_valid[3]),
    .halo_e_ready(halo_e_ready[3]),
    .out_luma_valid(luma_valid[3]),
    .out_luma_data(luma_data[3]),
    .out_luma_x(luma_x[3]),
    .out_luma_y(luma_y[3]),
    .out_luma_pic(luma_pic[3]),
    .out_chroma_valid(chroma_valid[3]),
    .out_chroma_cr(chroma_cr[3]),
    .out_chroma_data(chroma_data[3]),
    .out_chroma_x(chroma_x[3]),
    .out_chroma_y(chroma_y[3]),
    .out_chroma_pic(chroma_pic[3]),
    .out_hold(hold_at_stripe[3])
  );
  alf_stripe u_stripe_4 (
    .core_clk(core_clk),
    .rst_n(stripe_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_q[19:16]),
    .scan_out(stripe_scan_out[19:16]),
    .stripe_id(3'd4),
    .pix_data(pix_data[4]),
    .pix_valid(pix_valid[4]),
    .pix_ready(pix_ready[4]),
    .cfg_addr(cfg_word[4][71:64]),
    .cfg_data(cfg_word[4][63:0]),
    .cfg_valid(cfg_valid[4]),
    .cfg_ready(cfg_ready[4]),
    .halo_w_data(halo_w_data[4]),
    .halo_w_valid(halo_w_valid[4]),
    .halo_w_ready(halo_w_ready[4]),
    .halo_e_data(halo_e_data[4]),
    .halo_e_valid(halo_e_valid[4]),
    .halo_e_ready(halo_e_ready[4]),
    .out_luma_valid(luma_valid[4]),
    .out_luma_data(luma_data[4]),
    .out_luma_x(luma_x[4]),
    .out_luma_y(luma_y[4]),
    .out_luma_pic(luma_pic[4]),
    .out_chroma_valid(chroma_valid[4]),
    .out_chroma_cr(chroma_cr[4]),
    .out_chroma_data(chroma_data[4]),
    .out_chroma_x(chroma_x[4]),
    .out_chroma_y(chroma_y[4]),
    .out_chroma_pic(chroma_pic[4]),
    .out_hold(hold_at_stripe[4])
  );
  alf_stripe u_stripe_5 (
    .core_clk(core_clk),
    .rst_n(stripe_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_q[23:20]),
    .scan_out(stripe_scan_out[23:20]),
    .stripe_id(3'd5),
    .pix_data(pix_data[5]),
    .pix_valid(pix_valid[5]),
    .pix_ready(pix_ready[5]),
    .cfg_addr(cfg_word[5][71:64]),
    .cfg_data(cfg_word[5][63:0]),
    .cfg_valid(cfg_valid[5]),
    .cfg_ready(cfg_ready[5]),
    .halo_w_data(halo_w_data[5]),
    .halo_w_valid(halo_w_valid[5]),
    .halo_w_ready(halo_w_ready[5]),
    .halo_e_data(halo_e_data[5]),
    .halo_e_valid(halo_e_valid[5]),
    .halo_e_ready(halo_e_ready[5]),
    .out_luma_valid(luma_valid[5]),
    .out_luma_data(luma_data[5]),
    .out_luma_x(luma_x[5]),
    .out_luma_y(luma_y[5]),
    .out_luma_pic(luma_pic[5]),
    .out_chroma_valid(chroma_valid[5]),
    .out_chroma_cr(chroma_cr[5]),
    .out_chroma_data(chroma_data[5]),
    .out_chroma_x(chroma_x[5]),
    .out_chroma_y(chroma_y[5]),
    .out_chroma_pic(chroma_pic[5]),
    .out_hold(hold_at_stripe[5])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[25:24] = 2'b00;

  // output merge at the east end
  logic [6*LANES-1:0]  merge_luma_valid;
  logic [60*LANES-1:0] merge_luma_data;
  logic [6*11-1:0]     merge_luma_x;
  logic [6*13-1:0]     merge_luma_y;
  logic [6*3-1:0]      merge_luma_pic;
  logic [5:0]          merge_chroma_valid;
  logic [5:0]          merge_chroma_cr;
  logic [6*10-1:0]     merge_chroma_data;
  logic [6*10-1:0]     merge_chroma_x;
  logic [6*12-1:0]     merge_chroma_y;
  logic [6*3-1:0]      merge_chroma_pic;

  for (genvar stripe = 0; stripe < 6; stripe++) begin : g_merge_in
    assign {
      merge_luma_data[10*LANES*stripe +: 10*LANES], merge_luma_x[11*stripe +: 11], merge_luma_y[13*stripe +: 13],
      merge_luma_pic[3*stripe +: 3], merge_chroma_cr[stripe], merge_chroma_data[10*stripe +: 10],
      merge_chroma_x[10*stripe +: 10], merge_chroma_y[12*stripe +: 12], merge_chroma_pic[3*stripe +: 3],
      merge_chroma_valid[stripe], merge_luma_valid[LANES*stripe +: LANES]
    } = out_at_merge[stripe];
  end

  alf_output_merge #(
    .OUT_SLICES(OUT_SLICES),
    .HOLD_SLICES(HOLD_SLICES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_merge (
    .core_clk(core_clk),
    .core_rst_n(east_rst_n),
    .core_rst_early_n(core_reset_early_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .luma_valid(merge_luma_valid),
    .luma_data(merge_luma_data),
    .luma_x(merge_luma_x),
    .luma_y(merge_luma_y),
    .luma_pic(merge_luma_pic),
    .chroma_valid(merge_chroma_valid),
    .chroma_cr(merge_chroma_cr),
    .chroma_data(merge_chroma_data),
    .chroma_x(merge_chroma_x),
    .chroma_y(merge_chroma_y),
    .chroma_pic(merge_chroma_pic),
    .hold(hold_at_merge),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_data(fs_data),
    .fs_tag(fs_tag)
  );

endmodule
