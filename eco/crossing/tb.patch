--- a/tb/ocana_cmp_tb.sv
+++ b/tb/ocana_cmp_tb.sv
@@ -3033,2 +3033,229 @@
 
+  // Overlapping core and fabric resets
+
+  // Edges in hclk cycles after rst_n falls
+  localparam int OVERLAP_CORE_RISE = 20;
+  localparam int OVERLAP_FABRIC_RISE = 44;
+  localparam int OVERLAP_FABRIC_FALL = 5;
+
+  // Cycles at which the fabric reset starts, and its lengths inside a long core reset
+  localparam int OVERLAP_OFFSETS = 24;
+  localparam int OVERLAP_LENGTHS = 20;
+
+  task automatic release_core();
+    @(negedge clk);
+    rst_n = 1'b1;
+    while (core_in_reset) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Hold both resets low together for 32 hclk cycles, then release them 16 cycles apart
+  // The overlap returns both handshakes to idle, and the side released second then sends exactly one
+  // transfer, because the other side is already running.
+  task automatic reset_both(bit core_first);
+    @(negedge clk);
+    rst_n = 1'b0;
+    fabric_reset_start();
+    wait_hclk(32);
+    if (core_first) begin
+      release_core();
+      wait_hclk(16);
+      fabric_reset_end();
+    end else begin
+      fabric_reset_end();
+      wait_hclk(16);
+      release_core();
+    end
+    wait_abort("overlapping resets");
+  endtask
+
+  task automatic wait_pages_in(int count, string what);
+    bit [31:0] value;
+    int tries;
+    tries = 0;
+    do begin
+      bus_read(ADDR_PAGES_IN, value);
+      tries++;
+    end while (value != count && tries < 400);
+    if (value != count) begin
+      fail($sformatf("%s: PAGES_IN reads %0d after %0d reads, expected %0d", what, value, tries, count));
+    end
+  endtask
+
+  // Read the counters and STATUS back to back while the core is in reset
+  task automatic expect_counters_cleared(string what, bit aligned, output string summary);
+    bit [11:0] addresses [6] = '{ADDR_PAGES_IN, ADDR_PAGES_OUT, ADDR_RAW_PAGES, ADDR_FRAMING_ERRORS,
+                                 ADDR_BYTES_OUT, ADDR_STATUS};
+    bus_ops.delete();
+    foreach (addresses[i]) begin
+      bus_ops.push_back(make_op(1'b0, addresses[i]));
+    end
+    bus_run(aligned);
+    foreach (bus_ops[i]) begin
+      if (bus_ops[i].address == ADDR_STATUS) begin
+        // CTRL_PENDING is left open while the core is in reset
+        if ((bus_ops[i].rdata & ~32'h2) !== 32'h1) begin
+          fail($sformatf("%s: STATUS reads 0x%08x, expected CORE_RESET without BUSY", what, bus_ops[i].rdata));
+        end
+      end else if (bus_ops[i].rdata !== 32'h0) begin
+        fail($sformatf("%s: register 0x%03x reads %0d, expected 0", what, bus_ops[i].address, bus_ops[i].rdata));
+      end
+    end
+    summary = $sformatf("PAGES_IN %0d, PAGES_OUT %0d, BYTES_OUT %0d, STATUS 0x%0x", bus_ops[0].rdata,
+                        bus_ops[1].rdata, bus_ops[4].rdata, bus_ops[5].rdata);
+  endtask
+
+  // Counter crossing: a fabric reset of the given length, 5 cycles into a core reset that outlasts it
+  // The second page is framed while the first is still being coded, so BUSY stays set and the page
+  // adds a single snapshot. One page and two pages therefore enter the core reset with the handshake in
+  // its two states.
+  task automatic overlap_counters(int length, int pages, cmp_page page);
+    string what;
+    string early;
+    string late;
+    what = $sformatf("%0d-cycle fabric reset after %0d %s", length, pages, pages == 1 ? "page" : "pages");
+    reset_both(1'b0);
+    for (int count = 1; count <= pages; count++) begin
+      send_page(page);
+      wait_pages_in(count, what);
+    end
+
+    // Both resets
+    @(posedge hclk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_hclk(OVERLAP_FABRIC_FALL - 1);
+    fabric_reset_start();
+    wait_hclk(length - 1);
+    fabric_reset_end();
+
+    // Reads from 4 cycles after hresetn rises, and again later
+    wait_hclk(3);
+    expect_counters_cleared(what, 1'b1, early);
+    wait_hclk(16);
+    expect_counters_cleared(what, 1'b0, late);
+    $display("%0.1f ns reset_overlap: %s: %s; later %s", $realtime, what, early, late);
+  endtask
+
+  // Control crossing: the core leaves reset inside a fabric reset that starts at the given cycle
+  // The fabric's exit after the core's sends one transfer and each write waited for sends one more,
+  // so one write and two writes enter the resets with the handshake in its two states.
+  task automatic overlap_control(int offset, int writes, cmp_page page);
+    string what;
+    longint exit_cycle;
+    longint rise_cycle;
+    what = $sformatf("hresetn falls at cycle %0d after %0d CTRL %s", offset, writes,
+                     writes == 1 ? "write" : "writes");
+    reset_both(1'b1);
+    wait_ctrl_applied("reset value after overlapping resets");
+    if (writes == 2) begin
+      write_ctrl(CTRL_PAUSE);
+    end
+    write_ctrl(CTRL_FORCE_RAW);
+    host_hold = 1'b1;
+    send_page(page);
+    fork
+      begin
+        @(posedge hclk);
+        @(negedge clk);
+        rst_n = 1'b0;
+        wait_hclk(OVERLAP_CORE_RISE);
+        @(negedge clk);
+        rst_n = 1'b1;
+        host_hold = 1'b0;
+
+        // A fabric reset that starts less than 4 cycles before rst_n rises can still have FORCE_RAW in
+        // flight when the core leaves reset, so only earlier ones restrict the page to the reset values.
+        if (offset + 4 <= OVERLAP_CORE_RISE) begin
+          ctrl_possible = 4'b0001;
+          limit_possible = '{RAW_LIMIT_RESET};
+        end
+        while (core_in_reset) begin
+          @(posedge clk);
+        end
+        exit_cycle = cycle;
+      end
+      begin
+        wait_hclk(offset);
+        fabric_reset_start();
+        wait_hclk(OVERLAP_FABRIC_RISE - offset - 1);
+        fabric_reset_end();
+        rise_cycle = cycle;
+      end
+    join
+    wait_traffic_done(5000, what);
+    $display("%0.1f ns reset_overlap: %s: page %s, first beat %0d cycles after the core left reset, hresetn %s",
+             $realtime, what, shown_raw_pages != 0 ? "raw" : "coded", page_first_cycle - exit_cycle,
+             page_first_cycle < rise_cycle ? "low" : "high");
+  endtask
+
+  // Counter crossing: a core reset alone keeps the last snapshot in the registers
+  // The fabric is running, so the counter crossing never settles, and the registers must show the
+  // counters and BUSY from before the reset for as long as the core stays in it.
+  task automatic core_reset_keeps_counters(int pages, cmp_page page);
+    bit [11:0] addresses [6] = '{ADDR_PAGES_IN, ADDR_PAGES_OUT, ADDR_RAW_PAGES, ADDR_FRAMING_ERRORS,
+                                 ADDR_BYTES_OUT, ADDR_STATUS};
+    bit [31:0] snapshot [6];
+    bit [31:0] in_reset [6];
+    string what;
+    what = $sformatf("core reset alone after %0d %s", pages, pages == 1 ? "page" : "pages");
+    reset_both(1'b0);
+    for (int count = 1; count <= pages; count++) begin
+      send_page(page);
+      wait_pages_in(count, what);
+    end
+    wait_hclk(32);
+    foreach (addresses[i]) begin
+      bus_read(addresses[i], snapshot[i]);
+    end
+
+    @(posedge hclk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_hclk(40);
+    foreach (addresses[i]) begin
+      bus_read(addresses[i], in_reset[i]);
+    end
+    for (int i = 0; i < 5; i++) begin
+      if (in_reset[i] !== snapshot[i]) begin
+        fail($sformatf("%s: register 0x%03x reads %0d in the reset, %0d before it", what, addresses[i], in_reset[i],
+                       snapshot[i]));
+      end
+    end
+    if (in_reset[5][0] !== 1'b1 || in_reset[5][2] !== snapshot[5][2]) begin
+      fail($sformatf("%s: STATUS reads 0x%08x in the reset, 0x%08x before it", what, in_reset[5], snapshot[5]));
+    end
+    $display("%0.1f ns reset_overlap: %s: PAGES_IN %0d, STATUS 0x%0x in the reset", $realtime, what, in_reset[0],
+             in_reset[5]);
+  endtask
+
+  task automatic test_reset_overlap();
+    cmp_page page;
+    ready_mode = READY_ALWAYS;
+    page = page_with_code_bits(8 * 2400);
+
+    $display("%0.1f ns reset_overlap: core resets alone, 40 cycles", $realtime);
+    for (int pages = 1; pages <= 2; pages++) begin
+      core_reset_keeps_counters(pages, page);
+    end
+
+    $display("%0.1f ns reset_overlap: fabric resets of 1 to %0d cycles inside a core reset", $realtime,
+             OVERLAP_LENGTHS);
+    for (int pages = 1; pages <= 2; pages++) begin
+      for (int length = 1; length <= OVERLAP_LENGTHS; length++) begin
+        overlap_counters(length, pages, page);
+      end
+    end
+
+    $display("%0.1f ns reset_overlap: rst_n low for %0d cycles, hresetn falling 0 to %0d cycles after it", $realtime,
+             OVERLAP_CORE_RISE, OVERLAP_OFFSETS - 1);
+    for (int writes = 1; writes <= 2; writes++) begin
+      for (int offset = 0; offset < OVERLAP_OFFSETS; offset++) begin
+        overlap_control(offset, writes, page);
+      end
+    end
+    check_counters("reset_overlap");
+  endtask
+
   // Main
@@ -3132,3 +3359,6 @@
       "core_reset": test_core_reset();
-      "short_reset": test_short_reset();
+      "short_reset": begin
+        test_short_reset();
+        test_reset_overlap();
+      end
       "fabric_reset": test_fabric_reset();
