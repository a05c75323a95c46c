module alf_win_chroma_select (
  input  logic [4:0][5:0][9:0] window,
  input  logic row,
  input  logic [1:0] boundary_distance,
  output logic [9:0] centre,
  output logic [5:0][9:0] first,
  output logic [5:0][9:0] second
);

  // 5x5 diamond, (dx, dy) of the first sample of each pair and the second at (-dx, -dy)
  localparam int TAP_DX [6] = '{0, 1, 0, -1, 2, 1};
  localparam int TAP_DY [6] = '{2, 1, 1, 1, 0, 0};

  logic [4:0][4:0][9:0] view;

  // rows -2..2 around the sample row
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int k = 0; k < 5; k++) begin
        view[c][k] = window[c][3'(row) + 3'(k)];
      end
    end
  end

  assign centre = view[2][2];

  for (genvar j = 0; j < 6; j++) begin : g_tap
    localparam int DX = TAP_DX[j];
    localparam int DY = TAP_DY[j];

    always_comb begin
      first[j] = view[2 + DX][2];
      second[j] = view[2 - DX][2];
      for (int d = 1; d <= DY; d++) begin
        if (boundary_distance >= 2'(d) && (d == DY || boundary_distance == 2'(d))) begin
          first[j] = view[2 + DX][2 + d];
          second[j] = view[2 - DX][2 - d];
        end
      end
    end
  end

endmodule
