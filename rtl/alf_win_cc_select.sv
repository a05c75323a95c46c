module alf_win_cc_select (
  input  logic [2:0][9:0][9:0] window,
  input  logic row,
  input  logic reach_short,
  input  logic reach_none,
  output logic [9:0] centre,
  output logic [6:0][9:0] taps
);

  // 3x4 diamond around the collocated luma sample
  localparam int TAP_DX [7] = '{0, -1, 1, -1, 0, 1, 0};
  localparam int TAP_DY [7] = '{-1, 0, 0, 1, 1, 1, 2};

  logic [2:0][3:0][9:0] view;

  // luma rows -1..2 around row 2 * chroma row
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        view[c][k] = window[c][{row, 1'b0} + 4'(k) + 4'd2];
      end
    end
  end

  assign centre = view[1][1];

  // next to the virtual boundary, no vertical reach or row +2 read from row +1
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      int dy;
      dy = TAP_DY[j];
      if (reach_none) begin
        dy = 0;
      end else if (reach_short && dy == 2) begin
        dy = 1;
      end
      taps[j] = view[1 + TAP_DX[j]][1 + dy];
    end
  end

endmodule
