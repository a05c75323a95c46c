module alf_stream_rx
  import alf_pkg::*;
#(
  parameter bit HAS_WEST = 1'b1,
  parameter bit HAS_EAST = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [47:0] pix_data,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_data,

  output logic        west_valid,
  input  logic        west_ready,
  output logic [47:0] west_data,

  output logic        east_valid,
  input  logic        east_ready,
  output logic [47:0] east_data,

  // CTU heads taken: rows begun (modulo 16) and the column of the last one
  output logic [3:0]  head_row,
  output logic [3:0]  head_column,
  input  logic [3:0]  east_head_row,
  input  logic [3:0]  east_head_column
);

  localparam int BAND_BEATS = 192;
  localparam int LAST_BAND = 31;

  // input slice
  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat;

  alf_spine_slice #(
    .WIDTH(BEAT_BITS)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data(beat)
  );

  logic is_sample;
  logic is_picture;
  logic is_ctu;
  logic is_set;

  assign is_sample = beat_valid && beat[47:46] == KIND_SAMPLE;
  assign is_picture = beat_valid && beat[47:46] == KIND_PICTURE;
  assign is_ctu = beat_valid && beat[47:46] == KIND_CTU;
  assign is_set = beat_valid && beat[47:46] == KIND_SET;

  // picture head
  logic [2:0]  picture_q;
  logic [3:0]  width_q;
  logic [12:0] height_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_q <= '0;
      width_q <= '0;
      height_q <= '0;
    end else if (is_picture) begin
      picture_q <= beat[45:43];
      width_q <= beat[42:39];
      height_q <= beat[38:26];
    end
  end

  // drift bound: a CTU head is taken only once the east stream has taken the head one
  // CTU row up and one column to the right, or a later one. A decoder takes heads at most
  // two CTUs ahead of the CTU that its partition filters, so no stripe runs more than one
  // CTU row and one CTU ahead of its east neighbour. The east position comes a cycle
  // late, which only delays a head. Row 0 with column 15 stands for the start of the
  // stream.
  logic [3:0] head_row_q;
  logic [3:0] head_column_q;
  logic [3:0] east_row_q;
  logic [3:0] east_column_q;
  logic [3:0] head_next_row;
  logic [3:0] row_lead;
  logic       head_allowed;

  assign head_next_row = beat[39:36] == 4'd0 ? head_row_q + 4'd1 : head_row_q;
  assign row_lead = head_next_row - east_row_q;
  assign head_allowed = !HAS_EAST || row_lead == 4'd0 || row_lead[3]
                      || (row_lead == 4'd1 && east_column_q > beat[39:36]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_row_q <= '0;
      east_column_q <= 4'hf;
    end else begin
      east_row_q <= east_head_row;
      east_column_q <= east_head_column;
    end
  end

  assign head_row = head_row_q;
  assign head_column = head_column_q;

  // configuration output register
  logic cfg_free;
  logic head_take;

  assign cfg_free = !cfg_valid || cfg_ready;
  assign head_take = is_ctu && cfg_free && head_allowed;

  // set words: the halves of a word come in turn, so the lower one waits in a register
  logic        set_upper;
  logic        set_take;
  logic        word_done;
  logic [31:0] lower_half_q;

  assign set_upper = beat[38];
  assign set_take = is_set && (!set_upper || cfg_free);
  assign word_done = is_set && set_upper && cfg_free;

  always_ff @(posedge clk) begin
    if (is_set && !set_upper) begin
      lower_half_q <= beat[31:0];
    end
  end

  // configuration writes: CTU head or a completed word
  logic [63:0] head_fields;

  assign head_fields = {34'b0, beat[39:36], beat[45:40], height_q, width_q, picture_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_free) begin
      cfg_valid <= word_done || head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      cfg_addr <= {1'b0, beat[45:39]};
      cfg_data <= {beat[31:0], lower_half_q};
    end else if (head_take) begin
      cfg_addr <= CFG_CTU_HEAD;
      cfg_data <= head_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_row_q <= '0;
      head_column_q <= 4'hf;
    end else if (head_take) begin
      head_row_q <= head_next_row;
      head_column_q <= beat[39:36];
    end
  end

  // place of the sample beat in its CTU; the taps are kept as flags so that the halo
  // valids leave the decoder a few gates after its input slice
  logic       west_edge_q;
  logic       east_edge_q;
  logic [7:0] column_beat_q;
  logic [4:0] band_q;
  logic       sample_take;
  logic [7:0] column_beat_next;
  logic       west_tap_q;
  logic       east_tap_q;
  logic       last_band_q;

  assign column_beat_next = column_beat_q == 8'(BAND_BEATS - 1) ? 8'd0 : column_beat_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_edge_q <= 1'b0;
      east_edge_q <= 1'b0;
      column_beat_q <= '0;
      band_q <= '0;
      west_tap_q <= 1'b0;
      east_tap_q <= 1'b0;
      last_band_q <= 1'b0;
    end else if (head_take) begin
      west_edge_q <= beat[39:36] == 4'd0;
      east_edge_q <= beat[39:36] == width_q - 4'd1;
      column_beat_q <= '0;
      band_q <= '0;
      west_tap_q <= HAS_WEST && beat[39:36] == 4'd0;
      east_tap_q <= 1'b0;
      last_band_q <= 1'b0;
    end else if (sample_take) begin
      column_beat_q <= column_beat_next;
      if (column_beat_next == 8'd0) begin
        band_q <= band_q + 5'd1;
        last_band_q <= band_q == 5'(LAST_BAND - 1);
      end
      // west luma 0, 1, chroma 0, luma 2, chroma 1; east luma 125, chroma 62, luma 126, 127, chroma 63
      west_tap_q <= HAS_WEST && west_edge_q && (column_beat_next <= 8'd3 || column_beat_next == 8'd5);
      east_tap_q <= HAS_EAST && east_edge_q && column_beat_next >= 8'(BAND_BEATS - 5);
    end
  end

  logic [47:0] halo_beat;

  assign halo_beat = {beat[47:45], last_band_q, beat[43:0]};

  // a sample beat leaves once every destination has taken it
  logic pix_done_q;
  logic west_done_q;
  logic east_done_q;
  logic pix_ok;
  logic west_ok;
  logic east_ok;

  assign pix_valid = is_sample && !pix_done_q;
  assign pix_data = beat;
  assign west_valid = is_sample && west_tap_q && !west_done_q;
  assign east_valid = is_sample && east_tap_q && !east_done_q;

  assign pix_ok = pix_done_q || pix_ready;
  assign west_ok = !west_tap_q || west_done_q || west_ready;
  assign east_ok = !east_tap_q || east_done_q || east_ready;
  assign sample_take = is_sample && pix_ok && west_ok && east_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || sample_take) begin
      pix_done_q <= 1'b0;
      west_done_q <= 1'b0;
      east_done_q <= 1'b0;
    end else begin
      pix_done_q <= pix_done_q || (pix_valid && pix_ready);
      west_done_q <= west_done_q || (west_valid && west_ready);
      east_done_q <= east_done_q || (east_valid && east_ready);
    end
  end

  assign beat_ready = is_picture || head_take || set_take || sample_take;

  // halo copies go straight out; the top adds slices where a neighbour is far
  assign west_data = halo_beat;
  assign east_data = halo_beat;

`ifndef SYNTHESIS
  // checks start once rst_n has been low at four edges in a row and then released; a
  // reset pipeline holds at most three power-up values, which must not count as a reset
  bit         reset_seen = 1'b0;
  bit [1:0]   reset_low = 2'd0;
  logic       lower_held_q;
  logic [6:0] lower_word_q;

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0 ? reset_low + 2'd1 : 2'd0;
    if (rst_n === 1'b0 && reset_low == 2'd3) reset_seen <= 1'b1;
    if (rst_n === 1'b0) begin
      lower_held_q <= 1'b0;
    end else if (set_take) begin
      lower_held_q <= !set_upper;
      lower_word_q <= beat[45:39];
    end
  end

  // the upper half of a word must follow its lower half
  a_halves_in_turn : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    set_take |-> (set_upper ? lower_held_q && lower_word_q == beat[45:39] : !lower_held_q));
`endif

endmodule
