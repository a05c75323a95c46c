A test of the stage, not a change to make: the luma output row takes the
product of the band row and the CTU column, a multiplier of some hundred
gates, more than the spare clusters near the luma output registers hold. The
stage must stop at the mapping with its message (make eco-selftest).

--- a/rtl/alf_window.sv
+++ b/rtl/alf_window.sv
@@ -514,7 +514,7 @@
       out_luma_valid <= {LANES{luma_valid_pipe[LUMA_DEPTH]}};
       if (luma_valid_pipe[LUMA_DEPTH]) begin
         out_luma_x <= {luma_band_ctu, luma_x_pipe[LUMA_DEPTH]};
-        out_luma_y <= {luma_band_y[12:2], luma_row_pipe[LUMA_DEPTH]};
+        out_luma_y <= {luma_band_y[12:2], luma_row_pipe[LUMA_DEPTH]} ^ (luma_band_y * {9'd0, luma_band_ctu});
         out_luma_pic <= luma_band_pic;
       end
     end
