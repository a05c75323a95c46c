module alf_lb_column (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,

  // band fields, pushed when the fetch engine takes the band
  input  logic band_push,
  output logic band_room,
  input  logic [3:0] push_ctu,
  input  logic [12:0] push_y,
  input  logic push_deferred,
  input  logic push_vb_below,
  input  logic push_slot,
  input  logic [2:0] push_pic,
  input  logic [12:0] push_h,
  input  logic [3:0] push_s,
  input  logic push_above_rep,
  input  logic push_below_rep,
  input  logic push_left_rep,
  input  logic push_right_rep,
  input  logic push_last_of_ctu,

  // column groups
  input  logic [9:0] luma_group [3][10],
  input  logic luma_group_valid,
  output logic luma_group_pop,
  input  logic [9:0] chroma_group [3][2][6],
  input  logic chroma_group_valid,
  output logic chroma_group_pop,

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

  // filter-set slots
  output logic [1:0] slot_free
);

  localparam int BEAT_CYCLES = 4 / alf_pkg::LUMA_LANES;
  localparam int FIELD_BITS = 45;

  // band fields queue
  logic [FIELD_BITS-1:0] queue [2];
  logic [1:0] queue_valid;
  logic queue_head;
  logic queue_tail;
  logic [FIELD_BITS-1:0] head;
  logic band_end;

  assign band_room = !queue_valid[queue_tail];
  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (band_push) begin
      queue[queue_tail] <= {push_ctu, push_y, push_deferred, push_vb_below, push_slot, push_pic, push_h, push_s,
                            push_above_rep, push_below_rep, push_left_rep, push_right_rep, push_last_of_ctu};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (band_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= !queue_tail;
      end
      if (band_end) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
    end
  end

  logic [3:0] head_ctu;
  logic [12:0] head_y;
  logic head_deferred;
  logic head_vb_below;
  logic head_slot;
  logic [2:0] head_pic;
  logic [12:0] head_h;
  logic [3:0] head_s;
  logic above_rep;
  logic below_rep;
  logic left_rep;
  logic right_rep;
  logic last_of_ctu;

  assign {head_ctu, head_y, head_deferred, head_vb_below, head_slot, head_pic, head_h, head_s,
          above_rep, below_rep, left_rep, right_rep, last_of_ctu} = head;

  // position in the band
  logic signed [8:0] x;
  logic signed [8:0] chroma_x;
  logic [1:0] luma_index;
  logic [1:0] chroma_index;
  logic [1:0] wait_count;
  logic odd;
  logic luma_need;
  logic chroma_need;
  logic emit;

  assign odd = x[0];
  assign chroma_x = x >>> 1;
  assign luma_need = (x < 9'sd128) || (x <= 9'sd130 && !right_rep);
  assign chroma_need = odd && ((chroma_x < 9'sd64) || (chroma_x <= 9'sd65 && !right_rep));
  assign emit = queue_valid[queue_head] && wait_count == 2'd0 && !hold
             && (!luma_need || luma_group_valid) && (!chroma_need || chroma_group_valid);
  assign band_end = emit && x == 9'sd135;

  // groups are used up at their last column
  always_comb begin
    luma_group_pop = 1'b0;
    chroma_group_pop = 1'b0;
    if (emit && luma_need) begin
      if (x < 9'sd0) begin
        luma_group_pop = x == -9'sd1 && !left_rep;
      end else begin
        luma_group_pop = luma_index == 2'd2;
      end
    end
    if (emit && chroma_need) begin
      if (chroma_x < 9'sd0) begin
        chroma_group_pop = chroma_x == -9'sd1 && !left_rep;
      end else begin
        chroma_group_pop = chroma_index == 2'd2 || chroma_x == 9'sd65;
      end
    end
  end

  // samples of the column, nearest valid row beyond a boundary
  logic [1:0] luma_pick;
  logic [1:0] chroma_pick;
  logic [99:0] next_luma;
  logic [119:0] next_chroma;

  assign luma_pick = (x < 9'sd0 && left_rep) ? 2'd0 : luma_index;
  assign chroma_pick = (chroma_x < 9'sd0 && left_rep) ? 2'd0 : chroma_index;

  always_comb begin
    for (int row = 0; row < 10; row++) begin
      int source;
      source = row;
      if (row < 3 && above_rep) begin
        source = 3;
      end
      if (row > 6 && below_rep) begin
        source = 6;
      end
      next_luma[10 * row +: 10] = luma_group[luma_pick][source];
    end
    for (int component = 0; component < 2; component++) begin
      for (int row = 0; row < 6; row++) begin
        int source;
        source = row;
        if (row < 2 && above_rep) begin
          source = 2;
        end
        if (row > 3 && below_rep) begin
          source = 3;
        end
        next_chroma[60 * component + 10 * row +: 10] = chroma_group[chroma_pick][component][source];
      end
    end
  end

  // column registers
  always_ff @(posedge clk) begin
    if (emit) begin
      col_x <= x;
      col_first <= x == -9'sd3;
      col_last <= x == 9'sd135;
      band_ctu <= head_ctu;
      band_y <= head_y;
      band_deferred <= head_deferred;
      band_vb_below <= head_vb_below;
      band_slot <= head_slot;
      band_pic <= head_pic;
      band_h <= head_h;
      band_s <= head_s;
      if (luma_need) begin
        col_luma <= next_luma;
      end
      if (chroma_need) begin
        col_chroma <= next_chroma;
      end
    end
  end

  // stepping
  logic [4:0] free_count [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x <= -9'sd3;
      luma_index <= '0;
      chroma_index <= 2'd1;
      wait_count <= '0;
      col_valid <= 1'b0;
      col_chroma_valid <= 1'b0;
      slot_free <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        free_count[slot] <= '0;
      end
    end else begin
      col_valid <= emit;
      col_chroma_valid <= emit && odd;
      if (emit) begin
        wait_count <= 2'(BEAT_CYCLES - 1);
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end

      if (emit) begin
        if (x == 9'sd135) begin
          x <= -9'sd3;
          luma_index <= '0;
          chroma_index <= 2'd1;
        end else begin
          x <= x + 9'sd1;
          if (x == 9'sd125) begin
            luma_index <= 2'd1;
          end else if (luma_group_pop) begin
            luma_index <= '0;
          end else if (!(x < 9'sd0 && left_rep)) begin
            luma_index <= luma_index + 2'd1;
          end
          if (odd) begin
            if (chroma_x == -9'sd1) begin
              chroma_index <= '0;
            end else if (chroma_x == 9'sd62) begin
              chroma_index <= 2'd2;
            end else if (chroma_group_pop) begin
              chroma_index <= '0;
            end else if (!(chroma_x < 9'sd0 && left_rep)) begin
              chroma_index <= chroma_index + 2'd1;
            end
          end
        end
        if (x == 9'sd135 && last_of_ctu) begin
          free_count[head_slot] <= 5'(alf_pkg::SLOT_FREE_DELAY);
        end
      end

      // a slot is freed a fixed count after its CTU's last column beat
      for (int slot = 0; slot < 2; slot++) begin
        slot_free[slot] <= free_count[slot] == 5'd2;
        if (free_count[slot] != 5'd0 && !(emit && x == 9'sd135 && last_of_ctu && head_slot == slot[0])) begin
          free_count[slot] <= free_count[slot] - 5'd1;
        end
      end
    end
  end

endmodule
