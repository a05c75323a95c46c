module alf_win_fetch (
  input  logic clk,
  input  logic rst_n,
  input  logic band_start,
  input  logic band_slot,
  input  logic band_deferred,
  input  logic class_valid,
  input  logic class_bank,
  input  logic [4:0] class_index,
  input  logic [1:0] transpose,
  output logic set_rd_en,
  output logic set_rd_slot,
  output logic [6:0] set_rd_addr,
  input  logic [63:0] set_rd_data,
  output logic flags_valid,
  output logic flags_new,
  output logic [8:0] flags,
  output logic [1:0][5:0][7:0] chroma_coeff,
  output logic [1:0][5:0][1:0] chroma_clip,
  output logic [1:0][6:0][7:0] cc_coeff,
  output logic [1:0][11:0][7:0] luma_coeff,
  output logic [1:0][11:0][1:0] luma_clip
);

  import alf_pkg::*;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_FLAGS,
    READ_CB,
    READ_CR,
    READ_CC_CB,
    READ_CC_CR,
    READ_LUMA_LOW,
    READ_LUMA_HIGH
  } read_kind_t;

  // coefficient used at tap j for each transpose index (ITU-T H.266, clause 8.8.5.2)
  localparam int TRANSPOSE_ORDER [4][12] = '{
    '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
    '{9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6},
    '{0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11},
    '{9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6}
  };

  logic slot_q;
  logic deferred_q;
  logic [2:0] band_reads;
  logic high_pending;
  logic [4:0] high_class;
  logic high_bank;
  logic [1:0] high_transpose;
  logic issue_en;
  logic issue_slot;
  logic issue_deferred;
  logic band_read_issued;
  logic [5:0] issue_offset;
  read_kind_t issue_kind;
  read_kind_t read_kind;
  read_kind_t data_kind;
  logic read_bank;
  logic [1:0] read_transpose;
  logic data_bank;
  logic [1:0] data_transpose;
  logic [59:0] low_word;
  logic [11:0][7:0] unordered_coeff;
  logic [11:0][1:0] unordered_clip;
  logic [11:0][7:0] ordered_coeff;
  logic [11:0][1:0] ordered_clip;

  // read schedule, the flags at a band's first column, a block's two words, then the chroma words
  always_comb begin
    issue_en = 1'b1;
    issue_kind = READ_NONE;
    issue_offset = '0;
    issue_slot = slot_q;
    issue_deferred = deferred_q;
    if (band_start) begin
      issue_kind = READ_FLAGS;
      issue_offset = 6'(SET_WORD_FLAGS);
      issue_slot = band_slot;
      issue_deferred = band_deferred;
    end else if (class_valid) begin
      issue_kind = READ_LUMA_LOW;
      issue_offset = {class_index, 1'b0};
    end else if (high_pending) begin
      issue_kind = READ_LUMA_HIGH;
      issue_offset = {high_class, 1'b1};
    end else begin
      case (band_reads)
        3'd4: begin
          issue_kind = READ_CB;
          issue_offset = 6'(SET_WORD_CB);
        end
        3'd3: begin
          issue_kind = READ_CR;
          issue_offset = 6'(SET_WORD_CR);
        end
        3'd2: begin
          issue_kind = READ_CC_CB;
          issue_offset = 6'(SET_WORD_CC_CB);
        end
        3'd1: begin
          issue_kind = READ_CC_CR;
          issue_offset = 6'(SET_WORD_CC_CR);
        end
        default: begin
          issue_en = 1'b0;
        end
      endcase
    end
  end

  assign band_read_issued = issue_en && !band_start && !class_valid && !high_pending;

  // reset as well, since they reach the read port's address between reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      deferred_q <= 1'b0;
    end else if (band_start) begin
      slot_q <= band_slot;
      deferred_q <= band_deferred;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_reads <= '0;
      high_pending <= 1'b0;
      set_rd_en <= 1'b0;
      set_rd_slot <= 1'b0;
      set_rd_addr <= '0;
      read_kind <= READ_NONE;
      data_kind <= READ_NONE;
    end else begin
      if (band_start) begin
        band_reads <= 3'd4;
      end else if (band_read_issued) begin
        band_reads <= band_reads - 3'd1;
      end
      high_pending <= class_valid;
      set_rd_en <= issue_en;
      set_rd_slot <= issue_slot;
      set_rd_addr <= {issue_deferred, issue_offset};
      read_kind <= issue_en ? issue_kind : READ_NONE;
      data_kind <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      high_class <= class_index;
      high_bank <= class_bank;
      high_transpose <= transpose;
    end
    read_bank <= high_bank;
    read_transpose <= high_transpose;
    data_bank <= read_bank;
    data_transpose <= read_transpose;
  end

  // returned words
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      unordered_coeff[j] = low_word[8 * j +: 8];
      unordered_clip[j] = low_word[48 + 2 * j +: 2];
      unordered_coeff[j + 6] = set_rd_data[8 * j +: 8];
      unordered_clip[j + 6] = set_rd_data[48 + 2 * j +: 2];
    end
    for (int j = 0; j < 12; j++) begin
      ordered_coeff[j] = unordered_coeff[TRANSPOSE_ORDER[data_transpose][j]];
      ordered_clip[j] = unordered_clip[TRANSPOSE_ORDER[data_transpose][j]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
      flags_new <= 1'b0;
      flags <= '0;
    end else begin
      flags_new <= data_kind == READ_FLAGS;
      if (band_start) begin
        flags_valid <= 1'b0;
      end else if (data_kind == READ_FLAGS) begin
        flags_valid <= 1'b1;
        flags <= set_rd_data[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (data_kind)
      READ_CB: begin
        chroma_coeff[0] <= set_rd_data[47:0];
        chroma_clip[0] <= set_rd_data[59:48];
      end
      READ_CR: begin
        chroma_coeff[1] <= set_rd_data[47:0];
        chroma_clip[1] <= set_rd_data[59:48];
      end
      READ_CC_CB: begin
        cc_coeff[0] <= set_rd_data[55:0];
      end
      READ_CC_CR: begin
        cc_coeff[1] <= set_rd_data[55:0];
      end
      READ_LUMA_LOW: begin
        low_word <= set_rd_data[59:0];
      end
      READ_LUMA_HIGH: begin
        luma_coeff[data_bank] <= ordered_coeff;
        luma_clip[data_bank] <= ordered_clip;
      end
      default: begin
      end
    endcase
  end

endmodule
