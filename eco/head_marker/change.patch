Bit 30 of a CTU head write on cfg_, reserved and not read by the partition,
is set, so that a probe on the cfg_ links tells head writes from set words
without decoding the address. Only the stream decoders' cfg_data[30]
registers change, one in each of the six.

--- a/rtl/alf_stream_rx.sv
+++ b/rtl/alf_stream_rx.sv
@@ -100,10 +100,11 @@
     end
   end
 
-  // configuration writes: CTU head or a completed word
+  // configuration writes: CTU head or a completed word; bit 30 of a head,
+  // which the partition does not read, marks it for a probe on the cfg_ links
   logic [63:0] head_fields;
 
-  assign head_fields = {34'b0, beat[39:36], beat[45:40], height_q, width_q, picture_q};
+  assign head_fields = {33'b0, 1'b1, beat[39:36], beat[45:40], height_q, width_q, picture_q};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
