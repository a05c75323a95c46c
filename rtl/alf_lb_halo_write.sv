module alf_lb_halo_write (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] stripe_id,

  // halo links (0 west, 1 east)
  input  logic [1:0] link_valid,
  input  logic [47:0] link_data [2],
  output logic [1:0] link_ready,

  // set order from the sequencer
  input  logic set_open_request,
  input  logic set_open_link,
  input  logic [4:0] set_open_bands,
  input  logic set_release,
  input  logic [1:0] reserved_release,

  // halo memory writes
  output logic write_valid,
  output logic [7:0] write_address,
  output logic [29:0] write_data,
  input  logic write_grant,

  // what the read side may use
  output logic set_open,
  output logic set_link,
  output logic [5:0] set_written,
  output logic [1:0] reserved_full
);

  logic [4:0] set_bands;
  logic [5:0] set_started;
  logic [1:0] reserved_busy;

  logic [39:0] beat [2][5];
  logic [2:0] count [2];
  logic [1:0] writing;
  logic [2:0] word [2];
  logic [1:0] to_reserved;
  logic [4:0] band [2];

  logic [1:0] accept;
  logic [1:0] band_start_ok;
  logic [1:0] starts;
  logic writer;

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      if (link_data[link][44]) begin
        band_start_ok[link] = !reserved_busy[link];
      end else begin
        band_start_ok[link] = set_open && set_link == link[0] && set_started < {1'b0, set_bands};
      end
      // stripe 0 has no west neighbour and stripe 5 no east neighbour
      if ((link == 0 && stripe_id == 3'd0) || (link == 1 && stripe_id == 3'd5)) begin
        band_start_ok[link] = 1'b0;
      end
      starts[link] = count[link] == 3'd0;
      link_ready[link] = !writing[link] && (!starts[link] || band_start_ok[link]);
      accept[link] = link_valid[link] && link_ready[link];
    end
  end

  // staging of one band of five beats per link
  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (accept[link]) begin
        beat[link][count[link]] <= link_data[link][39:0];
        if (starts[link]) begin
          to_reserved[link] <= link_data[link][44];
          band[link] <= set_started[4:0];
        end
      end
    end
  end

  // one halo memory write a cycle, west first
  assign writer = !writing[0];
  assign write_valid = writing[0] || writing[1];

  logic [39:0] luma_column [3];
  logic [39:0] chroma_column [2];
  logic [9:0] chroma_sample [8];

  always_comb begin
    luma_column[0] = beat[writer][0];
    luma_column[2] = beat[writer][3];
    chroma_column[1] = beat[writer][4];
    if (!writer) begin
      luma_column[1] = beat[writer][2];
      chroma_column[0] = beat[writer][1];
    end else begin
      luma_column[1] = beat[writer][1];
      chroma_column[0] = beat[writer][2];
    end
    for (int sample = 0; sample < 8; sample++) begin
      chroma_sample[sample] = chroma_column[sample / 4][10 * (sample % 4) +: 10];
    end
    case (word[writer])
      3'd4: write_data = {chroma_sample[2], chroma_sample[1], chroma_sample[0]};
      3'd5: write_data = {chroma_sample[5], chroma_sample[4], chroma_sample[3]};
      3'd6: write_data = {10'd0, chroma_sample[7], chroma_sample[6]};
      default: write_data = {luma_column[2][10 * word[writer][1:0] +: 10], luma_column[1][10 * word[writer][1:0] +: 10],
                             luma_column[0][10 * word[writer][1:0] +: 10]};
    endcase
    if (to_reserved[writer]) begin
      write_address = (writer ? 8'd224 : 8'd217) + {5'd0, word[writer]};
    end else begin
      write_address = {band[writer], 3'b000} - {3'b000, band[writer]} + {5'd0, word[writer]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_open <= 1'b0;
      set_link <= 1'b0;
      set_bands <= '0;
      set_started <= '0;
      set_written <= '0;
      reserved_busy <= '0;
      reserved_full <= '0;
      writing <= '0;
      for (int link = 0; link < 2; link++) begin
        count[link] <= '0;
        word[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 2; link++) begin
        if (accept[link]) begin
          if (count[link] == 3'd4) begin
            writing[link] <= 1'b1;
            word[link] <= '0;
          end
          count[link] <= count[link] + 3'd1;
          if (starts[link] && link_data[link][44]) begin
            reserved_busy[link] <= 1'b1;
          end
        end
        if (reserved_release[link]) begin
          reserved_busy[link] <= 1'b0;
          reserved_full[link] <= 1'b0;
        end
      end

      if (accept[0] && starts[0] && !link_data[0][44] || accept[1] && starts[1] && !link_data[1][44]) begin
        set_started <= set_started + 6'd1;
      end

      if (write_valid && write_grant) begin
        word[writer] <= word[writer] + 3'd1;
        if (word[writer] == 3'd6) begin
          writing[writer] <= 1'b0;
          count[writer] <= '0;
          if (to_reserved[writer]) begin
            reserved_full[writer] <= 1'b1;
          end else begin
            set_written <= set_written + 6'd1;
          end
        end
      end

      if (set_release) begin
        set_open <= 1'b0;
      end
      if (set_open_request) begin
        set_open <= 1'b1;
        set_link <= set_open_link;
        set_bands <= set_open_bands;
        set_started <= '0;
        set_written <= '0;
      end
    end
  end

endmodule
