module alf_lb_halo_write (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] stripe_id,

  // halo links (0 west, 1 east)
  input  logic [1:0] link_valid,
  input  logic [47:0] link_data [2],
  output logic [1:0] link_ready,

  // bands of each ring read for the last time, counted from reset
  input  logic [1:0][7:0] released,

  // west ring in the left-column memory, a luma and a chroma word a band
  output logic west_write_valid,
  output logic [7:0] west_write_address,
  output logic [119:0] west_write_data,
  input  logic west_write_grant,

  // east ring in the halo memory, seven words a band
  output logic east_write_valid,
  output logic [7:0] east_write_address,
  output logic [29:0] east_write_data,
  input  logic east_write_grant,

  // bands of each ring complete in memory, counted from reset
  output logic [1:0][7:0] written
);

  localparam int WEST_BANDS = 32;
  localparam int EAST_BANDS = 36;

  // only the first three beats of a band are staged. The fourth and fifth are written
  // straight from the link and taken with their last word.
  logic [39:0] beat [2][3];
  logic [2:0] count [2];
  logic [7:0] admitted [2];
  logic [5:0] east_slot;
  logic [5:0] east_next_slot;
  logic [2:0] east_word;
  logic [39:0] west_link;
  logic [39:0] east_link;

  logic [1:0] room;
  logic [1:0] accept;
  logic [1:0] band_done;

  assign west_link = link_data[0][39:0];
  assign east_link = link_data[1][39:0];

  always_comb begin
    room[0] = admitted[0] - released[0] < 8'(WEST_BANDS) && stripe_id != 3'd0;
    room[1] = admitted[1] - released[1] < 8'(EAST_BANDS) && stripe_id != 3'd5;
    case (count[0])
      3'd0: link_ready[0] = room[0];
      3'd3, 3'd4: link_ready[0] = west_write_grant;
      default: link_ready[0] = 1'b1;
    endcase
    case (count[1])
      3'd0: link_ready[1] = room[1];
      3'd3: link_ready[1] = east_write_grant && east_word == 3'd3;
      3'd4: link_ready[1] = east_write_grant && east_word == 3'd6;
      default: link_ready[1] = 1'b1;
    endcase
    for (int link = 0; link < 2; link++) begin
      accept[link] = link_valid[link] && link_ready[link];
      band_done[link] = accept[link] && count[link] == 3'd4;
    end
  end

  // bit 44 is not needed, since the ring takes the bands in stream order
  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (accept[link] && count[link] < 3'd3) begin
        beat[link][count[link][1:0]] <= link_data[link][39:0];
      end
    end
  end

  // west: luma 125, chroma 62, luma 126, luma 127, chroma 63, stored as the left-column
  // words of a CTU's columns 125 to 127, chroma 62 and 63 in the upper two places
  assign west_write_valid = link_valid[0] && (count[0] == 3'd3 || count[0] == 3'd4);
  assign west_write_address = {2'b11, written[0][4:0], count[0] == 3'd4};
  assign west_write_data = (count[0] == 3'd4) ? {west_link, beat[0][1], 40'd0} : {west_link, beat[0][2], beat[0][0]};

  // east: luma 0, luma 1, chroma 0, luma 2, chroma 1; words 0 to 3 hold the three luma
  // samples of one row, written with luma 2 on the link, and words 4 to 6 the eight chroma
  // samples, written with chroma 1 on the link
  logic [9:0] chroma_sample [8];

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      chroma_sample[sample] = beat[1][2][10 * sample +: 10];
      chroma_sample[sample + 4] = east_link[10 * sample +: 10];
    end
    case (east_word)
      3'd4: east_write_data = {chroma_sample[2], chroma_sample[1], chroma_sample[0]};
      3'd5: east_write_data = {chroma_sample[5], chroma_sample[4], chroma_sample[3]};
      3'd6: east_write_data = {10'd0, chroma_sample[7], chroma_sample[6]};
      default: east_write_data = {east_link[10 * east_word[1:0] +: 10], beat[1][1][10 * east_word[1:0] +: 10],
                                  beat[1][0][10 * east_word[1:0] +: 10]};
    endcase
  end

  assign east_write_valid = link_valid[1] && (count[1] == 3'd3 || count[1] == 3'd4);
  assign east_write_address = 8'({east_slot, 3'b000} - {3'b000, east_slot} + {6'd0, east_word});
  assign east_next_slot = (east_slot == 6'(EAST_BANDS - 1)) ? 6'd0 : east_slot + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_slot <= '0;
      east_word <= '0;
      for (int link = 0; link < 2; link++) begin
        count[link] <= '0;
        admitted[link] <= '0;
        written[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 2; link++) begin
        if (accept[link]) begin
          count[link] <= band_done[link] ? 3'd0 : count[link] + 3'd1;
          if (count[link] == 3'd0) begin
            admitted[link] <= admitted[link] + 8'd1;
          end
          if (band_done[link]) begin
            written[link] <= written[link] + 8'd1;
          end
        end
      end

      if (east_write_grant) begin
        east_word <= (east_word == 3'd6) ? 3'd0 : east_word + 3'd1;
      end
      if (band_done[1]) begin
        east_slot <= east_next_slot;
      end
    end
  end

endmodule
