module alf_line_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] stripe_id,
  input  logic hold,

  // sample beats and halo beats from the port skid buffers (halo 0 west, 1 east)
  input  logic pix_valid,
  input  logic [47:0] pix_data,
  output logic pix_ready,
  input  logic [1:0] halo_valid,
  input  logic [47:0] halo_data [2],
  output logic [1:0] halo_ready,

  // CTU heads of the two filter-set slots
  input  logic [1:0] ctu_valid,
  input  logic [1:0] ctu_configured,
  input  logic [2:0] ctu_pic [2],
  input  logic [3:0] ctu_s [2],
  input  logic [12:0] ctu_h [2],
  input  logic [5:0] ctu_row [2],
  input  logic [3:0] ctu_col [2],
  output logic [1:0] slot_free,

  // column stream
  output logic col_valid,
  output logic [99:0] col_luma,
  output logic col_chroma_valid,
  output logic [119:0] col_chroma,
  output logic [8:0] col_x,
  output logic col_first,
  output logic col_last,
  output logic [3:0] band_ctu,
  output logic [12:0] band_y,
  output logic band_deferred,
  output logic band_vb_below,
  output logic band_slot,
  output logic [2:0] band_pic,
  output logic [12:0] band_h,
  output logic [3:0] band_s,

  // band slots in use, for the occupancy checks
  output logic [7:0] ring_used,
  output logic [4:0] line_used
);

  // write side
  logic write_valid;
  logic write_main_pending;
  logic [3:0] write_main_macro;
  logic [7:0] write_main_address;
  logic write_left_pending;
  logic [7:0] write_left_address;
  logic [119:0] write_data;
  logic write_main_grant;
  logic write_left_grant;
  logic [7:0] written_band;
  logic [5:0] written_luma;
  logic [4:0] written_chroma;
  logic [7:0] ring_head;
  logic [4:0] line_head;
  logic [7:0] ring_tail;
  logic [4:0] line_tail;

  alf_lb_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .ctu_valid(ctu_valid),
    .ctu_h(ctu_h),
    .ctu_row(ctu_row),
    .slot_free(slot_free),
    .ring_tail(ring_tail),
    .line_tail(line_tail),
    .write_valid(write_valid),
    .write_main_pending(write_main_pending),
    .write_main_macro(write_main_macro),
    .write_main_address(write_main_address),
    .write_left_pending(write_left_pending),
    .write_left_address(write_left_address),
    .write_data(write_data),
    .write_main_grant(write_main_grant),
    .write_left_grant(write_left_grant),
    .written_band(written_band),
    .written_luma(written_luma),
    .written_chroma(written_chroma),
    .ring_head(ring_head),
    .line_head(line_head)
  );

  assign ring_used = ring_head - ring_tail;
  assign line_used = (line_head >= line_tail) ? line_head - line_tail : line_head + 5'd17 - line_tail;

  // halo rings: the west one in the left-column memory, the east one in the halo memory
  logic [1:0][7:0] halo_released;
  logic [1:0][7:0] halo_written;
  logic west_write_valid;
  logic [7:0] west_write_address;
  logic [119:0] west_write_data;
  logic west_write_grant;
  logic halo_write_valid;
  logic [7:0] halo_write_address;
  logic [29:0] halo_write_data;
  logic halo_write_grant;

  alf_lb_halo_write u_halo_write (
    .clk(clk),
    .rst_n(rst_n),
    .stripe_id(stripe_id),
    .link_valid(halo_valid),
    .link_data(halo_data),
    .link_ready(halo_ready),
    .released(halo_released),
    .west_write_valid(west_write_valid),
    .west_write_address(west_write_address),
    .west_write_data(west_write_data),
    .west_write_grant(west_write_grant),
    .east_write_valid(halo_write_valid),
    .east_write_address(halo_write_address),
    .east_write_data(halo_write_data),
    .east_write_grant(halo_write_grant),
    .written(halo_written)
  );

  // band sequencing
  logic band_valid;
  logic band_take;
  logic band_done;
  logic band_room;
  logic [2:0] src_type [9];
  logic [7:0] src_luma_base [9];
  logic [2:0] src_luma_mod [9];
  logic [7:0] src_chroma_base [9];
  logic [1:0] src_chroma_mod [9];
  logic left_rep;
  logic right_rep;
  logic [7:0] main_seq;
  logic left_local;
  logic [7:0] left_seq;
  logic right_local;
  logic [7:0] right_seq;
  logic [7:0] left_halo_seq;
  logic [7:0] right_halo_seq;
  logic [3:0] next_ctu;
  logic [12:0] next_y;
  logic next_deferred;
  logic next_vb_below;
  logic next_slot;
  logic [2:0] next_pic;
  logic [12:0] next_h;
  logic [3:0] next_s;
  logic next_above_rep;
  logic next_below_rep;
  logic next_last_of_ctu;

  alf_lb_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .stripe_id(stripe_id),
    .ctu_valid(ctu_configured),
    .ctu_pic(ctu_pic),
    .ctu_s(ctu_s),
    .ctu_h(ctu_h),
    .ctu_row(ctu_row),
    .ctu_col(ctu_col),
    .slot_free(slot_free),
    .band_valid(band_valid),
    .band_take(band_take),
    .band_done(band_done),
    .src_type(src_type),
    .src_luma_base(src_luma_base),
    .src_luma_mod(src_luma_mod),
    .src_chroma_base(src_chroma_base),
    .src_chroma_mod(src_chroma_mod),
    .left_rep(left_rep),
    .right_rep(right_rep),
    .main_seq(main_seq),
    .left_local(left_local),
    .left_seq(left_seq),
    .right_local(right_local),
    .right_seq(right_seq),
    .left_halo_seq(left_halo_seq),
    .right_halo_seq(right_halo_seq),
    .band_ctu(next_ctu),
    .band_y(next_y),
    .band_deferred(next_deferred),
    .band_vb_below(next_vb_below),
    .band_slot(next_slot),
    .band_pic(next_pic),
    .band_h(next_h),
    .band_s(next_s),
    .band_above_rep(next_above_rep),
    .band_below_rep(next_below_rep),
    .band_last_of_ctu(next_last_of_ctu),
    .ring_tail(ring_tail),
    .line_tail(line_tail),
    .halo_released(halo_released)
  );

  // macro reads
  logic [15:0] read_enable;
  logic [7:0] read_address [16];
  logic [127:0] read_data [16];
  logic [31:0] halo_read;
  logic [9:0] luma_group [3][10];
  logic luma_group_valid;
  logic luma_group_pop;
  logic [9:0] chroma_group [3][2][6];
  logic chroma_group_valid;
  logic chroma_group_pop;

  assign read_data[15] = {96'd0, halo_read};

  alf_lb_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .band_valid(band_valid),
    .band_take(band_take),
    .band_done(band_done),
    .band_room(band_room),
    .src_type(src_type),
    .src_luma_base(src_luma_base),
    .src_luma_mod(src_luma_mod),
    .src_chroma_base(src_chroma_base),
    .src_chroma_mod(src_chroma_mod),
    .left_rep(left_rep),
    .right_rep(right_rep),
    .main_seq(main_seq),
    .left_local(left_local),
    .left_seq(left_seq),
    .right_local(right_local),
    .right_seq(right_seq),
    .left_halo_seq(left_halo_seq),
    .right_halo_seq(right_halo_seq),
    .written_band(written_band),
    .written_luma(written_luma),
    .written_chroma(written_chroma),
    .halo_written(halo_written),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .luma_group(luma_group),
    .luma_group_valid(luma_group_valid),
    .luma_group_pop(luma_group_pop),
    .chroma_group(chroma_group),
    .chroma_group_valid(chroma_group_valid),
    .chroma_group_pop(chroma_group_pop)
  );

  // column stream
  alf_lb_column u_column (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .band_push(band_take),
    .band_room(band_room),
    .push_ctu(next_ctu),
    .push_y(next_y),
    .push_deferred(next_deferred),
    .push_vb_below(next_vb_below),
    .push_slot(next_slot),
    .push_pic(next_pic),
    .push_h(next_h),
    .push_s(next_s),
    .push_above_rep(next_above_rep),
    .push_below_rep(next_below_rep),
    .push_left_rep(left_rep),
    .push_right_rep(right_rep),
    .push_last_of_ctu(next_last_of_ctu),
    .luma_group(luma_group),
    .luma_group_valid(luma_group_valid),
    .luma_group_pop(luma_group_pop),
    .chroma_group(chroma_group),
    .chroma_group_valid(chroma_group_valid),
    .chroma_group_pop(chroma_group_pop),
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
    .slot_free(slot_free)
  );

  // macro pins, all from registers; reads win, a write waits a cycle. The west halo write
  // shares the data register, so it also waits for a cycle without a CTU or line write
  logic [15:0] grant_main;
  logic [15:0] enable;
  logic [15:0] write;
  logic [7:0] address [16];
  logic [127:0] write_data_q;
  logic [31:0] halo_data_q;

  always_comb begin
    grant_main = '0;
    if (write_valid && write_main_pending && !read_enable[write_main_macro]) begin
      grant_main[write_main_macro] = 1'b1;
    end
  end

  assign write_main_grant = grant_main != 16'd0;
  assign write_left_grant = write_valid && write_left_pending && !read_enable[14];
  assign west_write_grant = west_write_valid && !read_enable[14] && !write_main_grant && !write_left_grant;
  assign halo_write_grant = halo_write_valid && !read_enable[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      write <= '0;
    end else begin
      for (int macro = 0; macro < 16; macro++) begin
        enable[macro] <= read_enable[macro] || grant_main[macro];
        write[macro] <= grant_main[macro];
      end
      enable[14] <= read_enable[14] || write_left_grant || west_write_grant;
      write[14] <= write_left_grant || west_write_grant;
      enable[15] <= read_enable[15] || halo_write_grant;
      write[15] <= halo_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 16; macro++) begin
      if (read_enable[macro]) begin
        address[macro] <= read_address[macro];
      end else if (grant_main[macro]) begin
        address[macro] <= write_main_address;
      end
    end
    if (!read_enable[14] && write_left_grant) begin
      address[14] <= write_left_address;
    end
    if (!read_enable[14] && west_write_grant) begin
      address[14] <= west_write_address;
    end
    if (!read_enable[15] && halo_write_grant) begin
      address[15] <= halo_write_address;
    end
    if (write_main_grant || write_left_grant) begin
      write_data_q <= {8'd0, write_data};
    end else if (west_write_grant) begin
      write_data_q <= {8'd0, west_write_data};
    end
    if (halo_write_grant) begin
      halo_data_q <= {2'd0, halo_write_data};
    end
  end

  alf_sram_256x128 u_ctu_luma_0 (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(write_data_q),
    .read_data(read_data[0])
  );
  alf_sram_256x128 u_ctu_luma_1 (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(write_data_q),
    .read_data(read_data[1])
  );
  alf_sram_256x128 u_ctu_luma_2 (
    .clk(clk),
    .enable(enable[2]),
    .write(write[2]),
    .address(address[2]),
    .write_data(write_data_q),
    .read_data(read_data[2])
  );
  alf_sram_256x128 u_ctu_luma_3 (
    .clk(clk),
    .enable(enable[3]),
    .write(write[3]),
    .address(address[3]),
    .write_data(write_data_q),
    .read_data(read_data[3])
  );
  alf_sram_256x128 u_ctu_luma_4 (
    .clk(clk),
    .enable(enable[4]),
    .write(write[4]),
    .address(address[4]),
    .write_data(write_data_q),
    .read_data(read_data[4])
  );
  alf_sram_256x128 u_ctu_luma_5 (
    .clk(clk),
    .enable(enable[5]),
    .write(write[5]),
    .address(address[5]),
    .write_data(write_data_q),
    .read_data(read_data[5])
  );
  alf_sram_256x128 u_ctu_chroma_0 (
    .clk(clk),
    .enable(enable[6]),
    .write(write[6]),
    .address(address[6]),
    .write_data(write_data_q),
    .read_data(read_data[6])
  );
  alf_sram_256x128 u_ctu_chroma_1 (
    .clk(clk),
    .enable(enable[7]),
    .write(write[7]),
    .address(address[7]),
    .write_data(write_data_q),
    .read_data(read_data[7])
  );
  alf_sram_256x128 u_ctu_chroma_2 (
    .clk(clk),
    .enable(enable[8]),
    .write(write[8]),
    .address(address[8]),
    .write_data(write_data_q),
    .read_data(read_data[8])
  );
  alf_sram_256x128 u_line_luma_0 (
    .clk(clk),
    .enable(enable[9]),
    .write(write[9]),
    .address(address[9]),
    .write_data(write_data_q),
    .read_data(read_data[9])
  );
  alf_sram_256x128 u_line_luma_1 (
    .clk(clk),
    .enable(enable[10]),
    .write(write[10]),
    .address(address[10]),
    .write_data(write_data_q),
    .read_data(read_data[10])
  );
  alf_sram_256x128 u_line_luma_2 (
    .clk(clk),
    .enable(enable[11]),
    .write(write[11]),
    .address(address[11]),
    .write_data(write_data_q),
    .read_data(read_data[11])
  );
  alf_sram_256x128 u_line_chroma_0 (
    .clk(clk),
    .enable(enable[12]),
    .write(write[12]),
    .address(address[12]),
    .write_data(write_data_q),
    .read_data(read_data[12])
  );
  alf_sram_256x128 u_line_chroma_1 (
    .clk(clk),
    .enable(enable[13]),
    .write(write[13]),
    .address(address[13]),
    .write_data(write_data_q),
    .read_data(read_data[13])
  );
  alf_sram_256x128 u_left_columns (
    .clk(clk),
    .enable(enable[14]),
    .write(write[14]),
    .address(address[14]),
    .write_data(write_data_q),
    .read_data(read_data[14])
  );
`ifndef SYNTHESIS
  // every read of a halo ring must hit a band that is complete and not yet released;
  // checks start once rst_n has been low at an edge and then high again
  bit reset_seen = 1'b0;
  logic checking;
  logic [7:0] east_released_last;
  logic [5:0] east_released_slot;
  logic [5:0] east_oldest;
  logic [7:0] west_live;
  logic [7:0] east_live;
  logic [4:0] west_offset;
  logic [5:0] east_read_slot;
  logic [5:0] east_offset;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen && rst_n === 1'b1;
  assign west_live = halo_written[0] - halo_released[0];
  assign east_live = halo_written[1] - halo_released[1];
  assign west_offset = read_address[14][5:1] - halo_released[0][4:0];
  assign east_read_slot = 6'(read_address[15] / 8'd7);
  assign east_offset = (east_read_slot >= east_oldest) ? east_read_slot - east_oldest
                                                       : east_read_slot + 6'd36 - east_oldest;

  // slot of the oldest east band in the ring, which the design itself does not need
  assign east_oldest = 6'((32'(east_released_slot) + 32'(8'(halo_released[1] - east_released_last))) % 36);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      east_released_last <= '0;
      east_released_slot <= '0;
    end else begin
      east_released_last <= halo_released[1];
      east_released_slot <= east_oldest;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (west_live <= 8'd32 && east_live <= 8'd36)
        else $error("halo rings hold %0d west and %0d east bands", west_live, east_live);
      if (read_enable[14] && read_address[14][7:6] == 2'b11) begin
        assert ({3'd0, west_offset} < west_live)
          else $error("west halo ring read at slot %0d outside its %0d live bands", read_address[14][5:1], west_live);
      end
      if (read_enable[15]) begin
        assert ({2'd0, east_offset} < east_live)
          else $error("east halo ring read at slot %0d outside its %0d live bands", east_read_slot, east_live);
      end
    end
  end
`endif

  alf_sram_256x32 u_halo (
    .clk(clk),
    .enable(enable[15]),
    .write(write[15]),
    .address(address[15]),
    .write_data(halo_data_q),
    .read_data(halo_read)
  );

endmodule
