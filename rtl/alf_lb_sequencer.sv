module alf_lb_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] stripe_id,

  // CTU heads of the two filter-set slots
  input  logic [1:0] ctu_valid,
  input  logic [2:0] ctu_pic [2],
  input  logic [3:0] ctu_s [2],
  input  logic [12:0] ctu_h [2],
  input  logic [5:0] ctu_row [2],
  input  logic [3:0] ctu_col [2],
  input  logic [1:0] slot_free,

  // band handed to the fetch engine
  output logic band_valid,
  input  logic band_take,
  input  logic band_done,
  output logic [2:0] src_type [9],
  output logic [7:0] src_luma_base [9],
  output logic [2:0] src_luma_mod [9],
  output logic [7:0] src_chroma_base [9],
  output logic [1:0] src_chroma_mod [9],
  output logic left_rep,
  output logic right_rep,
  output logic [7:0] main_seq,
  output logic left_local,
  output logic [7:0] left_seq,
  output logic right_local,
  output logic [7:0] right_seq,
  output logic [7:0] left_halo_seq,
  output logic [7:0] right_halo_seq,

  // band fields for the column stream
  output logic [3:0] band_ctu,
  output logic [12:0] band_y,
  output logic band_deferred,
  output logic band_vb_below,
  output logic band_slot,
  output logic [2:0] band_pic,
  output logic [12:0] band_h,
  output logic [3:0] band_s,
  output logic band_above_rep,
  output logic band_below_rep,
  output logic band_last_of_ctu,

  // memory release points for the write sides
  output logic [7:0] ring_tail,
  output logic [4:0] line_tail,

  // halo bands read for the last time, counted per ring (0 west, 1 east)
  output logic [1:0][7:0] halo_released
);

  localparam logic [2:0] SRC_REP = 3'd0;
  localparam logic [2:0] SRC_RING = 3'd1;
  localparam logic [2:0] SRC_LINE = 3'd2;
  localparam logic [2:0] SRC_LEFT = 3'd3;
  localparam logic [2:0] SRC_HALO = 3'd4;

  localparam int EAST_BANDS = 36;
  localparam logic [1:0] WEST_REGION = 2'd3;

  localparam logic [1:0] KIND_DEFERRED = 2'd0;
  localparam logic [1:0] KIND_INPUT = 2'd1;
  localparam logic [1:0] KIND_DEFERRED_END = 2'd2;

  localparam logic [1:0] PART_REP = 2'd0;
  localparam logic [1:0] PART_INPUT = 2'd1;
  localparam logic [1:0] PART_LINE_ABOVE = 2'd2;
  localparam logic [1:0] PART_LINE_OWN = 2'd3;

  typedef enum logic [1:0] {
    LOAD,
    PREPARE,
    OFFER,
    BUSY
  } state_t;

  state_t state;

  function automatic logic [4:0] bands_of_row(input logic [12:0] height, input logic [5:0] row);
    logic [12:0] top;
    logic [12:0] rest;
    top = {row, 7'd0};
    rest = height - top;
    if (rest >= 13'd128) begin
      return 5'd31;
    end
    return rest[6:2];
  endfunction

  function automatic logic [4:0] line_add(input logic [4:0] slot, input logic [4:0] offset);
    logic [5:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    if (sum >= 6'd17) begin
      sum = sum - 6'd17;
    end
    return sum[4:0];
  endfunction

  function automatic logic [4:0] line_sub(input logic [4:0] slot, input logic [4:0] offset);
    logic [5:0] diff;
    diff = {1'b0, slot} + 6'd17 - {1'b0, offset};
    if (diff >= 6'd17) begin
      diff = diff - 6'd17;
    end
    return diff[4:0];
  endfunction

  function automatic logic [5:0] ring_add(input logic [5:0] slot, input logic [5:0] offset);
    logic [6:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    if (sum >= 7'd34) begin
      sum = sum - 7'd34;
    end
    return sum[5:0];
  endfunction

  // CTU being sequenced
  logic slot;
  logic [1:0] taken;
  logic [2:0] pic;
  logic [3:0] width;
  logic [12:0] height;
  logic [5:0] row;
  logic [3:0] col;
  logic vb;
  logic [4:0] ring_bands;
  logic [5:0] input_bands;
  logic has_deferred;
  logic has_deferred_end;
  logic first_ctu;
  logic last_ctu;
  logic [7:0] input_base;
  logic [7:0] ring_base;
  logic [5:0] ring_base_slot;
  logic [1:0] region;
  logic [4:0] line_own;
  logic [4:0] line_above;

  // band within the CTU
  logic [1:0] kind;
  logic [4:0] index;
  logic last_band;

  // halo rings: count of the first band of the current row on each link, and its east slot
  logic [7:0] west_base;
  logic [7:0] east_base;
  logic [5:0] east_base_slot;

  logic [2:0] h_pic;
  logic [3:0] h_s;
  logic [12:0] h_h;
  logic [5:0] h_row;
  logic [3:0] h_col;
  logic h_vb;
  logic [4:0] h_ring_bands;

  assign h_pic = ctu_pic[slot];
  assign h_s = ctu_s[slot];
  assign h_h = ctu_h[slot];
  assign h_row = ctu_row[slot];
  assign h_col = ctu_col[slot];
  assign h_ring_bands = bands_of_row(h_h, h_row);
  assign h_vb = {1'b0, h_h} >= ({1'b0, h_row, 7'd0} + 14'd128);

  // band kinds of the three parts (above, centre, below)
  logic [1:0] part_kind [3];
  logic [4:0] part_band [3];

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      part_kind[part] = PART_REP;
      part_band[part] = '0;
    end
    case (kind)
      KIND_DEFERRED: begin
        part_kind[1] = PART_LINE_ABOVE;
        part_kind[2] = PART_INPUT;
      end
      KIND_DEFERRED_END: begin
        part_kind[1] = PART_LINE_OWN;
      end
      default: begin
        if (index != 5'd0) begin
          part_kind[0] = PART_INPUT;
          part_band[0] = index - 5'd1;
        end else if (has_deferred) begin
          part_kind[0] = PART_LINE_ABOVE;
        end
        part_kind[1] = PART_INPUT;
        part_band[1] = index;
        if (index + 5'd1 < ring_bands) begin
          part_kind[2] = PART_INPUT;
          part_band[2] = index + 5'd1;
        end
      end
    endcase
  end

  // a 128-row last CTU row ends each CTU with its deferred rows, the 33rd band
  logic input_end;

  assign input_end = kind == KIND_INPUT && index + 5'd1 == ring_bands;
  assign last_band = kind == KIND_DEFERRED_END || (input_end && !has_deferred_end);

  // sources of the main, left and right column groups, one part a cycle
  logic [1:0] prep;
  logic [1:0] prep_kind;
  logic [4:0] prep_band;
  logic [2:0] next_type [3];
  logic [7:0] next_luma_base [3];
  logic [2:0] next_luma_mod [3];
  logic [7:0] next_chroma_base [3];
  logic [1:0] next_chroma_mod [3];
  logic [7:0] next_main_seq;
  logic [7:0] next_right_seq;
  logic [4:0] newest_band;
  logic newest_own_line;

  assign prep_kind = part_kind[prep];
  assign prep_band = part_band[prep];

  // a part's halo band: an input band of the row, band 31 of the row above, or the row's own band 31
  logic [7:0] halo_offset;
  logic [7:0] west_seq;
  logic [7:0] east_seq;
  logic [6:0] east_sum;
  logic [5:0] east_slot;

  always_comb begin
    case (prep_kind)
      PART_LINE_ABOVE: halo_offset = 8'hff;
      PART_LINE_OWN: halo_offset = 8'd31;
      default: halo_offset = {3'b000, prep_band};
    endcase
    west_seq = west_base + halo_offset;
    east_seq = east_base + halo_offset;
    if (prep_kind == PART_LINE_ABOVE) begin
      east_sum = (east_base_slot == 6'd0) ? 7'(EAST_BANDS - 1) : {1'b0, east_base_slot} - 7'd1;
    end else begin
      east_sum = {1'b0, east_base_slot} + {2'b00, halo_offset[4:0]};
      if (east_sum >= 7'(EAST_BANDS)) begin
        east_sum = east_sum - 7'(EAST_BANDS);
      end
    end
    east_slot = east_sum[5:0];
  end

  function automatic void ring_source(input logic [5:0] ring_slot, output logic [7:0] luma_base,
                                      output logic [2:0] luma_mod, output logic [7:0] chroma_base,
                                      output logic [1:0] chroma_mod);
    logic [7:0] seven;
    seven = {ring_slot, 2'b00} + {1'b0, ring_slot, 1'b0} + {2'b00, ring_slot};
    luma_base = seven + 8'(ring_slot / 6'd6);
    luma_mod = 3'(ring_slot % 6'd6);
    chroma_base = seven + 8'(ring_slot / 6'd3);
    chroma_mod = 2'(ring_slot % 6'd3);
  endfunction

  function automatic void line_source(input logic [4:0] line_slot, output logic [7:0] luma_base,
                                      output logic [7:0] chroma_base);
    luma_base = {line_slot, 3'b000} + {1'b0, line_slot, 2'b00} + {2'b00, line_slot, 1'b0} + {3'b000, line_slot};
    chroma_base = {line_slot, 3'b000} + {2'b00, line_slot, 1'b0} + {3'b000, line_slot};
  endfunction

  always_comb begin
    logic [7:0] halo_base;
    logic [4:0] line_base;
    logic [4:0] line_column;
    logic [5:0] ring_slot;
    logic [1:0] left_region;
    for (int entry = 0; entry < 3; entry++) begin
      next_type[entry] = SRC_REP;
      next_luma_base[entry] = '0;
      next_luma_mod[entry] = '0;
      next_chroma_base[entry] = '0;
      next_chroma_mod[entry] = '0;
    end
    left_region = (region == 2'd0) ? 2'd2 : region - 2'd1;
    line_column = '0;
    ring_slot = '0;
    halo_base = 8'({east_slot, 3'b000} - {3'b000, east_slot});
    line_base = (prep_kind == PART_LINE_OWN) ? line_own : line_above;

    // main
    if (prep_kind == PART_INPUT) begin
      next_type[0] = SRC_RING;
      ring_source(ring_add(ring_base_slot, {1'b0, prep_band}), next_luma_base[0], next_luma_mod[0],
                  next_chroma_base[0], next_chroma_mod[0]);
    end else if (prep_kind != PART_REP) begin
      next_type[0] = SRC_LINE;
      line_source(line_add(line_base, {1'b0, col}), next_luma_base[0], next_chroma_base[0]);
    end

    // left
    if (prep_kind != PART_REP && !(first_ctu && stripe_id == 3'd0)) begin
      if (first_ctu) begin
        // the west ring is the fourth region of the left-column memory
        next_type[1] = SRC_LEFT;
        next_luma_base[1] = {WEST_REGION, west_seq[4:0], 1'b0};
        next_chroma_base[1] = {WEST_REGION, west_seq[4:0], 1'b1};
      end else if (prep_kind == PART_INPUT) begin
        next_type[1] = SRC_LEFT;
        next_luma_base[1] = {left_region, prep_band, 1'b0};
        next_chroma_base[1] = {left_region, prep_band, 1'b1};
      end else begin
        next_type[1] = SRC_LINE;
        line_column = {1'b0, col - 4'd1};
        line_source(line_add(line_base, line_column), next_luma_base[1], next_chroma_base[1]);
      end
    end

    // right
    if (prep_kind != PART_REP && !(last_ctu && stripe_id == 3'd5)) begin
      if (last_ctu) begin
        next_type[2] = SRC_HALO;
        next_luma_base[2] = halo_base;
        next_chroma_base[2] = halo_base + 8'd4;
      end else if (prep_kind == PART_INPUT) begin
        next_type[2] = SRC_RING;
        ring_slot = ring_add(ring_add(ring_base_slot, {1'b0, ring_bands}), {1'b0, prep_band});
        ring_source(ring_slot, next_luma_base[2], next_luma_mod[2], next_chroma_base[2], next_chroma_mod[2]);
      end else begin
        next_type[2] = SRC_LINE;
        line_column = {1'b0, col + 4'd1};
        line_source(line_add(line_base, line_column), next_luma_base[2], next_chroma_base[2]);
      end
    end
  end

  // newest input band that the band reads, for the write progress checks
  always_comb begin
    newest_own_line = kind == KIND_DEFERRED_END;
    if (part_kind[2] == PART_INPUT) begin
      newest_band = part_band[2];
    end else begin
      newest_band = part_band[1];
    end
    if (newest_own_line) begin
      next_main_seq = input_base + 8'd31;
      next_right_seq = input_base + {2'b00, input_bands} + 8'd31;
    end else begin
      next_main_seq = input_base + {3'b000, newest_band};
      next_right_seq = input_base + {2'b00, input_bands} + {3'b000, newest_band};
    end
  end

  // band offered to the fetch engine
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      for (int entry = 0; entry < 3; entry++) begin
        src_type[3 * entry + int'(prep)] <= next_type[entry];
        src_luma_base[3 * entry + int'(prep)] <= next_luma_base[entry];
        src_luma_mod[3 * entry + int'(prep)] <= next_luma_mod[entry];
        src_chroma_base[3 * entry + int'(prep)] <= next_chroma_base[entry];
        src_chroma_mod[3 * entry + int'(prep)] <= next_chroma_mod[entry];
      end
      // newest halo band of the band, the last part to need one
      if (prep_kind != PART_REP) begin
        left_halo_seq <= west_seq;
        right_halo_seq <= east_seq;
      end
      left_rep <= first_ctu && stripe_id == 3'd0;
      right_rep <= last_ctu && stripe_id == 3'd5;
      main_seq <= next_main_seq;
      left_local <= !first_ctu;
      left_seq <= input_base - 8'd1;
      right_local <= !last_ctu;
      right_seq <= next_right_seq;
      band_ctu <= col;
      band_deferred <= kind != KIND_INPUT;
      band_vb_below <= kind == KIND_INPUT && vb && index == 5'd30;
      band_slot <= slot;
      band_pic <= pic;
      band_h <= height;
      band_s <= width;
      band_above_rep <= part_kind[0] == PART_REP;
      band_below_rep <= part_kind[2] == PART_REP;
      band_last_of_ctu <= last_band;
      case (kind)
        KIND_DEFERRED: band_y <= {row, 7'd0} - 13'd4;
        KIND_DEFERRED_END: band_y <= {row, 7'd0} + 13'd124;
        default: band_y <= {row, 7'd0} + {6'd0, index, 2'b00};
      endcase
    end
  end

  // release points taken over with the band
  logic [7:0] next_ring_tail;
  logic [4:0] next_line_tail;

  always_comb begin
    case (kind)
      KIND_DEFERRED: next_ring_tail = ring_base;
      KIND_DEFERRED_END: next_ring_tail = ring_base + {3'b000, ring_bands};
      default: next_ring_tail = ring_base + ((index == 5'd0) ? 8'd0 : {3'b000, index - 5'd1});
    endcase
    if (!has_deferred) begin
      next_line_tail = line_own;
    end else if (kind == KIND_DEFERRED || (kind == KIND_INPUT && index == 5'd0)) begin
      next_line_tail = line_add(line_above, (col == 4'd0) ? 5'd0 : {1'b0, col - 4'd1});
    end else begin
      next_line_tail = line_add(line_above, {1'b0, col});
    end
  end

  // halo bands that no later band of the row reads: all before input band index, all of
  // the row after its last input band except band 31, and all of it after a 33rd band
  logic [5:0] halo_done;
  logic west_link;
  logic east_link;
  logic [6:0] east_base_sum;

  always_comb begin
    case (kind)
      KIND_DEFERRED_END: halo_done = 6'd32;
      default: halo_done = input_end ? {1'b0, ring_bands} : {1'b0, index};
    endcase
    east_base_sum = {1'b0, east_base_slot} + {1'b0, input_bands};
    if (east_base_sum >= 7'(EAST_BANDS)) begin
      east_base_sum = east_base_sum - 7'(EAST_BANDS);
    end
  end

  assign west_link = first_ctu && stripe_id != 3'd0;
  assign east_link = last_ctu && stripe_id != 3'd5;

  // band and CTU stepping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD;
      slot <= 1'b0;
      taken <= '0;
      input_base <= '0;
      ring_base <= '0;
      ring_base_slot <= '0;
      region <= '0;
      line_own <= '0;
      kind <= KIND_INPUT;
      index <= '0;
      prep <= '0;
      band_valid <= 1'b0;
      ring_tail <= '0;
      line_tail <= '0;
      west_base <= '0;
      east_base <= '0;
      east_base_slot <= '0;
      for (int link = 0; link < 2; link++) begin
        halo_released[link] <= '0;
      end
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (slot_free[entry]) begin
          taken[entry] <= 1'b0;
        end
      end

      case (state)
        LOAD: begin
          if (ctu_valid[slot] && !taken[slot]) begin
            taken[slot] <= 1'b1;
            pic <= h_pic;
            width <= h_s;
            height <= h_h;
            row <= h_row;
            col <= h_col;
            vb <= h_vb;
            ring_bands <= h_ring_bands;
            input_bands <= h_vb ? 6'd32 : {1'b0, h_ring_bands};
            has_deferred <= h_row != 6'd0;
            has_deferred_end <= h_h == ({h_row, 7'd0} + 13'd128);
            first_ctu <= h_col == 4'd0;
            last_ctu <= h_col + 4'd1 == h_s;
            line_above <= line_sub(line_own, {1'b0, h_s});
            kind <= (h_row != 6'd0) ? KIND_DEFERRED : KIND_INPUT;
            index <= '0;
            state <= PREPARE;
          end
        end

        PREPARE: begin
          prep <= prep + 2'd1;
          if (prep == 2'd2) begin
            prep <= '0;
            band_valid <= 1'b1;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (band_take) begin
            band_valid <= 1'b0;
            ring_tail <= next_ring_tail;
            line_tail <= next_line_tail;
            state <= BUSY;
          end
        end

        default: begin
          // every read of the band is issued: release what it read last and step on
          if (band_done) begin
            if (kind != KIND_DEFERRED) begin
              if (west_link) begin
                halo_released[0] <= west_base + {2'b00, halo_done};
              end
              if (east_link) begin
                halo_released[1] <= east_base + {2'b00, halo_done};
              end
            end
            if (last_band) begin
              if (west_link) begin
                west_base <= west_base + {2'b00, input_bands};
              end
              if (east_link) begin
                east_base <= east_base + {2'b00, input_bands};
                east_base_slot <= east_base_sum[5:0];
              end
              input_base <= input_base + {2'b00, input_bands};
              ring_base <= ring_base + {3'b000, ring_bands};
              ring_base_slot <= ring_add(ring_base_slot, {1'b0, ring_bands});
              region <= (region == 2'd2) ? 2'd0 : region + 2'd1;
              if (last_ctu && vb) begin
                line_own <= line_add(line_own, {1'b0, width});
              end
              slot <= !slot;
              state <= LOAD;
            end else begin
              state <= PREPARE;
              if (kind == KIND_DEFERRED) begin
                kind <= KIND_INPUT;
                index <= '0;
              end else if (input_end) begin
                kind <= KIND_DEFERRED_END;
              end else begin
                index <= index + 5'd1;
              end
            end
          end
        end
      endcase
    end
  end

endmodule
