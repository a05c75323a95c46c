module alf_lb_fetch (
  input  logic clk,
  input  logic rst_n,

  // band from the sequencer, held until band_done
  input  logic band_valid,
  output logic band_take,
  output logic band_done,
  input  logic band_room,
  input  logic [2:0] src_type [9],
  input  logic [7:0] src_luma_base [9],
  input  logic [2:0] src_luma_mod [9],
  input  logic [7:0] src_chroma_base [9],
  input  logic [1:0] src_chroma_mod [9],
  input  logic left_rep,
  input  logic right_rep,
  input  logic [7:0] main_seq,
  input  logic left_local,
  input  logic [7:0] left_seq,
  input  logic right_local,
  input  logic [7:0] right_seq,
  input  logic [5:0] left_halo_bands,
  input  logic left_halo_reserved,
  input  logic [5:0] right_halo_bands,
  input  logic right_halo_reserved,

  // write progress
  input  logic [7:0] written_band,
  input  logic [5:0] written_luma,
  input  logic [4:0] written_chroma,
  input  logic halo_set_open,
  input  logic halo_set_link,
  input  logic [5:0] halo_set_written,
  input  logic [1:0] halo_reserved_full,

  // macro reads: 0-5 CTU luma, 6-8 CTU chroma, 9-11 line luma, 12-13 line chroma, 14 left columns, 15 halo
  output logic [15:0] read_enable,
  output logic [7:0] read_address [16],
  input  logic [127:0] read_data [16],

  // column groups for the column stream
  output logic [9:0] luma_group [3][10],
  output logic luma_group_valid,
  input  logic luma_group_pop,
  output logic [9:0] chroma_group [3][2][6],
  output logic chroma_group_valid,
  input  logic chroma_group_pop
);

  localparam logic [2:0] SRC_REP = 3'd0;
  localparam logic [2:0] SRC_RING = 3'd1;
  localparam logic [2:0] SRC_LINE = 3'd2;
  localparam logic [2:0] SRC_LEFT = 3'd3;

  localparam logic [1:0] CONTEXT_LEFT = 2'd0;
  localparam logic [1:0] CONTEXT_MAIN = 2'd1;
  localparam logic [1:0] CONTEXT_RIGHT = 2'd2;
  localparam logic [1:0] CONTEXT_DONE = 2'd3;

  logic active;

  // cursors of the luma (0) and chroma (1) channels
  logic [1:0] cursor_context [2];
  logic [5:0] cursor_word [2];
  logic [5:0] last_word [2];

  assign last_word[0] = 6'd42;
  assign last_word[1] = 6'd21;

  // group in issue on each channel
  logic [1:0] group_context [2];
  logic [5:0] group_word [2];
  logic [2:0] pending [2];
  logic [1:0] halo_word [2][3];
  logic [1:0] stage_full;
  logic [1:0] stage_move;
  logic [1:0] stage_free;
  logic [1:0] busy;

  // read tags, one stage at the address registers and one at the macro outputs
  logic tag_a_valid [2][3];
  logic [3:0] tag_a_macro [2][3];
  logic tag_a_halo [2][3];
  logic [1:0] tag_a_word [2][3];
  logic tag_a_east [2];
  logic [1:0] tag_a_last;
  logic tag_b_valid [2][3];
  logic [15:0] tag_b_select [2][3];
  logic tag_b_halo [2][3];
  logic [1:0] tag_b_word [2][3];
  logic tag_b_east [2];
  logic [1:0] tag_b_last;

  // write progress checks
  function automatic logic band_complete(input logic [7:0] band, input logic [7:0] written);
    logic [7:0] ahead;
    ahead = written - band;
    return ahead != 8'd0 && !ahead[7];
  endfunction

  function automatic logic halo_ready(input logic [5:0] bands, input logic reserved, input logic link);
    logic set_ok;
    set_ok = bands == 6'd0 || (halo_set_open && halo_set_link == link && halo_set_written >= bands);
    return set_ok && (!reserved || halo_reserved_full[link]);
  endfunction

  logic [1:0] check;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [5:0] words;
      words = (channel == 0) ? written_luma : {1'b0, written_chroma};
      case (cursor_context[channel])
        CONTEXT_LEFT: begin
          if (left_local) begin
            check[channel] = band_complete(left_seq, written_band);
          end else begin
            check[channel] = halo_ready(left_halo_bands, left_halo_reserved, 1'b0);
          end
        end
        CONTEXT_MAIN: begin
          check[channel] = band_complete(main_seq, written_band)
                        || (main_seq == written_band && words > cursor_word[channel]);
        end
        CONTEXT_RIGHT: begin
          if (right_local) begin
            check[channel] = band_complete(right_seq, written_band)
                          || (right_seq == written_band && words != 6'd0);
          end else begin
            check[channel] = halo_ready(right_halo_bands, right_halo_reserved, 1'b1);
          end
        end
        default: check[channel] = 1'b0;
      endcase
    end
  end

  // group starts
  logic [1:0] start;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      busy[channel] = pending[channel] != 3'd0;
      for (int part = 0; part < 3; part++) begin
        busy[channel] = busy[channel] || tag_a_valid[channel][part] || tag_b_valid[channel][part];
      end
      start[channel] = active && cursor_context[channel] != CONTEXT_DONE && !busy[channel]
                    && stage_free[channel] && check[channel];
    end
  end

  // read targets of the parts in issue
  logic [3:0] target_macro [2][3];
  logic [7:0] target_address [2][3];
  logic target_halo [2][3];
  logic target_last [2][3];

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int part = 0; part < 3; part++) begin
        int source;
        logic [5:0] word;
        logic [5:0] offset;
        source = 3 * ((group_context[channel] == CONTEXT_LEFT) ? 1 : (group_context[channel] == CONTEXT_RIGHT) ? 2 : 0)
               + part;
        case (group_context[channel])
          CONTEXT_LEFT: word = last_word[channel];
          CONTEXT_RIGHT: word = 6'd0;
          default: word = group_word[channel];
        endcase
        target_halo[channel][part] = 1'b0;
        target_last[channel][part] = 1'b1;
        if (channel == 0) begin
          case (src_type[source])
            SRC_RING: begin
              offset = {3'b000, src_luma_mod[source]} + word;
              target_macro[channel][part] = 4'(offset % 6'd6);
              target_address[channel][part] = src_luma_base[source] + 8'(offset / 6'd6);
            end
            SRC_LINE: begin
              target_macro[channel][part] = 4'd9 + 4'(word % 6'd3);
              target_address[channel][part] = src_luma_base[source] + 8'(word / 6'd3);
            end
            SRC_LEFT: begin
              target_macro[channel][part] = 4'd14;
              target_address[channel][part] = src_luma_base[source];
            end
            default: begin
              target_macro[channel][part] = 4'd15;
              target_address[channel][part] = src_luma_base[source] + {6'd0, halo_word[channel][part]};
              target_halo[channel][part] = 1'b1;
              target_last[channel][part] = halo_word[channel][part] == 2'd3;
            end
          endcase
        end else begin
          case (src_type[source])
            SRC_RING: begin
              offset = {4'b0000, src_chroma_mod[source]} + word;
              target_macro[channel][part] = 4'd6 + 4'(offset % 6'd3);
              target_address[channel][part] = src_chroma_base[source] + 8'(offset / 6'd3);
            end
            SRC_LINE: begin
              target_macro[channel][part] = 4'd12 + {3'b000, word[0]};
              target_address[channel][part] = src_chroma_base[source] + {3'b000, word[5:1]};
            end
            SRC_LEFT: begin
              target_macro[channel][part] = 4'd14;
              target_address[channel][part] = src_chroma_base[source];
            end
            default: begin
              target_macro[channel][part] = 4'd15;
              target_address[channel][part] = src_chroma_base[source] + {6'd0, halo_word[channel][part]};
              target_halo[channel][part] = 1'b1;
              target_last[channel][part] = halo_word[channel][part] == 2'd2;
            end
          endcase
        end
      end
    end
  end

  // one read a macro a cycle; luma parts first, then chroma parts
  logic issue [2][3];

  always_comb begin
    logic [15:0] claimed;
    claimed = '0;
    read_enable = '0;
    for (int macro = 0; macro < 16; macro++) begin
      read_address[macro] = '0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int part = 0; part < 3; part++) begin
        issue[channel][part] = pending[channel][part] && !claimed[target_macro[channel][part]];
        if (issue[channel][part]) begin
          claimed[target_macro[channel][part]] = 1'b1;
          read_enable[target_macro[channel][part]] = 1'b1;
          read_address[target_macro[channel][part]] = target_address[channel][part];
        end
      end
    end
  end

  // the group's last reads leave in the cycle that clears its pending parts
  logic [1:0] group_last;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      group_last[channel] = pending[channel] != 3'd0;
      for (int part = 0; part < 3; part++) begin
        if (pending[channel][part] && !(issue[channel][part] && target_last[channel][part])) begin
          group_last[channel] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int part = 0; part < 3; part++) begin
        tag_a_macro[channel][part] <= target_macro[channel][part];
        tag_a_halo[channel][part] <= target_halo[channel][part];
        tag_a_word[channel][part] <= halo_word[channel][part];
        tag_b_halo[channel][part] <= tag_a_halo[channel][part];
        tag_b_word[channel][part] <= tag_a_word[channel][part];
        for (int macro = 0; macro < 16; macro++) begin
          tag_b_select[channel][part][macro] <= tag_a_valid[channel][part] && tag_a_macro[channel][part] == 4'(macro);
        end
      end
      tag_a_east[channel] <= group_context[channel] == CONTEXT_RIGHT;
      tag_b_east[channel] <= tag_a_east[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      band_done <= 1'b0;
      tag_a_last <= '0;
      tag_b_last <= '0;
      for (int channel = 0; channel < 2; channel++) begin
        cursor_context[channel] <= CONTEXT_DONE;
        cursor_word[channel] <= '0;
        group_context[channel] <= CONTEXT_MAIN;
        group_word[channel] <= '0;
        pending[channel] <= '0;
        for (int part = 0; part < 3; part++) begin
          tag_a_valid[channel][part] <= 1'b0;
          tag_b_valid[channel][part] <= 1'b0;
        end
      end
    end else begin
      band_done <= 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        tag_a_last[channel] <= group_last[channel];
        tag_b_last[channel] <= tag_a_last[channel];
        for (int part = 0; part < 3; part++) begin
          tag_a_valid[channel][part] <= issue[channel][part];
          tag_b_valid[channel][part] <= tag_a_valid[channel][part];
          if (issue[channel][part]) begin
            halo_word[channel][part] <= halo_word[channel][part] + 2'd1;
            if (target_last[channel][part]) begin
              pending[channel][part] <= 1'b0;
            end
          end
        end

        if (start[channel]) begin
          group_context[channel] <= cursor_context[channel];
          group_word[channel] <= cursor_word[channel];
          for (int part = 0; part < 3; part++) begin
            int source;
            source = 3 * ((cursor_context[channel] == CONTEXT_LEFT) ? 1 : (cursor_context[channel] == CONTEXT_RIGHT) ? 2 : 0)
                   + part;
            pending[channel][part] <= src_type[source] != SRC_REP;
            halo_word[channel][part] <= '0;
          end
          case (cursor_context[channel])
            CONTEXT_LEFT: begin
              cursor_context[channel] <= CONTEXT_MAIN;
              cursor_word[channel] <= '0;
            end
            CONTEXT_MAIN: begin
              if (cursor_word[channel] == last_word[channel]) begin
                cursor_context[channel] <= right_rep ? CONTEXT_DONE : CONTEXT_RIGHT;
              end else begin
                cursor_word[channel] <= cursor_word[channel] + 6'd1;
              end
            end
            default: cursor_context[channel] <= CONTEXT_DONE;
          endcase
        end
      end

      // band take and finish
      if (active && cursor_context[0] == CONTEXT_DONE && cursor_context[1] == CONTEXT_DONE
          && pending[0] == 3'd0 && pending[1] == 3'd0) begin
        active <= 1'b0;
        band_done <= 1'b1;
      end
      if (band_take) begin
        active <= 1'b1;
        for (int channel = 0; channel < 2; channel++) begin
          cursor_context[channel] <= left_rep ? CONTEXT_MAIN : CONTEXT_LEFT;
          cursor_word[channel] <= '0;
        end
      end
    end
  end

  assign band_take = band_valid && !active && !band_done && band_room;

  // capture into the first group stage
  logic [9:0] luma_fill [3][10];
  logic [9:0] chroma_fill [3][2][6];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      logic [119:0] word;

      // luma
      word = '0;
      for (int macro = 0; macro < 16; macro++) begin
        if (tag_b_select[0][part][macro] && macro != 15) begin
          word = word | read_data[macro][119:0];
        end
      end
      if (tag_b_valid[0][part] && !tag_b_halo[0][part]) begin
        for (int column = 0; column < 3; column++) begin
          for (int row = 0; row < 4; row++) begin
            if (part == 0 && row >= 1) begin
              luma_fill[column][row - 1] <= word[40 * column + 10 * row +: 10];
            end
            if (part == 1) begin
              luma_fill[column][3 + row] <= word[40 * column + 10 * row +: 10];
            end
            if (part == 2 && row <= 2) begin
              luma_fill[column][7 + row] <= word[40 * column + 10 * row +: 10];
            end
          end
        end
      end
      if (tag_b_valid[0][part] && tag_b_halo[0][part]) begin
        for (int column = 0; column < 3; column++) begin
          for (int row = 0; row < 4; row++) begin
            if (tag_b_word[0][part] == 2'(row)) begin
              if (part == 0 && row >= 1) begin
                luma_fill[column][row - 1] <= read_data[15][10 * column +: 10];
              end
              if (part == 1) begin
                luma_fill[column][3 + row] <= read_data[15][10 * column +: 10];
              end
              if (part == 2 && row <= 2) begin
                luma_fill[column][7 + row] <= read_data[15][10 * column +: 10];
              end
            end
          end
        end
      end

      // chroma
      word = '0;
      for (int macro = 0; macro < 16; macro++) begin
        if (tag_b_select[1][part][macro] && macro != 15) begin
          word = word | read_data[macro][119:0];
        end
      end
      if (tag_b_valid[1][part] && !tag_b_halo[1][part]) begin
        for (int column = 0; column < 3; column++) begin
          for (int sample = 0; sample < 4; sample++) begin
            chroma_fill[column][sample / 2][2 * part + sample % 2] <= word[40 * column + 10 * sample +: 10];
          end
        end
      end
      if (tag_b_valid[1][part] && tag_b_halo[1][part]) begin
        // a halo word holds three of the eight samples of the two halo chroma columns
        for (int slot = 0; slot < 3; slot++) begin
          for (int word_index = 0; word_index < 3; word_index++) begin
            int sample;
            int column;
            sample = 3 * word_index + slot;
            column = sample / 4 + (tag_b_east[1] ? 0 : 1);
            if (sample < 8 && tag_b_word[1][part] == 2'(word_index)) begin
              chroma_fill[column][(sample % 4) / 2][2 * part + sample % 2] <= read_data[15][10 * slot +: 10];
            end
          end
        end
      end
    end
  end

  // second group stage, read by the column stream
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic valid;
      logic pop;
      valid = (channel == 0) ? luma_group_valid : chroma_group_valid;
      pop = (channel == 0) ? luma_group_pop : chroma_group_pop;
      stage_move[channel] = stage_full[channel] && (!valid || pop);
      stage_free[channel] = !stage_full[channel] || stage_move[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move[0]) begin
      luma_group <= luma_fill;
    end
    if (stage_move[1]) begin
      chroma_group <= chroma_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= '0;
      luma_group_valid <= 1'b0;
      chroma_group_valid <= 1'b0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (stage_move[channel]) begin
          stage_full[channel] <= 1'b0;
        end
        if (tag_b_last[channel]) begin
          stage_full[channel] <= 1'b1;
        end
      end
      if (stage_move[0]) begin
        luma_group_valid <= 1'b1;
      end else if (luma_group_pop) begin
        luma_group_valid <= 1'b0;
      end
      if (stage_move[1]) begin
        chroma_group_valid <= 1'b1;
      end else if (chroma_group_pop) begin
        chroma_group_valid <= 1'b0;
      end
    end
  end

endmodule
