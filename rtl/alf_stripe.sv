module alf_stripe (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [2:0] stripe_id,

  input  logic [47:0] pix_data,
  input  logic pix_valid,
  output logic pix_ready,
  input  logic [7:0] cfg_addr,
  input  logic [63:0] cfg_data,
  input  logic cfg_valid,
  output logic cfg_ready,
  input  logic [47:0] halo_w_data,
  input  logic halo_w_valid,
  output logic halo_w_ready,
  input  logic [47:0] halo_e_data,
  input  logic halo_e_valid,
  output logic halo_e_ready,

  output logic [alf_pkg::LUMA_LANES-1:0] out_luma_valid,
  output logic [10*alf_pkg::LUMA_LANES-1:0] out_luma_data,
  output logic [10:0] out_luma_x,
  output logic [12:0] out_luma_y,
  output logic [2:0] out_luma_pic,
  output logic out_chroma_valid,
  output logic out_chroma_cr,
  output logic [9:0] out_chroma_data,
  output logic [9:0] out_chroma_x,
  output logic [11:0] out_chroma_y,
  output logic [2:0] out_chroma_pic,
  input  logic out_hold
);

  localparam int LANES = alf_pkg::LUMA_LANES;

  logic clk;
  logic [2:0] stripe_q;
  logic hold_q;

  assign clk = core_clk;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    stripe_q <= stripe_id;
    hold_q <= out_hold;
  end

  // input links
  logic pix_valid_q;
  logic [47:0] pix_data_q;
  logic pix_take;
  logic cfg_valid_q;
  logic [71:0] cfg_q;
  logic cfg_take;
  logic [1:0] halo_valid_q;
  logic [47:0] halo_data_q [2];
  logic [1:0] halo_take;

  alf_skid_buffer #(.WIDTH(48)) u_pix_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pix_valid),
    .in_data(pix_data),
    .in_ready(pix_ready),
    .out_valid(pix_valid_q),
    .out_data(pix_data_q),
    .out_ready(pix_take)
  );

  alf_skid_buffer #(.WIDTH(72)) u_cfg_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cfg_valid),
    .in_data({cfg_addr, cfg_data}),
    .in_ready(cfg_ready),
    .out_valid(cfg_valid_q),
    .out_data(cfg_q),
    .out_ready(cfg_take)
  );

  alf_skid_buffer #(.WIDTH(48)) u_halo_w_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(halo_w_valid),
    .in_data(halo_w_data),
    .in_ready(halo_w_ready),
    .out_valid(halo_valid_q[0]),
    .out_data(halo_data_q[0]),
    .out_ready(halo_take[0])
  );

  alf_skid_buffer #(.WIDTH(48)) u_halo_e_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(halo_e_valid),
    .in_data(halo_e_data),
    .in_ready(halo_e_ready),
    .out_valid(halo_valid_q[1]),
    .out_data(halo_data_q[1]),
    .out_ready(halo_take[1])
  );

  // configuration decode
  logic cfg_accept;
  logic set_wr_valid;
  logic set_wr_slot;
  logic [6:0] set_wr_addr;
  logic [63:0] set_wr_data;
  logic set_wr_done;
  logic [1:0] ctu_valid;
  logic [1:0] ctu_configured;
  logic [2:0] ctu_pic [2];
  logic [3:0] ctu_s [2];
  logic [12:0] ctu_h [2];
  logic [5:0] ctu_row [2];
  logic [3:0] ctu_col [2];
  logic [1:0] slot_free;

  assign cfg_take = cfg_accept;

  alf_cfg_decode u_cfg_decode (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_q[71:64]),
    .cfg_data(cfg_q[63:0]),
    .cfg_ready(cfg_accept),
    .set_wr_valid(set_wr_valid),
    .set_wr_slot(set_wr_slot),
    .set_wr_addr(set_wr_addr),
    .set_wr_data(set_wr_data),
    .set_wr_done(set_wr_done),
    .ctu_valid(ctu_valid),
    .ctu_configured(ctu_configured),
    .ctu_pic(ctu_pic),
    .ctu_s(ctu_s),
    .ctu_h(ctu_h),
    .ctu_row(ctu_row),
    .ctu_col(ctu_col),
    .slot_free(slot_free)
  );

  // line and CTU buffers
  logic col_valid;
  logic [99:0] col_luma;
  logic col_chroma_valid;
  logic [119:0] col_chroma;
  logic [8:0] col_x;
  logic col_first;
  logic col_last;
  logic [3:0] band_ctu;
  logic [12:0] band_y;
  logic band_deferred;
  logic band_vb_below;
  logic band_slot;
  logic [2:0] band_pic;
  logic [12:0] band_h;
  logic [3:0] band_s;
  logic [7:0] ring_used;
  logic [4:0] line_used;

  alf_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .stripe_id(stripe_q),
    .hold(hold_q),
    .pix_valid(pix_valid_q),
    .pix_data(pix_data_q),
    .pix_ready(pix_take),
    .halo_valid(halo_valid_q),
    .halo_data(halo_data_q),
    .halo_ready(halo_take),
    .ctu_valid(ctu_valid),
    .ctu_configured(ctu_configured),
    .ctu_pic(ctu_pic),
    .ctu_s(ctu_s),
    .ctu_h(ctu_h),
    .ctu_row(ctu_row),
    .ctu_col(ctu_col),
    .slot_free(slot_free),
    .col_valid(col_valid),
    .col_luma(col_luma),
    .col_chroma_valid(col_chroma_valid),
    .col_chroma(col_chroma),
    .col_x(col_x),
    .col_first(col_first),
    .col_last(col_last),
    .band_ctu(band_ctu),
    .band_y(band_y),
    .band_deferred(band_deferred),
    .band_vb_below(band_vb_below),
    .band_slot(band_slot),
    .band_pic(band_pic),
    .band_h(band_h),
    .band_s(band_s),
    .ring_used(ring_used),
    .line_used(line_used)
  );

  // window and filters
  logic set_rd_en;
  logic set_rd_slot;
  logic [6:0] set_rd_addr;
  logic [63:0] set_rd_data;

  alf_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stripe_id(stripe_q),
    .col_valid(col_valid),
    .col_luma(col_luma),
    .col_chroma_valid(col_chroma_valid),
    .col_chroma(col_chroma),
    .col_x(col_x),
    .col_first(col_first),
    .col_last(col_last),
    .band_ctu(band_ctu),
    .band_y(band_y),
    .band_deferred(band_deferred),
    .band_vb_below(band_vb_below),
    .band_slot(band_slot),
    .band_pic(band_pic),
    .band_h(band_h),
    .band_s(band_s),
    .set_rd_en(set_rd_en),
    .set_rd_slot(set_rd_slot),
    .set_rd_addr(set_rd_addr),
    .set_rd_data(set_rd_data),
    .out_luma_valid(out_luma_valid),
    .out_luma_data(out_luma_data),
    .out_luma_x(out_luma_x),
    .out_luma_y(out_luma_y),
    .out_luma_pic(out_luma_pic),
    .out_chroma_valid(out_chroma_valid),
    .out_chroma_cr(out_chroma_cr),
    .out_chroma_data(out_chroma_data),
    .out_chroma_x(out_chroma_x),
    .out_chroma_y(out_chroma_y),
    .out_chroma_pic(out_chroma_pic)
  );

  // filter-set memories; window reads win over configuration writes
  logic [1:0] set_read;
  logic [1:0] set_write;
  logic [1:0] set_enable;
  logic [6:0] set_address [2];
  logic [63:0] set_data [2];
  logic set_rd_slot_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      set_read[slot] = set_rd_en && set_rd_slot == slot[0];
      set_write[slot] = set_wr_valid && set_wr_slot == slot[0] && !set_read[slot];
      set_enable[slot] = set_read[slot] || set_write[slot];
      set_address[slot] = set_read[slot] ? set_rd_addr : set_wr_addr;
    end
  end

  assign set_wr_done = set_wr_valid && !set_read[set_wr_slot];

  alf_sram_128x64 u_set_0 (
    .clk(clk),
    .enable(set_enable[0]),
    .write(set_write[0]),
    .address(set_address[0]),
    .write_data(set_wr_data),
    .read_data(set_data[0])
  );

  alf_sram_128x64 u_set_1 (
    .clk(clk),
    .enable(set_enable[1]),
    .write(set_write[1]),
    .address(set_address[1]),
    .write_data(set_wr_data),
    .read_data(set_data[1])
  );

  always_ff @(posedge clk) begin
    set_rd_slot_q <= set_rd_slot;
  end

  assign set_rd_data = set_rd_slot_q ? set_data[1] : set_data[0];

`ifndef SYNTHESIS
  // checks start once rst_n has been low at an edge and then high again, so that a start
  // from unknown or random register values does not trip them
  bit reset_seen = 1'b0;
  logic checking;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen && rst_n === 1'b1;

  // occupancy of the band rings
  always @(posedge clk) begin
    if (checking) begin
      assert (ring_used <= 8'd34)
        else $error("CTU buffers hold %0d band slots, %0d luma and %0d chroma words", ring_used,
                    43 * ring_used, 22 * ring_used);
      assert (line_used <= 5'd16)
        else $error("line buffers hold %0d band slots", line_used);
    end
  end

  // samples that leave once out_hold is high at the pin
  logic [6:0] luma_after_hold;
  logic [6:0] chroma_after_hold;
  logic [6:0] luma_count;
  logic [6:0] chroma_count;

  always_comb begin
    luma_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      luma_count = luma_count + {6'd0, out_luma_valid[lane]};
    end
    chroma_count = {6'd0, out_chroma_valid};
    if (hold_q) begin
      luma_count = luma_count + luma_after_hold;
      chroma_count = chroma_count + chroma_after_hold;
    end else begin
      luma_count = '0;
      chroma_count = '0;
    end
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      luma_after_hold <= '0;
      chroma_after_hold <= '0;
    end else begin
      luma_after_hold <= luma_count;
      chroma_after_hold <= chroma_count;
    end
    if (checking) begin
      assert (luma_count <= 7'(16 * LANES))
        else $error("%0d luma samples left after out_hold", luma_count);
      assert (chroma_count <= 7'(8 * LANES))
        else $error("%0d chroma samples left after out_hold", chroma_count);
    end
  end
`endif

endmodule
