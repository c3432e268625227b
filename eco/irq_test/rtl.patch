diff -ruN a/rtl/cmp_regs.sv b/rtl/cmp_regs.sv
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -48,10 +48,12 @@
   logic        read_previous;
 
   logic [1:0]  ctrl;
+  logic        irq_test;
   logic [12:0] raw_limit;
   logic [2:0]  irq_status;
   logic [2:0]  irq_enable;
   logic [1:0]  previous_ctrl;
+  logic        previous_irq_test;
   logic [12:0] previous_raw_limit;
   logic [2:0]  previous_irq_status;
   logic [2:0]  previous_irq_enable;
@@ -68,6 +70,7 @@
   logic [2:0]  cause;
   logic [2:0]  irq_status_next;
   logic [2:0]  irq_enable_next;
+  logic        irq_test_next;
 
   // Decode the address phase
   assign transfer = hsel && hready && htrans[1];
@@ -123,6 +126,18 @@
     end
   end
 
+  // Keep the interrupt test bit in the slave
+  // IRQ_TEST is not part of ctrl_word, so the core and the control crossing never see it.
+  assign irq_test_next = write_ctrl ? hwdata[2] : irq_test;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      irq_test <= 1'b0;
+    end else begin
+      irq_test <= irq_test_next;
+    end
+  end
+
   assign ctrl_word = {raw_limit, ctrl};
 
   // Find new interrupt causes
@@ -166,7 +181,7 @@
     end else begin
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
-      irq <= |(irq_status_next & irq_enable_next);
+      irq <= |(irq_status_next & irq_enable_next) | irq_test_next;
     end
   end
 
@@ -176,11 +191,13 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       previous_ctrl <= '0;
+      previous_irq_test <= 1'b0;
       previous_raw_limit <= RAW_LIMIT_RESET;
       previous_irq_status <= '0;
       previous_irq_enable <= '0;
     end else begin
       previous_ctrl <= ctrl;
+      previous_irq_test <= irq_test;
       previous_raw_limit <= raw_limit;
       previous_irq_status <= irq_status;
       previous_irq_enable <= irq_enable;
@@ -193,7 +210,7 @@
     if (read_phase) begin
       case (phase_index)
         ID:             hrdata = BLOCK_ID;
-        CTRL:           hrdata[1:0] = read_previous ? previous_ctrl : ctrl;
+        CTRL:           hrdata[2:0] = read_previous ? {previous_irq_test, previous_ctrl} : {irq_test, ctrl};
         STATUS:         hrdata[2:0] = {stats_word[160], ctrl_pending, core_in_reset};
         IRQ_STATUS:     hrdata[2:0] = read_previous ? previous_irq_status : irq_status;
         IRQ_ENABLE:     hrdata[2:0] = read_previous ? previous_irq_enable : irq_enable;
