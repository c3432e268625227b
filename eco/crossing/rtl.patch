--- a/rtl/cmp_word_cdc.sv
+++ b/rtl/cmp_word_cdc.sv
@@ -58,11 +58,14 @@
 
   // Launch a transfer
   // The held word is never reset and changes only while the handshake is idle, so the destination
-  // can never capture it mid-change. The toggle is cleared only while both sides are in reset.
+  // can never capture it mid-change. The toggle is cleared only while both sides are in reset, and
+  // on the same edge the held word takes the source's word, which is then its reset value: a
+  // destination that leaves reset before the cleared toggle reaches it captures that value.
   always_ff @(posedge src_clk) begin
     if (src_rst) begin
       if (settle_count == 4'(SETTLE)) begin
         request <= 1'b0;
+        held <= src_word;
       end
       resend <= 1'b1;
     end else if (start) begin
