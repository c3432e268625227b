--- a/tb/ocana_cmp_tb.sv
+++ b/tb/ocana_cmp_tb.sv
@@ -22,6 +22,7 @@
 
   localparam bit [1:0] CTRL_PAUSE = 2'b01;
   localparam bit [1:0] CTRL_FORCE_RAW = 2'b10;
+  localparam bit [31:0] CTRL_IRQ_TEST = 32'h4;
 
   // Page data kinds
   localparam int KIND_ZERO = 0;
@@ -191,6 +192,9 @@
     ctrl_written = 1'b1;
   endfunction
 
+  // Interrupt test bit, held in the register slave alone
+  bit irq_test_value;
+
   // Set of raw limits that the core may hold, beside the set of CTRL values
   int limit_possible [$];
   int limit_value;
@@ -789,6 +793,7 @@
   function automatic void note_bus_op(bus_op_t op);
     if (op.write && !op.error && op.address == ADDR_CTRL) begin
       note_ctrl_write(op.wdata[1:0]);
+      irq_test_value = op.wdata[2];
     end
     if (op.write && !op.error && op.address == ADDR_RAW_LIMIT) begin
       note_limit_write(op.wdata[12:0]);
@@ -1021,6 +1026,7 @@
     ctrl_possible |= 4'b0001;
     limit_value = RAW_LIMIT_RESET;
     add_possible_limit(RAW_LIMIT_RESET);
+    irq_test_value = 1'b0;
     ctrl_written = 1'b0;
     fabric_resets++;
   endtask
@@ -1158,8 +1164,9 @@
     bus_read(ADDR_IRQ_STATUS, status);
     bus_read(ADDR_IRQ_ENABLE, enable);
     wait_hclk(2);
-    if (irq !== |(status & enable)) begin
-      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0x and IRQ_ENABLE 0x%0x", what, irq, status, enable));
+    if (irq !== (|(status & enable) || irq_test_value)) begin
+      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0x, IRQ_ENABLE 0x%0x and IRQ_TEST %b", what, irq, status,
+                     enable, irq_test_value));
     end
   endtask
 
@@ -1948,7 +1955,7 @@
     bus_expect(ADDR_STATUS, 32'h0, "STATUS after write");
     bus_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     check_counters("read-only registers after writes");
-    bus_write(ADDR_CTRL, 32'hFFFF_FFFC);
+    bus_write(ADDR_CTRL, 32'hFFFF_FFF8);
     bus_expect(ADDR_CTRL, 32'h0, "CTRL unused bits");
     bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
     bus_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
@@ -2557,6 +2564,473 @@
     end
   endtask
 
+  // Interrupt test bit of release 1.6
+
+  // Hold irq at one level while the watch is on
+  bit irq_watch;
+  bit irq_watch_level;
+  string irq_watch_what;
+
+  always @(posedge hclk) begin : irq_monitor
+    if (irq_watch && irq !== irq_watch_level) begin
+      fail($sformatf("%s: irq is %b, expected %b", irq_watch_what, irq, irq_watch_level));
+      irq_watch = 1'b0;
+    end
+  end
+
+  task automatic watch_irq(bit level, string what);
+    irq_watch_what = what;
+    irq_watch_level = level;
+    irq_watch = 1'b1;
+  endtask
+
+  task automatic write_control(bit [31:0] value, bit wait_applied = 1'b1);
+    bus_write(ADDR_CTRL, value);
+    if (wait_applied) begin
+      wait_ctrl_applied($sformatf("CTRL 0x%0x", value));
+    end
+  endtask
+
+  // Drive one CTRL write and check irq on both sides of the edge that ends its data phase
+  task automatic write_ctrl_at_edge(bit [31:0] value, bit irq_before, bit irq_after, string what,
+                                    bit aligned = 1'b0);
+    bus_op_t op;
+    op = make_op(1'b1, ADDR_CTRL, value);
+    if (!aligned) begin
+      @(posedge hclk);
+    end
+    #(DRIVE_DELAY);
+    drive_address(op);
+
+    // Address phase
+    @(posedge hclk);
+    if (hreadyout !== 1'b1) begin
+      fail($sformatf("%s: hreadyout low in the address phase", what));
+    end
+    #(DRIVE_DELAY);
+    hwdata = value;
+    drive_idle();
+    if (irq !== irq_before) begin
+      fail($sformatf("%s: irq is %b at the start of the data phase, expected %b", what, irq, irq_before));
+    end
+
+    // Data phase, up to just before its closing edge
+    #(HCLK_PERIOD - 2.0 * DRIVE_DELAY);
+    if (irq !== irq_before) begin
+      fail($sformatf("%s: irq is %b just before the data phase ends, expected %b", what, irq, irq_before));
+    end
+    @(posedge hclk);
+    op.error = hreadyout !== 1'b1 || hresp !== 1'b0;
+    #(DRIVE_DELAY);
+    hwdata = step_random(bus_state);
+    if (op.error) begin
+      fail($sformatf("%s: CTRL write not completed with OKAY in one data phase", what));
+    end
+    note_bus_op(op);
+    if (irq !== irq_after) begin
+      fail($sformatf("%s: irq is %b just after the data phase ends, expected %b", what, irq, irq_after));
+    end
+  endtask
+
+  task automatic irq_test_register();
+    bit [31:0] values [12] = '{32'h4, 32'h0, 32'h3, 32'h7, 32'h3, 32'h6, 32'h2, 32'h5, 32'h1, 32'hFFFF_FFFF,
+                               32'hFFFF_FFFB, 32'hFFFF_FFFC};
+
+    // Enable every cause, so that a cause set by IRQ_TEST would also hold irq high
+    $display("%0.1f ns irq_test: IRQ_TEST set and cleared beside PAUSE and FORCE_RAW", $realtime);
+    bus_write(ADDR_IRQ_ENABLE, 32'h7);
+    bus_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before IRQ_TEST writes");
+    foreach (values[i]) begin
+      string what;
+      what = $sformatf("CTRL written with 0x%08x", values[i]);
+      write_control(values[i]);
+      bus_expect(ADDR_CTRL, values[i] & 32'h7, what);
+      bus_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
+      bus_expect(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS"});
+      if (irq !== values[i][2]) begin
+        fail($sformatf("%s: irq is %b with no cause set", what, irq));
+      end
+    end
+    write_control(32'h0);
+    check_irq("IRQ_TEST cleared");
+  endtask
+
+  task automatic irq_test_irq();
+    $display("%0.1f ns irq_test: irq with IRQ_TEST and no cause", $realtime);
+    bus_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with no cause");
+    write_ctrl_at_edge(CTRL_IRQ_TEST, 1'b0, 1'b1, "IRQ_TEST set with no cause");
+    check_irq("IRQ_TEST set with no cause");
+    write_ctrl_at_edge(32'h0, 1'b1, 1'b0, "IRQ_TEST cleared with no cause");
+    write_ctrl_at_edge(CTRL_IRQ_TEST | 32'h3, 1'b0, 1'b1, "IRQ_TEST set with PAUSE and FORCE_RAW");
+    write_ctrl_at_edge(32'h3, 1'b1, 1'b0, "IRQ_TEST cleared with PAUSE and FORCE_RAW kept");
+    write_ctrl_at_edge(32'h0, 1'b0, 1'b0, "PAUSE and FORCE_RAW cleared");
+    wait_ctrl_applied("CTRL 0x0 after IRQ_TEST writes");
+
+    // Make PAGE_DONE and FRAMING with one short page
+    $display("%0.1f ns irq_test: irq with IRQ_TEST and causes that are not enabled", $realtime);
+    send_page(make_page(KIND_TEXT), 100, 99);
+    wait_traffic_done(5000, "short page for the causes");
+    wait_hclk(40);
+    bus_expect(ADDR_IRQ_STATUS, 32'h3, "causes of a short page");
+    write_ctrl_at_edge(CTRL_IRQ_TEST, 1'b0, 1'b1, "IRQ_TEST set with causes disabled");
+    write_ctrl_at_edge(32'h0, 1'b1, 1'b0, "IRQ_TEST cleared with causes disabled");
+
+    $display("%0.1f ns irq_test: IRQ_TEST cleared first, then the enabled cause", $realtime);
+    bus_write(ADDR_IRQ_ENABLE, 32'h1);
+    check_irq("PAGE_DONE enabled");
+    write_ctrl_at_edge(CTRL_IRQ_TEST, 1'b1, 1'b1, "IRQ_TEST set with PAGE_DONE enabled");
+    write_ctrl_at_edge(32'h0, 1'b1, 1'b1, "IRQ_TEST cleared with PAGE_DONE enabled");
+    watch_irq(1'b1, "PAGE_DONE enabled after IRQ_TEST cleared");
+    wait_hclk(8);
+    irq_watch = 1'b0;
+    bus_write(ADDR_IRQ_STATUS, 32'h1);
+    bus_expect(ADDR_IRQ_STATUS, 32'h2, "PAGE_DONE cleared");
+    check_irq("PAGE_DONE cleared after IRQ_TEST");
+    if (irq !== 1'b0) begin
+      fail("irq high with IRQ_TEST and every enabled cause cleared");
+    end
+
+    $display("%0.1f ns irq_test: the enabled cause cleared first, then IRQ_TEST", $realtime);
+    bus_write(ADDR_IRQ_ENABLE, 32'h2);
+    check_irq("FRAMING enabled");
+    write_ctrl_at_edge(CTRL_IRQ_TEST, 1'b1, 1'b1, "IRQ_TEST set with FRAMING enabled");
+    watch_irq(1'b1, "IRQ_TEST set while FRAMING is cleared");
+    bus_write(ADDR_IRQ_STATUS, 32'h2);
+    bus_expect(ADDR_IRQ_STATUS, 32'h0, "FRAMING cleared");
+    wait_hclk(4);
+    irq_watch = 1'b0;
+    write_ctrl_at_edge(32'h0, 1'b1, 1'b0, "IRQ_TEST cleared after FRAMING");
+
+    // Make PAGE_DONE again and take it away through IRQ_ENABLE
+    $display("%0.1f ns irq_test: IRQ_ENABLE cleared while IRQ_TEST is set", $realtime);
+    send_page(make_page(KIND_WORDS));
+    wait_traffic_done(5000, "page for PAGE_DONE");
+    wait_hclk(40);
+    bus_expect(ADDR_IRQ_STATUS, 32'h1, "PAGE_DONE of a second page");
+    bus_write(ADDR_IRQ_ENABLE, 32'h1);
+    write_ctrl_at_edge(CTRL_IRQ_TEST, 1'b1, 1'b1, "IRQ_TEST set with PAGE_DONE enabled again");
+    watch_irq(1'b1, "IRQ_TEST set while IRQ_ENABLE is cleared");
+    bus_write(ADDR_IRQ_ENABLE, 32'h0);
+    wait_hclk(4);
+    irq_watch = 1'b0;
+    write_ctrl_at_edge(32'h0, 1'b1, 1'b0, "IRQ_TEST cleared with PAGE_DONE disabled");
+    check_irq("IRQ_TEST and IRQ_ENABLE cleared");
+  endtask
+
+  task automatic irq_test_crossing();
+    bit [31:0] bases [3] = '{32'h0, 32'h2, 32'h1};
+    int base_values [2] = '{0, 2};
+    int kinds [5] = '{KIND_TEXT, KIND_WORDS, KIND_SMALL, KIND_COUNTER, KIND_RANDOM};
+    cmp_page page;
+    longint taken;
+
+    $display("%0.1f ns irq_test: a write of IRQ_TEST alone starts no control crossing", $realtime);
+    foreach (bases[i]) begin
+      write_control(bases[i]);
+      for (int round = 0; round < 2; round++) begin
+        bit [31:0] value;
+        string what;
+        value = bases[i] | (round == 0 ? CTRL_IRQ_TEST : 32'h0);
+        what = $sformatf("CTRL 0x%0x written over 0x%0x", value, bases[i] | (round == 0 ? 32'h0 : CTRL_IRQ_TEST));
+        bus_ops.delete();
+        bus_ops.push_back(make_op(1'b1, ADDR_CTRL, value));
+        bus_ops.push_back(make_op(1'b0, ADDR_STATUS));
+        bus_ops.push_back(make_op(1'b0, ADDR_STATUS));
+        bus_run();
+        if (bus_ops[1].rdata[1] !== 1'b0 || bus_ops[2].rdata[1] !== 1'b0) begin
+          fail($sformatf("%s: STATUS reads 0x%08x then 0x%08x, CTRL_PENDING set", what, bus_ops[1].rdata,
+                         bus_ops[2].rdata));
+        end
+        wait_ctrl_applied(what);
+        bus_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
+        bus_expect(ADDR_CTRL, value, what);
+      end
+    end
+
+    // The scoreboard holds each page to the one CTRL value that the core may hold
+    foreach (base_values[n]) begin
+      bit [31:0] base;
+      bit traffic_running;
+      int toggles;
+      int packets_before;
+      int unsigned raw_before;
+      int raw_expected;
+      base = 32'(base_values[n]);
+      $display("%0.1f ns irq_test: IRQ_TEST toggled in mid-page under CTRL 0x%0x", $realtime, base);
+      write_control(base);
+      packets_before = packets_done;
+      raw_before = model_raw_pages;
+      raw_expected = 0;
+      toggles = 0;
+      traffic_running = 1'b1;
+      fork
+        begin
+          foreach (kinds[i]) begin
+            page = make_page(kinds[i]);
+            page.encode();
+            page.choose(base[1]);
+            raw_expected += page.raw;
+            send_page(page);
+          end
+          wait_traffic_done(20000, $sformatf("IRQ_TEST toggled under CTRL 0x%0x", base));
+          traffic_running = 1'b0;
+        end
+        begin
+          while (traffic_running) begin
+            wait_hclk(data_range(20, 120));
+            toggles++;
+            write_control(base | (toggles[0] ? CTRL_IRQ_TEST : 32'h0), data_range(0, 1) == 0);
+          end
+        end
+      join
+      write_control(base);
+      if (packets_done - packets_before != 5 || model_raw_pages - raw_before != raw_expected) begin
+        fail($sformatf("IRQ_TEST toggled under CTRL 0x%0x: %0d packets, %0d raw, expected 5 and %0d", base,
+                       packets_done - packets_before, model_raw_pages - raw_before, raw_expected));
+      end
+      $display("%0.1f ns irq_test: %0d IRQ_TEST writes, %0d pages, %0d raw", $realtime, toggles,
+               packets_done - packets_before, model_raw_pages - raw_before);
+    end
+
+    $display("%0.1f ns irq_test: IRQ_TEST toggled under PAUSE starts no page", $realtime);
+    write_control(32'(CTRL_PAUSE));
+    send_page(make_page(KIND_WORDS));
+    wait_clk(50);
+    taken = beats_taken;
+    for (int round = 0; round < 6; round++) begin
+      write_control(32'(CTRL_PAUSE) | (round % 2 == 0 ? CTRL_IRQ_TEST : 32'h0));
+      wait_clk(40);
+    end
+    wait_clk(100);
+    if (beats_taken != taken) begin
+      fail("a page started under PAUSE while IRQ_TEST changed");
+    end
+    write_control(32'h0);
+    wait_traffic_done(5000, "page held by PAUSE");
+  endtask
+
+  task automatic irq_test_data_phase();
+    bit [31:0] expected [int];
+
+    // Reads in the data phase of CTRL writes return the value before each write
+    $display("%0.1f ns irq_test: CTRL read in the data phase of CTRL writes", $realtime);
+    expected[1] = 32'h0;
+    expected[2] = 32'h4;
+    expected[4] = 32'h4;
+    expected[6] = 32'h7;
+    expected[8] = 32'h3;
+    expected[9] = 32'h0;
+    bus_ops.delete();
+    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, CTRL_IRQ_TEST));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, 32'h7));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, 32'h3));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, 32'h0));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_run();
+    foreach (expected[i]) begin
+      if (bus_ops[i].error || bus_ops[i].rdata !== expected[i]) begin
+        fail($sformatf("CTRL read %0d of the pipelined writes returns 0x%0x%s, expected 0x%0x", i,
+                       bus_ops[i].rdata, bus_ops[i].error ? " with ERROR" : "", expected[i]));
+      end
+    end
+    wait_ctrl_applied("pipelined CTRL writes");
+    check_irq("pipelined CTRL writes");
+  endtask
+
+  task automatic irq_test_refused();
+    for (int level = 1; level >= 0; level--) begin
+      bit [31:0] held;
+      bit [31:0] other;
+      held = level ? CTRL_IRQ_TEST : 32'h0;
+      other = level ? 32'h0 : 32'hFFFF_FFFF;
+      $display("%0.1f ns irq_test: refused and untaken writes of 0x%08x with IRQ_TEST %0d", $realtime, other,
+               level);
+      write_control(held);
+      bus_ops.delete();
+      for (int size = 0; size < 8; size++) begin
+        if (size != 2) begin
+          bus_ops.push_back(make_op(1'b1, ADDR_CTRL, other, 3'(size)));
+        end
+      end
+      for (bit [11:0] address = ADDR_CTRL + 1; address < ADDR_CTRL + 4; address++) begin
+        bus_ops.push_back(make_op(1'b1, address, other));
+        bus_ops.push_back(make_op(1'b1, address, other, 3'd0));
+      end
+      bus_ops.push_back(make_op(1'b1, ADDR_CTRL, other, 3'd2, 1'b0));
+      bus_ops.push_back(make_op(1'b1, ADDR_CTRL, other, 3'd2, 1'b1, 2'b00));
+      bus_ops.push_back(make_op(1'b1, ADDR_CTRL, other, 3'd2, 1'b1, 2'b01));
+      watch_irq(level[0], $sformatf("refused writes with IRQ_TEST %0d", level));
+      bus_run();
+      wait_hclk(2);
+      irq_watch = 1'b0;
+      foreach (bus_ops[i]) begin
+        if (bus_ops[i].select && bus_ops[i].trans[1] && !bus_ops[i].error) begin
+          fail($sformatf("write of 0x%03x size %0d: OKAY response", bus_ops[i].address, bus_ops[i].size));
+        end
+      end
+      bus_expect(ADDR_CTRL, held, $sformatf("CTRL after refused writes with IRQ_TEST %0d", level));
+      check_irq($sformatf("refused writes with IRQ_TEST %0d", level));
+    end
+  endtask
+
+  task automatic irq_test_fabric_reset();
+    bus_op_t result;
+
+    // Keep the causes disabled, so that IRQ_TEST alone drives irq
+    $display("%0.1f ns irq_test: fabric reset in mid-traffic with IRQ_TEST set", $realtime);
+    write_control(CTRL_IRQ_TEST | 32'(CTRL_FORCE_RAW));
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    for (int n = 0; n < 6; n++) begin
+      send_page(make_page(n % 2 == 0 ? KIND_WORDS : KIND_TEXT));
+    end
+    wait_packets(packets_done + 2, 5000, "packets before the fabric reset");
+    bus_expect(ADDR_CTRL, 32'h6, "CTRL before the fabric reset");
+    if (irq !== 1'b1) begin
+      fail("irq low with IRQ_TEST set before the fabric reset");
+    end
+
+    // The slave samples hresetn at the next edge, and irq is low from there on
+    fabric_reset_start();
+    for (int n = 0; n < 4; n++) begin
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      if (irq !== 1'b0) begin
+        fail($sformatf("irq is %b in cycle %0d of a fabric reset with IRQ_TEST set", irq, n));
+      end
+    end
+    fabric_reset_end();
+    watch_irq(1'b0, "after a fabric reset with IRQ_TEST set");
+    bus_single(make_op(1'b0, ADDR_CTRL), result, 1'b1);
+    if (result.rdata !== 32'h0) begin
+      fail($sformatf("CTRL reads 0x%08x in the first cycle after a fabric reset with IRQ_TEST set",
+                     result.rdata));
+    end
+    bus_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset with IRQ_TEST set");
+    check_counters_live("fabric reset with IRQ_TEST set");
+    wait_ctrl_applied("fabric reset with IRQ_TEST set");
+    wait_hclk(100);
+    ctrl_possible = 4'b0001;
+    ready_mode = READY_ALWAYS;
+    wait_traffic_done(20000, "fabric reset with IRQ_TEST set");
+    wait_hclk(40);
+    irq_watch = 1'b0;
+    bus_expect(ADDR_CTRL, 32'h0, "CTRL after traffic that a fabric reset cut");
+  endtask
+
+  task automatic irq_test_first_cycle();
+    bus_op_t result;
+
+    $display("%0.1f ns irq_test: IRQ_TEST written in the first cycle after a fabric reset", $realtime);
+    write_control(CTRL_IRQ_TEST);
+    fabric_reset_start();
+    fabric_reset_end();
+    write_ctrl_at_edge(CTRL_IRQ_TEST, 1'b0, 1'b1, "IRQ_TEST written in the first cycle after fabric reset", 1'b1);
+    bus_expect(ADDR_CTRL, CTRL_IRQ_TEST, "CTRL written in the first cycle after fabric reset");
+    wait_ctrl_applied("IRQ_TEST written in the first cycle after fabric reset");
+    check_irq("IRQ_TEST written in the first cycle after fabric reset");
+
+    $display("%0.1f ns irq_test: CTRL read in the first cycle after a fabric reset", $realtime);
+    fabric_reset_start();
+    fabric_reset_end();
+    bus_single(make_op(1'b0, ADDR_CTRL), result, 1'b1);
+    if (result.rdata !== 32'h0) begin
+      fail($sformatf("CTRL reads 0x%08x in the first cycle after a fabric reset", result.rdata));
+    end
+    check_irq("CTRL read in the first cycle after fabric reset");
+    wait_ctrl_applied("fabric reset after IRQ_TEST");
+    wait_hclk(100);
+    ctrl_possible = 4'b0001;
+  endtask
+
+  task automatic irq_test_core_reset();
+    bus_op_t result;
+
+    // The core reset sets CORE_RESET, which stays disabled here
+    $display("%0.1f ns irq_test: core reset in mid-traffic with IRQ_TEST set", $realtime);
+    write_control(CTRL_IRQ_TEST);
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    for (int n = 0; n < 4; n++) begin
+      send_page(make_page(n % 2 == 0 ? KIND_TEXT : KIND_WORDS));
+    end
+    wait_packets(packets_done + 1, 5000, "packets before the core reset");
+    watch_irq(1'b1, "core reset with IRQ_TEST set");
+    core_reset(8);
+    wait_abort("core reset with IRQ_TEST set");
+    bus_expect(ADDR_CTRL, CTRL_IRQ_TEST, "CTRL after a core reset");
+    for (int n = 0; n < 4; n++) begin
+      send_page(make_page(KIND_SMALL));
+    end
+    ready_mode = READY_ALWAYS;
+    wait_traffic_done(20000, "core reset with IRQ_TEST set");
+    irq_watch = 1'b0;
+
+    $display("%0.1f ns irq_test: IRQ_TEST cleared in the first cycle after rst_n rises", $realtime);
+    fork
+      core_reset(5);
+      begin
+        @(posedge rst_n);
+        @(posedge hclk);
+        write_ctrl_at_edge(32'h0, 1'b1, 1'b0, "IRQ_TEST cleared in the first cycle after rst_n rises", 1'b1);
+      end
+    join
+    wait_abort("IRQ_TEST cleared as rst_n rises");
+    wait_ctrl_applied("IRQ_TEST cleared as rst_n rises");
+    bus_single(make_op(1'b0, ADDR_CTRL), result);
+    if (result.rdata !== 32'h0) begin
+      fail($sformatf("CTRL reads 0x%08x after IRQ_TEST was cleared as rst_n rose", result.rdata));
+    end
+    check_irq("IRQ_TEST cleared as rst_n rises");
+  endtask
+
+  // Every part in one run, or the part that the test name gives
+  task automatic test_irq_test(string name, bit own_start);
+    string parts [8] = '{"register", "irq", "crossing", "data_phase", "refused", "fabric_reset", "first_cycle",
+                         "core_reset"};
+    string part;
+    part = (name == "irq_test") ? "" : name.substr(9, name.len() - 1);
+    ready_mode = READY_ALWAYS;
+
+    // Send one page first, as a run alone needs a checked packet to pass
+    if (own_start) begin
+      start_up();
+      send_page(make_page(KIND_WORDS));
+      wait_traffic_done(5000, "first page");
+    end
+    foreach (parts[i]) begin
+      if (part != "" && part != parts[i]) begin
+        continue;
+      end
+      bus_write(ADDR_IRQ_ENABLE, 32'h0);
+      bus_write(ADDR_IRQ_STATUS, 32'h7);
+      case (parts[i])
+        "register": irq_test_register();
+        "irq": irq_test_irq();
+        "crossing": irq_test_crossing();
+        "data_phase": irq_test_data_phase();
+        "refused": irq_test_refused();
+        "fabric_reset": irq_test_fabric_reset();
+        "first_cycle": irq_test_first_cycle();
+        default: irq_test_core_reset();
+      endcase
+
+      // Leave every part with IRQ_TEST, the enables and the causes clear
+      irq_watch = 1'b0;
+      bus_write(ADDR_IRQ_ENABLE, 32'h0);
+      write_control(32'h0);
+      bus_write(ADDR_IRQ_STATUS, 32'h7);
+      bus_expect(ADDR_CTRL, 32'h0, {"CTRL after irq_test ", parts[i]});
+      check_irq({"irq after irq_test ", parts[i]});
+      check_counters({"irq_test ", parts[i]});
+    end
+  endtask
+
   // Main
 
   initial begin
@@ -2609,6 +3083,9 @@
     ctrl_value = 2'b00;
     limit_possible = '{RAW_LIMIT_RESET};
     limit_value = RAW_LIMIT_RESET;
+    irq_test_value = 1'b0;
+    irq_watch = 1'b0;
+    irq_watch_level = 1'b0;
     ctrl_writes = 0;
     ctrl_written = 1'b0;
     fabric_resets = 0;
@@ -2655,7 +3132,14 @@
       "core_reset": test_core_reset();
       "short_reset": test_short_reset();
       "fabric_reset": test_fabric_reset();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_irq_test("irq_test", 1'b0);
+      end
+      "irq_test", "irq_test_register", "irq_test_irq", "irq_test_crossing", "irq_test_data_phase",
+      "irq_test_refused", "irq_test_fabric_reset", "irq_test_first_cycle", "irq_test_core_reset": begin
+        test_irq_test(test_name, 1'b1);
+      end
       "raw_limit", "raw_limit_registers", "raw_limit_boundary", "raw_limit_zero", "raw_limit_high",
       "raw_limit_change", "raw_limit_fabric_reset", "raw_limit_core_reset", "raw_limit_first_cycle": begin
         test_raw_limit(test_name);
