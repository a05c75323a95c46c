module alf_cfg_decode (
  input  logic clk,
  input  logic rst_n,

  // configuration writes from the port skid buffer
  input  logic cfg_valid,
  input  logic [7:0] cfg_addr,
  input  logic [63:0] cfg_data,
  output logic cfg_ready,

  // set memory write, held until the memory is free of window reads
  output logic set_wr_valid,
  output logic set_wr_slot,
  output logic [6:0] set_wr_addr,
  output logic [63:0] set_wr_data,
  input  logic set_wr_done,

  // CTU heads of the two filter-set slots
  output logic [1:0] ctu_valid,
  output logic [1:0] ctu_configured,
  output logic [2:0] ctu_pic [2],
  output logic [3:0] ctu_s [2],
  output logic [12:0] ctu_h [2],
  output logic [5:0] ctu_row [2],
  output logic [3:0] ctu_col [2],
  input  logic [1:0] slot_free
);

  logic open_slot;
  logic next_slot;
  logic is_head;
  logic is_word;
  logic head_go;
  logic word_go;
  logic write_room;

  assign is_head = cfg_addr == alf_pkg::CFG_CTU_HEAD;
  assign is_word = !cfg_addr[7];
  assign write_room = !set_wr_valid || set_wr_done;
  assign head_go = cfg_valid && is_head && !ctu_valid[next_slot];
  assign word_go = cfg_valid && is_word && write_room;

  // other addresses above 0x80 are dropped
  always_comb begin
    cfg_ready = 1'b1;
    if (is_head) begin
      cfg_ready = !ctu_valid[next_slot];
    end else if (is_word) begin
      cfg_ready = write_room;
    end
  end

  // head fields of each slot
  always_ff @(posedge clk) begin
    if (head_go) begin
      ctu_pic[next_slot] <= cfg_data[2:0];
      ctu_s[next_slot] <= cfg_data[6:3];
      ctu_h[next_slot] <= cfg_data[19:7];
      ctu_row[next_slot] <= cfg_data[25:20];
      ctu_col[next_slot] <= cfg_data[29:26];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_valid <= '0;
      next_slot <= 1'b0;
      open_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_free[slot]) begin
          ctu_valid[slot] <= 1'b0;
        end
      end
      if (head_go) begin
        ctu_valid[next_slot] <= 1'b1;
        open_slot <= next_slot;
        next_slot <= !next_slot;
      end
    end
  end

  // a slot is configured once its 110 set words are in memory
  logic [6:0] words [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (head_go && next_slot == slot[0]) begin
        words[slot] <= '0;
      end else if (set_wr_done && set_wr_slot == slot[0] && words[slot] != 7'd110) begin
        words[slot] <= words[slot] + 7'd1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      ctu_configured[slot] = ctu_valid[slot] && words[slot] == 7'd110;
    end
  end

  // set words of the open slot
  always_ff @(posedge clk) begin
    if (word_go) begin
      set_wr_slot <= open_slot;
      set_wr_addr <= cfg_addr[6:0];
      set_wr_data <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_wr_valid <= 1'b0;
    end else if (word_go) begin
      set_wr_valid <= 1'b1;
    end else if (set_wr_done) begin
      set_wr_valid <= 1'b0;
    end
  end

endmodule
