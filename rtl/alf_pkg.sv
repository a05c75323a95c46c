package alf_pkg;

  // luma filter lanes of a partition, 1 or 2
  localparam int LUMA_LANES = 1;

  localparam int SAMPLE_BITS = 10;
  localparam int BEAT_BITS = 48;
  localparam int CTU_SIZE = 128;
  localparam int MAX_CTUS_PER_STRIPE = 10;
  localparam int MAX_HEIGHT = 4320;

  // beat kinds on the input stream
  localparam logic [1:0] KIND_SAMPLE = 2'b00;
  localparam logic [1:0] KIND_PICTURE = 2'b01;
  localparam logic [1:0] KIND_CTU = 2'b10;
  localparam logic [1:0] KIND_SET = 2'b11;

  // configuration addresses
  localparam logic [7:0] CFG_CTU_HEAD = 8'h80;
  localparam int SET_WORDS = 55;
  localparam int SET_ABOVE_BASE = 64;
  localparam int SET_WORD_CB = 50;
  localparam int SET_WORD_CR = 51;
  localparam int SET_WORD_CC_CB = 52;
  localparam int SET_WORD_CC_CR = 53;
  localparam int SET_WORD_FLAGS = 54;

  // flags word of a filter set
  localparam int FLAG_LUMA = 0;
  localparam int FLAG_CB = 1;
  localparam int FLAG_CR = 2;
  localparam int FLAG_CC_CB = 3;
  localparam int FLAG_CC_CR = 4;
  localparam int FLAG_PAD_LEFT = 5;
  localparam int FLAG_PAD_RIGHT = 6;
  localparam int FLAG_PAD_TOP = 7;
  localparam int FLAG_PAD_BOTTOM = 8;

  // column stream
  localparam int COL_FIRST_X = -3;
  localparam int COL_LAST_X = 135;
  localparam int WINDOW_LAG_COLUMNS = 5;
  localparam int SLOT_FREE_DELAY = 16;
  localparam int MAX_LATENCY = 10;

  // fabric beat tag
  localparam int TAG_BITS = 28;

endpackage
