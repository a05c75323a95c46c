module alf_win_luma_select (
  input  logic [6:0][9:0][9:0] window,
  input  logic [1:0] row,
  input  logic [1:0] boundary_distance,
  output logic [9:0] centre,
  output logic [11:0][9:0] first,
  output logic [11:0][9:0] second
);

  // 7x7 diamond, (dx, dy) of the first sample of each pair and the second at (-dx, -dy)
  localparam int TAP_DX [12] = '{0, 1, 0, -1, 2, 1, 0, -1, -2, 3, 2, 1};
  localparam int TAP_DY [12] = '{3, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0};

  logic [6:0][6:0][9:0] view;

  // rows -3..3 around the sample row
  always_comb begin
    for (int c = 0; c < 7; c++) begin
      for (int k = 0; k < 7; k++) begin
        view[c][k] = window[c][4'(row) + 4'(k)];
      end
    end
  end

  assign centre = view[3][3];

  // vertical reach limited to the distance from the virtual boundary, the same on both sides
  for (genvar j = 0; j < 12; j++) begin : g_tap
    localparam int DX = TAP_DX[j];
    localparam int DY = TAP_DY[j];

    always_comb begin
      first[j] = view[3 + DX][3];
      second[j] = view[3 - DX][3];
      for (int d = 1; d <= DY; d++) begin
        if (boundary_distance >= 2'(d) && (d == DY || boundary_distance == 2'(d))) begin
          first[j] = view[3 + DX][3 + d];
          second[j] = view[3 - DX][3 - d];
        end
      end
    end
  end

endmodule
