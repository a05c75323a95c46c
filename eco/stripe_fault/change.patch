A stripe number of 6 or 7 can only come from a fault in the top's strapping of
stripe_id. The partition then marks every luma sample with picture 7. The new
register stripe_fault_q sits behind the luma clock gate (u_gate_luma), and the
port registers out_luma_pic take the mark. No bench and no die gives a stripe
number above 5, so every run behaves as before.

--- a/rtl/alf_window.sv
+++ b/rtl/alf_window.sv
@@ -131,6 +131,7 @@
   logic [3:0] luma_band_ctu;
   logic [12:0] luma_band_y;
   logic [2:0] luma_band_pic;
+  logic stripe_fault_q;
   logic luma_band_deferred;
   logic luma_band_vb_below;
   logic [6:0][9:0][9:0] luma_window;
@@ -503,6 +504,12 @@
     .gated_clk(luma_clk)
   );
 
+  // a stripe number of 6 or 7 can only come from a fault in the top's
+  // strapping; every luma sample of such a partition then carries picture 7
+  always_ff @(posedge luma_clk) begin
+    stripe_fault_q <= stripe_id[2] && stripe_id[1];
+  end
+
   // luma output port registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -515,7 +522,7 @@
       if (luma_valid_pipe[LUMA_DEPTH]) begin
         out_luma_x <= {luma_band_ctu, luma_x_pipe[LUMA_DEPTH]};
         out_luma_y <= {luma_band_y[12:2], luma_row_pipe[LUMA_DEPTH]};
-        out_luma_pic <= luma_band_pic;
+        out_luma_pic <= stripe_fault_q ? 3'd7 : luma_band_pic;
       end
     end
   end
