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
  input  logic [7:0] left_halo_seq,
  input  logic [7:0] right_halo_seq,

  // write progress
  input  logic [7:0] written_band,
  input  logic [5:0] written_luma,
  input  logic [4:0] written_chroma,
  input  logic [1:0][7:0] halo_written,

  // macro reads: 0-5 CTU luma, 6-8 CTU chroma, 9-11 line luma, 12-13 line chroma, 14 left columns and
  // west halo, 15 east halo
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

  localparam logic [15:0] LUMA_MACROS = 16'b0100_1110_0011_1111;
  localparam logic [15:0] CHROMA_MACROS = 16'b0111_0001_1100_0000;

  function automatic int source_of(input logic [1:0] group, input logic [1:0] index);
    case (group)
      CONTEXT_LEFT: return 3 + int'(index);
      CONTEXT_RIGHT: return 6 + int'(index);
      default: return int'(index);
    endcase
  endfunction

  // first part at or after part whose mask bit is set
  function automatic logic [1:0] first_part(input logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end
    if (mask[1]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  logic active;

  // cursors of the luma (0) and chroma (1) channels
  logic [1:0] cursor_context [2];
  logic [5:0] cursor_word [2];
  logic [5:0] last_word [2];

  assign last_word[0] = 6'd42;
  assign last_word[1] = 6'd21;

  // group in issue on each channel, one read a cycle
  logic [1:0] group_context [2];
  logic [5:0] group_word [2];
  logic [2:0] pending [2];
  logic [1:0] part [2];
  logic [1:0] halo_word [2];
  logic [1:0] stage_full;
  logic [1:0] stage_move;
  logic [1:0] stage_free;
  logic [1:0] busy;

  // read tags, one stage at the address registers and one at the macro outputs
  logic [1:0] tag_a_valid;
  logic [3:0] tag_a_macro [2];
  logic [1:0] tag_a_part [2];
  logic [1:0] tag_a_word [2];
  logic [1:0] tag_a_last;
  logic [1:0] tag_b_valid;
  logic [15:0] tag_b_select [2];
  logic [1:0] tag_b_part [2];
  logic [1:0] tag_b_word [2];
  logic [1:0] tag_b_halo;
  logic [1:0] tag_b_last;

  // write progress checks
  function automatic logic band_complete(input logic [7:0] band, input logic [7:0] written);
    logic [7:0] ahead;
    ahead = written - band;
    return ahead != 8'd0 && !ahead[7];
  endfunction

  logic [1:0] check;
  logic [1:0] start;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [5:0] words;
      words = (channel == 0) ? written_luma : {1'b0, written_chroma};
      case (cursor_context[channel])
        CONTEXT_LEFT: begin
          if (left_local) begin
            check[channel] = band_complete(left_seq, written_band);
          end else begin
            check[channel] = band_complete(left_halo_seq, halo_written[0]);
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
            check[channel] = band_complete(right_halo_seq, halo_written[1]);
          end
        end
        default: check[channel] = 1'b0;
      endcase
      busy[channel] = pending[channel] != 3'd0 || tag_a_valid[channel] || tag_b_valid[channel];
      start[channel] = active && cursor_context[channel] != CONTEXT_DONE && !busy[channel]
                    && stage_free[channel] && check[channel];
    end
  end

  // read target of each channel's next read
  logic [3:0] target_macro [2];
  logic [7:0] target_address [2];
  logic target_halo [2];
  logic target_last_word [2];

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      int source;
      logic [5:0] word;
      logic [5:0] offset;
      source = source_of(group_context[channel], part[channel]);
      case (group_context[channel])
        CONTEXT_LEFT: word = last_word[channel];
        CONTEXT_RIGHT: word = 6'd0;
        default: word = group_word[channel];
      endcase
      target_halo[channel] = 1'b0;
      target_last_word[channel] = 1'b1;
      offset = '0;
      if (channel == 0) begin
        case (src_type[source])
          SRC_RING: begin
            offset = {3'b000, src_luma_mod[source]} + word;
            target_macro[channel] = 4'(offset % 6'd6);
            target_address[channel] = src_luma_base[source] + 8'(offset / 6'd6);
          end
          SRC_LINE: begin
            target_macro[channel] = 4'd9 + 4'(word % 6'd3);
            target_address[channel] = src_luma_base[source] + 8'(word / 6'd3);
          end
          SRC_LEFT: begin
            target_macro[channel] = 4'd14;
            target_address[channel] = src_luma_base[source];
          end
          default: begin
            target_macro[channel] = 4'd15;
            target_address[channel] = src_luma_base[source] + {6'd0, halo_word[channel]};
            target_halo[channel] = 1'b1;
            target_last_word[channel] = halo_word[channel] == 2'd3;
          end
        endcase
      end else begin
        case (src_type[source])
          SRC_RING: begin
            offset = {4'b0000, src_chroma_mod[source]} + word;
            target_macro[channel] = 4'd6 + 4'(offset % 6'd3);
            target_address[channel] = src_chroma_base[source] + 8'(offset / 6'd3);
          end
          SRC_LINE: begin
            target_macro[channel] = 4'd12 + {3'b000, word[0]};
            target_address[channel] = src_chroma_base[source] + {3'b000, word[5:1]};
          end
          SRC_LEFT: begin
            target_macro[channel] = 4'd14;
            target_address[channel] = src_chroma_base[source];
          end
          default: begin
            target_macro[channel] = 4'd15;
            target_address[channel] = src_chroma_base[source] + {6'd0, halo_word[channel]};
            target_halo[channel] = 1'b1;
            target_last_word[channel] = halo_word[channel] == 2'd2;
          end
        endcase
      end
    end
  end

  // luma reads first; chroma waits where both want the left-column or halo memory
  logic [1:0] issue;
  logic [1:0] group_last;
  logic [2:0] pending_after [2];

  always_comb begin
    issue[0] = pending[0] != 3'd0;
    issue[1] = pending[1] != 3'd0 && !(issue[0] && target_macro[0] == target_macro[1]);
    read_enable = '0;
    for (int macro = 0; macro < 16; macro++) begin
      read_address[macro] = '0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (issue[channel]) begin
        read_enable[target_macro[channel]] = 1'b1;
        read_address[target_macro[channel]] = target_address[channel];
      end
      pending_after[channel] = pending[channel];
      if (target_last_word[channel]) begin
        pending_after[channel][part[channel]] = 1'b0;
      end
      group_last[channel] = issue[channel] && pending_after[channel] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      tag_a_macro[channel] <= target_macro[channel];
      tag_a_part[channel] <= part[channel];
      tag_a_word[channel] <= halo_word[channel];
      tag_b_part[channel] <= tag_a_part[channel];
      tag_b_word[channel] <= tag_a_word[channel];
      tag_b_halo[channel] <= tag_a_macro[channel] == 4'd15;
      for (int macro = 0; macro < 15; macro++) begin
        tag_b_select[channel][macro] <= tag_a_valid[channel] && tag_a_macro[channel] == 4'(macro);
      end
      tag_b_select[channel][15] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      band_done <= 1'b0;
      tag_a_valid <= '0;
      tag_a_last <= '0;
      tag_b_valid <= '0;
      tag_b_last <= '0;
      for (int channel = 0; channel < 2; channel++) begin
        cursor_context[channel] <= CONTEXT_DONE;
        cursor_word[channel] <= '0;
        group_context[channel] <= CONTEXT_MAIN;
        group_word[channel] <= '0;
        pending[channel] <= '0;
        part[channel] <= '0;
        halo_word[channel] <= '0;
      end
    end else begin
      band_done <= 1'b0;
      tag_a_valid <= issue;
      tag_a_last <= group_last;
      tag_b_valid <= tag_a_valid;
      tag_b_last <= tag_a_last;
      for (int channel = 0; channel < 2; channel++) begin
        if (issue[channel]) begin
          halo_word[channel] <= halo_word[channel] + 2'd1;
          if (target_last_word[channel]) begin
            pending[channel] <= pending_after[channel];
            part[channel] <= first_part(pending_after[channel]);
            halo_word[channel] <= '0;
          end
        end

        if (start[channel]) begin
          logic [2:0] mask;
          for (int index = 0; index < 3; index++) begin
            mask[index] = src_type[source_of(cursor_context[channel], 2'(index))] != SRC_REP;
          end
          group_context[channel] <= cursor_context[channel];
          group_word[channel] <= cursor_word[channel];
          pending[channel] <= mask;
          part[channel] <= first_part(mask);
          halo_word[channel] <= '0;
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

  // one read word a channel a cycle; a halo word is placed where the memory word would hold its samples
  logic [119:0] luma_word;
  logic [119:0] chroma_word;

  always_comb begin
    luma_word = '0;
    chroma_word = '0;
    for (int macro = 0; macro < 15; macro++) begin
      if (tag_b_select[0][macro] && LUMA_MACROS[macro]) begin
        luma_word = luma_word | read_data[macro][119:0];
      end
      if (tag_b_select[1][macro] && CHROMA_MACROS[macro]) begin
        chroma_word = chroma_word | read_data[macro][119:0];
      end
    end
    for (int row = 0; row < 4; row++) begin
      if (tag_b_halo[0] && tag_b_word[0] == 2'(row)) begin
        for (int column = 0; column < 3; column++) begin
          luma_word[40 * column + 10 * row +: 10] = read_data[15][10 * column +: 10];
        end
      end
    end

    // a halo word holds three of the eight samples of the east neighbour's chroma columns 0 and 1
    for (int word = 0; word < 3; word++) begin
      for (int index = 0; index < 3; index++) begin
        if (3 * word + index < 8 && tag_b_halo[1] && tag_b_word[1] == 2'(word)) begin
          chroma_word[40 * ((3 * word + index) / 4) + 10 * ((3 * word + index) % 4) +: 10]
            = read_data[15][10 * index +: 10];
        end
      end
    end
  end

  // the first group stage fills part by part, or sample by sample from the halo memory
  logic [9:0] luma_fill [3][10];
  logic [9:0] chroma_fill [3][2][6];

  always_ff @(posedge clk) begin
    for (int column = 0; column < 3; column++) begin
      for (int row = 0; row < 10; row++) begin
        int section;
        int word_row;
        section = (row < 3) ? 0 : (row < 7) ? 1 : 2;
        word_row = (row < 3) ? row + 1 : (row < 7) ? row - 3 : row - 7;
        if (tag_b_valid[0] && tag_b_part[0] == 2'(section) && (!tag_b_halo[0] || tag_b_word[0] == 2'(word_row))) begin
          luma_fill[column][row] <= luma_word[40 * column + 10 * word_row +: 10];
        end
      end
      for (int sample = 0; sample < 4; sample++) begin
        for (int section = 0; section < 3; section++) begin
          logic hit;
          int halo_sample;
          halo_sample = 4 * column + sample;
          hit = !tag_b_halo[1] || (halo_sample >= 0 && halo_sample < 8 && tag_b_word[1] == 2'(halo_sample / 3));
          if (tag_b_valid[1] && tag_b_part[1] == 2'(section) && hit) begin
            chroma_fill[column][sample / 2][2 * section + sample % 2] <= chroma_word[40 * column + 10 * sample +: 10];
          end
        end
      end
    end
  end

  // second group stage, read by the column stream
  always_comb begin
    stage_move[0] = stage_full[0] && (!luma_group_valid || luma_group_pop);
    stage_move[1] = stage_full[1] && (!chroma_group_valid || chroma_group_pop);
    for (int channel = 0; channel < 2; channel++) begin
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
