module alf_lb_write (
  input  logic clk,
  input  logic rst_n,

  // sample beats from the port skid buffer
  input  logic pix_valid,
  input  logic [47:0] pix_data,
  output logic pix_ready,

  // CTU heads of the two filter-set slots
  input  logic [1:0] ctu_valid,
  input  logic [12:0] ctu_h [2],
  input  logic [5:0] ctu_row [2],
  input  logic [1:0] slot_free,

  // release points of the read side
  input  logic [7:0] ring_tail,
  input  logic [4:0] line_tail,

  // one word write with an optional copy into the left-column memory
  output logic write_valid,
  output logic write_main_pending,
  output logic [3:0] write_main_macro,
  output logic [7:0] write_main_address,
  output logic write_left_pending,
  output logic [7:0] write_left_address,
  output logic [119:0] write_data,
  input  logic write_main_grant,
  input  logic write_left_grant,

  // write progress: input band in writing and its words already in memory
  output logic [7:0] written_band,
  output logic [5:0] written_luma,
  output logic [4:0] written_chroma,
  output logic [7:0] ring_head,
  output logic [4:0] line_head
);

  localparam logic [3:0] MACRO_CHROMA = 4'd6;
  localparam logic [3:0] MACRO_LINE_LUMA = 4'd9;
  localparam logic [3:0] MACRO_LINE_CHROMA = 4'd12;

  // CTU in writing
  logic active;
  logic slot;
  logic [1:0] taken;
  logic [4:0] ring_bands;
  logic [5:0] input_bands;
  logic [1:0] region;

  // position in the band
  logic [5:0] band;
  logic band_open;
  logic band_to_line;
  logic [5:0] band_slot;
  logic [4:0] band_line_slot;
  logic [5:0] ring_slot;
  logic [1:0] phase;
  logic [5:0] pair;
  logic [1:0] luma_phase;
  logic [5:0] luma_word;
  logic [1:0] chroma_phase;
  logic [4:0] chroma_word;

  logic [39:0] luma_history [2];
  logic [39:0] chroma_history [2];

  logic [12:0] head_top;
  logic [12:0] head_rest;
  logic head_vb;
  logic [4:0] head_ring_bands;

  assign head_top = {ctu_row[slot], 7'd0};
  assign head_rest = ctu_h[slot] - head_top;
  assign head_vb = head_rest >= 13'd128;
  assign head_ring_bands = head_vb ? 5'd31 : head_rest[6:2];

  // room for the band
  logic [7:0] ring_used;
  logic [4:0] line_used;
  logic band_room;
  logic is_luma;
  logic luma_completes;
  logic chroma_completes;
  logic completes;
  logic entry_done;
  logic entry_free;
  logic accept;

  assign ring_used = ring_head - ring_tail;
  assign line_used = (line_head >= line_tail) ? line_head - line_tail : line_head + 5'd17 - line_tail;
  assign band_room = band_open || ((band >= {1'b0, ring_bands}) ? line_used < 5'd16 : ring_used < 8'd34);
  assign is_luma = phase != 2'd2;
  assign luma_completes = is_luma && (luma_phase == 2'd2 || (pair == 6'd63 && phase == 2'd1));
  assign chroma_completes = !is_luma && (chroma_phase == 2'd2 || pair == 6'd63);
  assign completes = luma_completes || chroma_completes;
  assign entry_done = write_valid
                   && (!write_main_pending || write_main_grant)
                   && (!write_left_pending || write_left_grant);
  assign entry_free = !write_valid || entry_done;
  assign pix_ready = active && band_room && (!completes || entry_free);
  assign accept = pix_valid && pix_ready;

  // word addresses in the ring and line memories; word w of ring slot s sits at 43s + w across the six luma
  // macros (22s + w across the three chroma ones), so the three bands that a column group reads seldom share one
  function automatic void ring_luma(input logic [5:0] ring, input logic [5:0] index,
                                    output logic [3:0] macro, output logic [7:0] address);
    logic [5:0] offset;
    offset = 6'(ring % 6'd6) + index;
    macro = 4'(offset % 6'd6);
    address = {ring, 2'b00} + {1'b0, ring, 1'b0} + {2'b00, ring} + 8'(ring / 6'd6) + 8'(offset / 6'd6);
  endfunction

  function automatic void ring_chroma(input logic [5:0] ring, input logic [4:0] index,
                                      output logic [3:0] macro, output logic [7:0] address);
    logic [5:0] offset;
    offset = 6'(ring % 6'd3) + {1'b0, index};
    macro = MACRO_CHROMA + 4'(offset % 6'd3);
    address = {ring, 2'b00} + {1'b0, ring, 1'b0} + {2'b00, ring} + 8'(ring / 6'd3) + 8'(offset / 6'd3);
  endfunction

  logic [3:0] next_macro;
  logic [7:0] next_address;
  logic [7:0] left_address;
  logic [119:0] next_data;

  always_comb begin
    next_data = {pix_data[39:0], (is_luma ? luma_history[1] : chroma_history[1]),
                 (is_luma ? luma_history[0] : chroma_history[0])};
    left_address = {region, band[4:0], !is_luma};
    if (is_luma) begin
      if (band_to_line) begin
        next_macro = MACRO_LINE_LUMA + 4'(luma_word % 6'd3);
        next_address = {band_line_slot, 3'b000} + {1'b0, band_line_slot, 2'b00} + {2'b00, band_line_slot, 1'b0}
                     + {3'b000, band_line_slot} + 8'(luma_word / 6'd3);
      end else begin
        ring_luma(band_slot, luma_word, next_macro, next_address);
      end
    end else begin
      if (band_to_line) begin
        next_macro = MACRO_LINE_CHROMA + {3'b000, chroma_word[0]};
        next_address = {band_line_slot, 3'b000} + {2'b00, band_line_slot, 1'b0} + {3'b000, band_line_slot}
                     + {4'd0, chroma_word[4:1]};
      end else begin
        ring_chroma(band_slot, chroma_word, next_macro, next_address);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && completes) begin
      write_main_macro <= next_macro;
      write_main_address <= next_address;
      write_left_address <= left_address;
      write_data <= next_data;
    end
    if (accept && is_luma) begin
      luma_history[0] <= luma_history[1];
      luma_history[1] <= pix_data[39:0];
    end
    if (accept && !is_luma) begin
      chroma_history[0] <= chroma_history[1];
      chroma_history[1] <= pix_data[39:0];
    end
  end

  logic write_chroma;
  logic write_band_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 1'b0;
      taken <= '0;
      region <= '0;
      band <= '0;
      band_open <= 1'b0;
      phase <= '0;
      pair <= '0;
      luma_phase <= '0;
      luma_word <= '0;
      chroma_phase <= '0;
      chroma_word <= '0;
      ring_head <= '0;
      ring_slot <= '0;
      line_head <= '0;
      write_valid <= 1'b0;
      write_main_pending <= 1'b0;
      write_left_pending <= 1'b0;
      write_chroma <= 1'b0;
      write_band_last <= 1'b0;
      written_band <= '0;
      written_luma <= '0;
      written_chroma <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (slot_free[entry]) begin
          taken[entry] <= 1'b0;
        end
      end

      // take the next CTU head
      if (!active && ctu_valid[slot] && !taken[slot]) begin
        active <= 1'b1;
        taken[slot] <= 1'b1;
        ring_bands <= head_ring_bands;
        input_bands <= head_vb ? 6'd32 : {1'b0, head_ring_bands};
        band <= '0;
      end

      // write entry
      if (write_valid) begin
        if (write_main_grant) begin
          write_main_pending <= 1'b0;
        end
        if (write_left_grant) begin
          write_left_pending <= 1'b0;
        end
      end
      if (entry_done) begin
        write_valid <= 1'b0;
        if (write_band_last) begin
          written_band <= written_band + 8'd1;
          written_luma <= '0;
          written_chroma <= '0;
        end else if (write_chroma) begin
          written_chroma <= written_chroma + 5'd1;
        end else begin
          written_luma <= written_luma + 6'd1;
        end
      end

      if (accept) begin
        if (!band_open) begin
          band_open <= 1'b1;
          band_to_line <= band >= {1'b0, ring_bands};
          if (band >= {1'b0, ring_bands}) begin
            band_line_slot <= line_head;
            line_head <= (line_head == 5'd16) ? 5'd0 : line_head + 5'd1;
          end else begin
            band_slot <= ring_slot;
            ring_slot <= (ring_slot == 6'd33) ? 6'd0 : ring_slot + 6'd1;
            ring_head <= ring_head + 8'd1;
          end
        end

        if (completes) begin
          write_valid <= 1'b1;
          write_main_pending <= 1'b1;
          write_chroma <= !is_luma;
          write_band_last <= !is_luma && pair == 6'd63;
          // word 42 holds columns 125 to 127, overlapping word 41, and is the next CTU's left context too
          write_left_pending <= pair == 6'd63 && (band < {1'b0, ring_bands});
        end

        if (is_luma) begin
          luma_phase <= (luma_phase == 2'd2) ? 2'd0 : luma_phase + 2'd1;
          if (luma_completes) begin
            luma_word <= luma_word + 6'd1;
          end
        end else begin
          chroma_phase <= (chroma_phase == 2'd2) ? 2'd0 : chroma_phase + 2'd1;
          if (chroma_completes) begin
            chroma_word <= chroma_word + 5'd1;
          end
        end

        if (phase == 2'd2) begin
          phase <= '0;
          pair <= pair + 6'd1;
          if (pair == 6'd63) begin
            band_open <= 1'b0;
            luma_phase <= '0;
            luma_word <= '0;
            chroma_phase <= '0;
            chroma_word <= '0;
            band <= band + 6'd1;
            if (band + 6'd1 == input_bands) begin
              active <= 1'b0;
              slot <= !slot;
              region <= (region == 2'd2) ? 2'd0 : region + 2'd1;
            end
          end
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

endmodule
