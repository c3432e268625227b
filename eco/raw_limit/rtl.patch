diff -ruN a/rtl/cmp_distributor.sv b/rtl/cmp_distributor.sv
--- a/rtl/cmp_distributor.sv
+++ b/rtl/cmp_distributor.sv
@@ -9,7 +9,7 @@
   output logic         s_axis_tready,
   input  logic         s_axis_tlast,
 
-  input  logic [1:0]   ctrl_word,
+  input  logic [14:0]  ctrl_word,
   input  logic         ctrl_valid,
 
   input  logic         lane0_in_free,
@@ -19,6 +19,7 @@
   output logic         lane0_in_last,
   output logic         lane0_in_framing,
   output logic         lane0_in_force_raw,
+  output logic [12:0]  lane0_in_raw_limit,
 
   input  logic         lane1_in_free,
   output logic         lane1_in_write,
@@ -27,6 +28,7 @@
   output logic         lane1_in_last,
   output logic         lane1_in_framing,
   output logic         lane1_in_force_raw,
+  output logic [12:0]  lane1_in_raw_limit,
 
   output logic         page_in,
   output logic         page_in_framing,
@@ -40,6 +42,8 @@
   logic         turn;
   logic         force_raw_seen;
   logic         force_raw;
+  logic [12:0]  raw_limit_seen;
+  logic [12:0]  raw_limit;
 
   logic         write0;
   logic         write1;
@@ -109,17 +113,21 @@
     end
   end
 
-  // Take FORCE_RAW from the cycle in which the first beat was allowed
-  // The ready decision reads CTRL one cycle before the beat is taken, so the page keeps PAUSE and
-  // FORCE_RAW from the same CTRL word.
+  // Take FORCE_RAW and the raw limit from the cycle in which the first beat was allowed
+  // The ready decision reads CTRL one cycle before the beat is taken, so the page keeps PAUSE,
+  // FORCE_RAW and the raw limit from the same CTRL word.
   always_ff @(posedge clk) begin
     if (rst) begin
       force_raw_seen <= 1'b0;
       force_raw <= 1'b0;
+      raw_limit_seen <= 13'd4096;
+      raw_limit <= 13'd4096;
     end else begin
       force_raw_seen <= ctrl_word[1];
+      raw_limit_seen <= ctrl_word[14:2];
       if (first_beat) begin
         force_raw <= force_raw_seen;
+        raw_limit <= raw_limit_seen;
       end
     end
   end
@@ -159,6 +167,7 @@
   assign lane0_in_last = last;
   assign lane0_in_framing = framing;
   assign lane0_in_force_raw = force_raw;
+  assign lane0_in_raw_limit = raw_limit;
 
   assign lane1_in_write = write1;
   assign lane1_in_address = address;
@@ -166,6 +175,7 @@
   assign lane1_in_last = last;
   assign lane1_in_framing = framing;
   assign lane1_in_force_raw = force_raw;
+  assign lane1_in_raw_limit = raw_limit;
 
   assign page_in = last;
   assign page_in_framing = framing;
diff -ruN a/rtl/cmp_lane.sv b/rtl/cmp_lane.sv
--- a/rtl/cmp_lane.sv
+++ b/rtl/cmp_lane.sv
@@ -13,6 +13,7 @@
   input  logic         in_last,
   input  logic         in_framing,
   input  logic         in_force_raw,
+  input  logic [12:0]  in_raw_limit,
   output logic         out_valid,
   output logic         out_raw,
   output logic [12:0]  out_length,
@@ -55,6 +56,7 @@
     .in_last      (in_last),
     .in_framing   (in_framing),
     .in_force_raw (in_force_raw),
+    .in_raw_limit (in_raw_limit),
     .fill_slot    (fill_slot),
     .force_raw    (force_raw),
     .reader_ready (reader_ready),
diff -ruN a/rtl/cmp_lane_control.sv b/rtl/cmp_lane_control.sv
--- a/rtl/cmp_lane_control.sv
+++ b/rtl/cmp_lane_control.sv
@@ -8,6 +8,7 @@
   input  logic        in_last,
   input  logic        in_framing,
   input  logic        in_force_raw,
+  input  logic [12:0] in_raw_limit,
   output logic        fill_slot,
   output logic [1:0]  force_raw,
   input  logic        reader_ready,
@@ -58,8 +59,12 @@
   logic [1:0] code_end;
   logic [1:0] send_end;
   logic       done_raw;
+  logic       over_limit;
+  logic [12:0] raw_limit [2];
 
-  assign done_raw = force_raw[done_slot] | done_over;
+  // Send raw a page whose code runs past its own raw limit
+  assign over_limit = done_length > raw_limit[done_slot];
+  assign done_raw = force_raw[done_slot] | done_over | over_limit;
 
   always_comb begin
     for (int j = 0; j < 2; j++) begin
@@ -120,13 +125,14 @@
   end
 
   // Page flags from the fill, kept until the input buffer is free
-  logic [1:0] framing;
+  logic [1:0]  framing;
 
   always_ff @(posedge clk) begin
     for (int j = 0; j < 2; j++) begin
       if (fill_end[j]) begin
         framing[j] <= in_framing;
         force_raw[j] <= in_force_raw;
+        raw_limit[j] <= in_raw_limit;
       end
     end
   end
diff -ruN a/rtl/cmp_regs.sv b/rtl/cmp_regs.sv
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -14,7 +14,7 @@
   output logic         hreadyout,
   output logic         hresp,
   output logic         irq,
-  output logic [1:0]   ctrl_word,
+  output logic [14:0]  ctrl_word,
   input  logic         ctrl_pending,
   input  logic         core_in_reset,
   input  logic [160:0] stats_word,
@@ -33,6 +33,9 @@
   localparam logic [3:0] RAW_PAGES = 4'd7;
   localparam logic [3:0] FRAMING_ERRORS = 4'd8;
   localparam logic [3:0] BYTES_OUT = 4'd9;
+  localparam logic [3:0] RAW_LIMIT = 4'd10;
+
+  localparam logic [12:0] RAW_LIMIT_RESET = 13'd4096;
 
   logic        transfer;
   logic        mapped;
@@ -45,9 +48,11 @@
   logic        read_previous;
 
   logic [1:0]  ctrl;
+  logic [12:0] raw_limit;
   logic [2:0]  irq_status;
   logic [2:0]  irq_enable;
   logic [1:0]  previous_ctrl;
+  logic [12:0] previous_raw_limit;
   logic [2:0]  previous_irq_status;
   logic [2:0]  previous_irq_enable;
 
@@ -57,6 +62,7 @@
   logic        core_in_reset_last;
 
   logic        write_ctrl;
+  logic        write_raw_limit;
   logic        write_irq_status;
   logic        write_irq_enable;
   logic [2:0]  cause;
@@ -65,7 +71,7 @@
 
   // Decode the address phase
   assign transfer = hsel && hready && htrans[1];
-  assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && haddr[5:2] <= BYTES_OUT;
+  assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && haddr[5:2] <= RAW_LIMIT;
   assign accepted = transfer && mapped && hsize == 3'd2;
   assign rejected = transfer && !accepted;
 
@@ -97,6 +103,7 @@
 
   // Write at the end of the data phase
   assign write_ctrl = write_phase && phase_index == CTRL;
+  assign write_raw_limit = write_phase && phase_index == RAW_LIMIT;
   assign write_irq_status = write_phase && phase_index == IRQ_STATUS;
   assign write_irq_enable = write_phase && phase_index == IRQ_ENABLE;
 
@@ -108,7 +115,15 @@
     end
   end
 
-  assign ctrl_word = ctrl;
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      raw_limit <= RAW_LIMIT_RESET;
+    end else if (write_raw_limit) begin
+      raw_limit <= hwdata[12:0];
+    end
+  end
+
+  assign ctrl_word = {raw_limit, ctrl};
 
   // Find new interrupt causes
   // A snapshot repeats its word after either side's reset, so only a changed, nonzero count is news.
@@ -161,10 +176,12 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       previous_ctrl <= '0;
+      previous_raw_limit <= RAW_LIMIT_RESET;
       previous_irq_status <= '0;
       previous_irq_enable <= '0;
     end else begin
       previous_ctrl <= ctrl;
+      previous_raw_limit <= raw_limit;
       previous_irq_status <= irq_status;
       previous_irq_enable <= irq_enable;
     end
@@ -185,6 +202,7 @@
         RAW_PAGES:      hrdata = stats_word[95:64];
         FRAMING_ERRORS: hrdata = stats_word[127:96];
         BYTES_OUT:      hrdata = stats_word[159:128];
+        RAW_LIMIT:      hrdata[12:0] = read_previous ? previous_raw_limit : raw_limit;
         default:        hrdata = '0;
       endcase
     end
diff -ruN a/rtl/ocana_cmp.sv b/rtl/ocana_cmp.sv
--- a/rtl/ocana_cmp.sv
+++ b/rtl/ocana_cmp.sv
@@ -40,9 +40,9 @@
   logic         rst;
   logic         fabric_rst;
 
-  logic [1:0]   ctrl_word;
+  logic [14:0]  ctrl_word;
   logic         ctrl_valid;
-  logic [1:0]   fabric_ctrl_word;
+  logic [14:0]  fabric_ctrl_word;
   logic         ctrl_pending;
   logic         core_in_reset;
 
@@ -53,6 +53,7 @@
   logic         lane0_in_last;
   logic         lane0_in_framing;
   logic         lane0_in_force_raw;
+  logic [12:0]  lane0_in_raw_limit;
   logic         lane0_out_valid;
   logic         lane0_out_raw;
   logic [12:0]  lane0_out_length;
@@ -71,6 +72,7 @@
   logic         lane1_in_last;
   logic         lane1_in_framing;
   logic         lane1_in_force_raw;
+  logic [12:0]  lane1_in_raw_limit;
   logic         lane1_out_valid;
   logic         lane1_out_raw;
   logic [12:0]  lane1_out_length;
@@ -122,6 +124,7 @@
     .lane0_in_last      (lane0_in_last),
     .lane0_in_framing   (lane0_in_framing),
     .lane0_in_force_raw (lane0_in_force_raw),
+    .lane0_in_raw_limit (lane0_in_raw_limit),
     .lane1_in_free      (lane1_in_free),
     .lane1_in_write     (lane1_in_write),
     .lane1_in_address   (lane1_in_address),
@@ -129,6 +132,7 @@
     .lane1_in_last      (lane1_in_last),
     .lane1_in_framing   (lane1_in_framing),
     .lane1_in_force_raw (lane1_in_force_raw),
+    .lane1_in_raw_limit (lane1_in_raw_limit),
     .page_in            (page_in),
     .page_in_framing    (page_in_framing),
     .busy               (distributor_busy)
@@ -148,6 +152,7 @@
     .in_last      (lane0_in_last),
     .in_framing   (lane0_in_framing),
     .in_force_raw (lane0_in_force_raw),
+    .in_raw_limit (lane0_in_raw_limit),
     .out_valid    (lane0_out_valid),
     .out_raw      (lane0_out_raw),
     .out_length   (lane0_out_length),
@@ -173,6 +178,7 @@
     .in_last      (lane1_in_last),
     .in_framing   (lane1_in_framing),
     .in_force_raw (lane1_in_force_raw),
+    .in_raw_limit (lane1_in_raw_limit),
     .out_valid    (lane1_out_valid),
     .out_raw      (lane1_out_raw),
     .out_length   (lane1_out_length),
@@ -235,7 +241,7 @@
 
   // Cross CTRL into the core
   cmp_word_cdc #(
-    .WIDTH (2)
+    .WIDTH (15)
   ) u_ctrl_cdc (
     .src_clk          (hclk),
     .src_rst          (fabric_rst),
