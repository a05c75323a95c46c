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
  output logic [5:0] left_halo_bands,
  output logic left_halo_reserved,
  output logic [5:0] right_halo_bands,
  output logic right_halo_reserved,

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

  // halo set order
  output logic halo_open,
  output logic halo_open_link,
  output logic [4:0] halo_open_bands,
  output logic halo_release_set,
  output logic halo_release_west,
  output logic halo_release_east
);

  localparam logic [2:0] SRC_REP = 3'd0;
  localparam logic [2:0] SRC_RING = 3'd1;
  localparam logic [2:0] SRC_LINE = 3'd2;
  localparam logic [2:0] SRC_LEFT = 3'd3;
  localparam logic [2:0] SRC_HALO = 3'd4;
  localparam logic [2:0] SRC_RESERVED = 3'd5;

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

  // halo set order
  logic halo_pending;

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
    halo_base = {prep_band, 3'b000} - {3'b000, prep_band};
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
        if (prep_kind == PART_INPUT) begin
          next_type[1] = SRC_HALO;
          next_luma_base[1] = halo_base;
          next_chroma_base[1] = halo_base + 8'd4;
        end else begin
          next_type[1] = SRC_RESERVED;
          next_luma_base[1] = 8'd217;
          next_chroma_base[1] = 8'd221;
        end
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
        if (prep_kind == PART_INPUT) begin
          next_type[2] = SRC_HALO;
          next_luma_base[2] = halo_base;
          next_chroma_base[2] = halo_base + 8'd4;
        end else begin
          next_type[2] = SRC_RESERVED;
          next_luma_base[2] = 8'd224;
          next_chroma_base[2] = 8'd228;
        end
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
      if (prep == 2'd0) begin
        left_halo_bands <= '0;
        left_halo_reserved <= 1'b0;
        right_halo_bands <= '0;
        right_halo_reserved <= 1'b0;
      end
      if (prep_kind == PART_INPUT) begin
        left_halo_bands <= {1'b0, prep_band} + 6'd1;
        right_halo_bands <= {1'b0, prep_band} + 6'd1;
      end
      if (prep_kind == PART_LINE_ABOVE || prep_kind == PART_LINE_OWN) begin
        left_halo_reserved <= 1'b1;
        right_halo_reserved <= 1'b1;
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

  // halo sets and reserved bands that the band reads for the last time
  logic release_set;
  logic release_west;
  logic release_east;
  logic [12:0] next_set_top;
  logic more_rows;

  assign release_set = kind == KIND_INPUT && index + 5'd1 == ring_bands
                    && ((first_ctu && stripe_id != 3'd0) || (last_ctu && stripe_id != 3'd5));
  assign release_west = first_ctu && stripe_id != 3'd0
                     && ((kind == KIND_INPUT && index == 5'd0 && has_deferred) || kind == KIND_DEFERRED_END);
  assign release_east = last_ctu && stripe_id != 3'd5
                     && ((kind == KIND_INPUT && index == 5'd0 && has_deferred) || kind == KIND_DEFERRED_END);
  assign next_set_top = {row, 7'd0} + 13'd128;
  assign more_rows = height > next_set_top;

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
      halo_pending <= 1'b1;
      halo_open <= 1'b0;
      halo_open_link <= 1'b0;
      halo_open_bands <= '0;
      halo_release_set <= 1'b0;
      halo_release_west <= 1'b0;
      halo_release_east <= 1'b0;
    end else begin
      halo_open <= 1'b0;
      halo_release_set <= 1'b0;
      halo_release_west <= 1'b0;
      halo_release_east <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (slot_free[entry]) begin
          taken[entry] <= 1'b0;
        end
      end

      case (state)
        LOAD: begin
          // a picture's first CTU waits until the halo sets of the previous picture are done
          if (ctu_valid[slot] && !taken[slot] && (halo_pending || h_row != 6'd0 || h_col != 4'd0)) begin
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
            if (h_row == 6'd0 && h_col == 4'd0) begin
              halo_pending <= 1'b0;
              halo_open <= 1'b1;
              halo_open_link <= stripe_id == 3'd0;
              halo_open_bands <= h_ring_bands;
            end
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
            halo_release_west <= release_west;
            halo_release_east <= release_east;
            if (release_set) begin
              halo_release_set <= 1'b1;
              if (!last_ctu && stripe_id != 3'd5) begin
                halo_open <= 1'b1;
                halo_open_link <= 1'b1;
                halo_open_bands <= ring_bands;
              end else if (more_rows) begin
                halo_open <= 1'b1;
                halo_open_link <= stripe_id == 3'd0;
                halo_open_bands <= bands_of_row(height, row + 6'd1);
              end else begin
                halo_pending <= 1'b1;
              end
            end
            if (last_band) begin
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
