module alf_packer
  import alf_pkg::*;
#(
  parameter bit LUMA = 1'b1
) (
  input  logic [159:0]         block,
  input  logic [2:0]           picture,
  input  logic [2:0]           stripe,
  input  logic [1:0]           component,
  input  logic [10:0]          block_row,
  input  logic [8:0]           block_column,
  output logic [TAG_BITS-1:0]  tag,
  output logic [159:0]         data
);

  // samples arrive column by column, each column from the top
  localparam int COLUMNS = LUMA ? 4 : 8;
  localparam int ROWS = 16 / COLUMNS;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      assign data[10*(COLUMNS*row+column) +: 10] = block[10*(ROWS*column+row) +: 10];
    end
  end

  assign tag = {picture, stripe, component, block_row, block_column};

endmodule
