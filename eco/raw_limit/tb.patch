--- a/tb/ocana_cmp_tb.sv
+++ b/tb/ocana_cmp_tb.sv
@@ -16,7 +16,9 @@
   localparam bit [11:0] ADDR_RAW_PAGES = 12'h01C;
   localparam bit [11:0] ADDR_FRAMING_ERRORS = 12'h020;
   localparam bit [11:0] ADDR_BYTES_OUT = 12'h024;
+  localparam bit [11:0] ADDR_RAW_LIMIT = 12'h028;
   localparam bit [31:0] ID_VALUE = 32'h4F434D50;
+  localparam int RAW_LIMIT_RESET = 4096;
 
   localparam bit [1:0] CTRL_PAUSE = 2'b01;
   localparam bit [1:0] CTRL_FORCE_RAW = 2'b10;
@@ -189,6 +191,35 @@
     ctrl_written = 1'b1;
   endfunction
 
+  // Set of raw limits that the core may hold, beside the set of CTRL values
+  int limit_possible [$];
+  int limit_value;
+
+  function automatic void add_possible_limit(int value);
+    foreach (limit_possible[i]) begin
+      if (limit_possible[i] == value) begin
+        return;
+      end
+    end
+    limit_possible.push_back(value);
+  endfunction
+
+  function automatic void note_limit_write(bit [12:0] value);
+    limit_value = value;
+    add_possible_limit(value);
+    ctrl_writes++;
+    ctrl_written = 1'b1;
+  endfunction
+
+  function automatic string limit_list(int limits [$]);
+    string text;
+    text = "";
+    foreach (limits[i]) begin
+      text = {text, (i > 0) ? " or " : "", $sformatf("%0d", limits[i])};
+    end
+    return text;
+  endfunction
+
   // Counter model, with a history for reads taken during traffic
 
   int unsigned model_pages_in;
@@ -282,6 +313,7 @@
   int frame_beats;
   bit frame_dropping;
   bit [3:0] frame_possible;
+  int frame_limits [$];
   bit [15:0] frame_sequence;
   longint page_first_cycle;
   longint page_end_cycle [$];
@@ -290,6 +322,7 @@
   bit [15:0] expected_sequence [$];
   bit expected_may_raw [$];
   bit expected_may_coded [$];
+  string expected_limits [$];
 
   function automatic void close_page();
     bit may_raw;
@@ -299,10 +332,13 @@
     may_coded = 1'b0;
     for (int value = 0; value < 4; value++) begin
       if (frame_possible[value] && !value[0]) begin
-        if (value[1] || !frame_page.fits()) begin
-          may_raw = 1'b1;
-        end else begin
-          may_coded = 1'b1;
+        foreach (frame_limits[i]) begin
+          frame_page.choose(value[1], frame_limits[i]);
+          if (frame_page.raw) begin
+            may_raw = 1'b1;
+          end else begin
+            may_coded = 1'b1;
+          end
         end
       end
     end
@@ -314,6 +350,7 @@
     expected_sequence.push_back(frame_sequence);
     expected_may_raw.push_back(may_raw);
     expected_may_coded.push_back(may_coded);
+    expected_limits.push_back(limit_list(frame_limits));
     frame_sequence++;
     model_pages_in++;
     if (frame_page.framing) begin
@@ -335,6 +372,7 @@
       page_first_cycle = cycle;
       frame_page = new();
       frame_possible = ctrl_possible;
+      frame_limits = limit_possible;
       model_pages_started++;
       if ((frame_possible & 4'b0101) == 4'b0000) begin
         fail($sformatf("page %0d started although the core holds PAUSE", frame_sequence));
@@ -380,6 +418,7 @@
     bit may_raw;
     bit may_coded;
     bit raw;
+    string limits;
     beat_t expected;
     if (expected_page.size() == 0) begin
       fail($sformatf("packet with no page to match, header %032x", data));
@@ -391,13 +430,16 @@
     rx_sequence = expected_sequence.pop_front();
     may_raw = expected_may_raw.pop_front();
     may_coded = expected_may_coded.pop_front();
+    limits = expected_limits.pop_front();
     rx_bad = 1'b0;
     raw = data[16];
     if (raw && !may_raw) begin
-      fail($sformatf("page %0d sent raw, the model codes it in %0d bits", rx_sequence, rx_page.code_bits));
+      fail($sformatf("page %0d sent raw, the model codes it in %0d bits (raw limit %s)", rx_sequence,
+                     rx_page.code_bits, limits));
       raw = 1'b0;
     end else if (!raw && !may_coded) begin
-      fail($sformatf("page %0d sent coded, expected raw (code %0d bits)", rx_sequence, rx_page.code_bits));
+      fail($sformatf("page %0d sent coded, expected raw (code %0d bits, raw limit %s)", rx_sequence,
+                     rx_page.code_bits, limits));
       raw = 1'b1;
     end
     rx_page.choose(raw);
@@ -531,6 +573,7 @@
     expected_sequence.delete();
     expected_may_raw.delete();
     expected_may_coded.delete();
+    expected_limits.delete();
     rx_expect_abort = 1'b1;
     out_hold = 1'b0;
     header_shown = 1'b0;
@@ -704,7 +747,7 @@
   bit bus_error_first;
 
   function automatic bit access_fails(bit [11:0] address, bit [2:0] size);
-    return size != 3'd2 || address[1:0] != 2'b00 || address > ADDR_BYTES_OUT;
+    return size != 3'd2 || address[1:0] != 2'b00 || address > ADDR_RAW_LIMIT;
   endfunction
 
   function automatic bus_op_t make_op(bit write, bit [11:0] address, bit [31:0] wdata = 32'h0,
@@ -742,11 +785,14 @@
     hsize = 3'd2;
   endfunction
 
-  // A completed write to CTRL changes what the core may hold
+  // A completed write to CTRL or RAW_LIMIT changes what the core may hold
   function automatic void note_bus_op(bus_op_t op);
     if (op.write && !op.error && op.address == ADDR_CTRL) begin
       note_ctrl_write(op.wdata[1:0]);
     end
+    if (op.write && !op.error && op.address == ADDR_RAW_LIMIT) begin
+      note_limit_write(op.wdata[12:0]);
+    end
   endfunction
 
   // Run bus_ops back to back; aligned means the caller sits on a rising hclk edge
@@ -973,6 +1019,8 @@
     hresetn = 1'b0;
     ctrl_value = 2'b00;
     ctrl_possible |= 4'b0001;
+    limit_value = RAW_LIMIT_RESET;
+    add_possible_limit(RAW_LIMIT_RESET);
     ctrl_written = 1'b0;
     fabric_resets++;
   endtask
@@ -1044,6 +1092,7 @@
       fail($sformatf("%s: CTRL_PENDING still set after %0d reads", what, tries));
     end else if (writes == ctrl_writes && resets == fabric_resets && ctrl_written) begin
       ctrl_possible = 4'b0001 << ctrl_value;
+      limit_possible = '{limit_value};
     end
   endtask
 
@@ -1915,7 +1964,7 @@
       end
     end
     begin
-      bit [11:0] bad [10] = '{12'h005, 12'h006, 12'h007, 12'h011, 12'h028, 12'h02C, 12'h100, 12'h404, 12'h810,
+      bit [11:0] bad [10] = '{12'h005, 12'h006, 12'h007, 12'h011, 12'h02A, 12'h02C, 12'h100, 12'h404, 12'h810,
                               12'hFFC};
       foreach (bad[i]) begin
         bus_single(make_op(1'b1, bad[i], 32'h7), result);
@@ -2056,6 +2105,458 @@
     check_counters("registers");
   endtask
 
+  // Raw limit of release 1.2
+
+  task automatic write_limit(int value, bit wait_applied = 1'b1);
+    bus_write(ADDR_RAW_LIMIT, 32'(value));
+    if (wait_applied) begin
+      wait_ctrl_applied($sformatf("RAW_LIMIT %0d", value));
+    end
+  endtask
+
+  // Send one page alone and check the way it leaves against the intended outcome
+  task automatic send_limit_page(cmp_page page, bit expect_raw, string what);
+    int unsigned raw_before;
+    int packets_before;
+    int length;
+    page.encode();
+    length = expect_raw ? PAGE_BYTES : page.coded_length();
+    wait_traffic_done(10000, {what, ", earlier pages"});
+    raw_before = model_raw_pages;
+    packets_before = packets_done;
+    send_page(page);
+    wait_traffic_done(5000, what);
+    if (packets_done != packets_before + 1 || rx_page == null) begin
+      fail($sformatf("%s: %0d packets, expected one", what, packets_done - packets_before));
+    end else if (rx_page.raw != expect_raw || rx_page.length != length) begin
+      fail($sformatf("%s: page of coded LENGTH %0d left %s with LENGTH %0d, expected %s with LENGTH %0d", what,
+                     page.coded_length(), rx_page.raw ? "raw" : "coded", rx_page.length,
+                     expect_raw ? "raw" : "coded", length));
+    end
+    wait_hclk(40);
+    bus_expect(ADDR_RAW_PAGES, raw_before + 32'(expect_raw), {what, ", RAW_PAGES"});
+  endtask
+
+  // Pages whose code takes a chosen length in bytes
+  cmp_page limit_pages [$];
+  int limit_page_lengths [4] = '{1500, 2000, 2500, 3500};
+
+  task automatic build_limit_pages();
+    if (limit_pages.size() == 0) begin
+      foreach (limit_page_lengths[i]) begin
+        limit_pages.push_back(page_with_code_bits(8 * limit_page_lengths[i]));
+      end
+    end
+  endtask
+
+  function automatic cmp_page any_limit_page();
+    return limit_pages[data_range(0, limit_pages.size() - 1)];
+  endfunction
+
+  task automatic limit_registers();
+    bit [31:0] writes [3] = '{32'hFFFF_FFFF, 32'hFFFF_E000, 32'hA5A5_E7D0};
+
+    $display("%0.1f ns raw_limit: RAW_LIMIT reset value and field", $realtime);
+    bus_expect(ADDR_RAW_LIMIT, RAW_LIMIT_RESET, "RAW_LIMIT reset");
+    foreach (writes[i]) begin
+      bus_write(ADDR_RAW_LIMIT, writes[i]);
+      bus_expect(ADDR_RAW_LIMIT, writes[i] & 32'h1FFF, $sformatf("RAW_LIMIT written with 0x%08x", writes[i]));
+    end
+    write_ctrl(CTRL_FORCE_RAW);
+    bus_expect(ADDR_RAW_LIMIT, 32'h7D0, "RAW_LIMIT after a CTRL write");
+    write_ctrl(2'b00);
+
+    $display("%0.1f ns raw_limit: refused accesses to RAW_LIMIT", $realtime);
+    bus_ops.delete();
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        bus_ops.push_back(make_op(1'b1, ADDR_RAW_LIMIT, 32'h0123, 3'(size)));
+        bus_ops.push_back(make_op(1'b0, ADDR_RAW_LIMIT, 32'h0, 3'(size)));
+      end
+    end
+    for (bit [11:0] address = ADDR_RAW_LIMIT + 1; address <= ADDR_RAW_LIMIT + 4; address++) begin
+      bus_ops.push_back(make_op(1'b1, address, 32'h0123));
+      bus_ops.push_back(make_op(1'b0, address));
+    end
+    bus_run();
+    foreach (bus_ops[i]) begin
+      if (!bus_ops[i].error) begin
+        fail($sformatf("%s of 0x%03x size %0d: OKAY response", bus_ops[i].write ? "write" : "read",
+                       bus_ops[i].address, bus_ops[i].size));
+      end
+    end
+    bus_expect(ADDR_RAW_LIMIT, 32'h7D0, "RAW_LIMIT after refused writes");
+    bus_expect(ADDR_CTRL, 32'h0, "CTRL after RAW_LIMIT writes");
+
+    // Reads in the data phase of writes, to the same register and to the other one
+    $display("%0.1f ns raw_limit: reads in the data phase of RAW_LIMIT and CTRL writes", $realtime);
+    bus_ops.delete();
+    bus_ops.push_back(make_op(1'b1, ADDR_RAW_LIMIT, 32'h0BB8));
+    bus_ops.push_back(make_op(1'b0, ADDR_RAW_LIMIT));
+    bus_ops.push_back(make_op(1'b0, ADDR_RAW_LIMIT));
+    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, 32'h2));
+    bus_ops.push_back(make_op(1'b0, ADDR_RAW_LIMIT));
+    bus_ops.push_back(make_op(1'b1, ADDR_RAW_LIMIT, 32'h0FA0));
+    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
+    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, 32'h0));
+    bus_ops.push_back(make_op(1'b0, ADDR_RAW_LIMIT));
+    bus_run();
+    if (bus_ops[1].rdata !== 32'h7D0 || bus_ops[2].rdata !== 32'hBB8) begin
+      fail($sformatf("RAW_LIMIT reads 0x%0x then 0x%0x around a write of 0xBB8, expected 0x7d0 then 0xbb8",
+                     bus_ops[1].rdata, bus_ops[2].rdata));
+    end
+    if (bus_ops[4].rdata !== 32'hBB8) begin
+      fail($sformatf("RAW_LIMIT reads 0x%0x in the data phase of a CTRL write, expected 0xbb8", bus_ops[4].rdata));
+    end
+    if (bus_ops[6].rdata !== 32'h2) begin
+      fail($sformatf("CTRL reads 0x%0x in the data phase of a RAW_LIMIT write, expected 0x2", bus_ops[6].rdata));
+    end
+    if (bus_ops[8].rdata !== 32'hFA0) begin
+      fail($sformatf("RAW_LIMIT reads 0x%0x after pipelined writes, expected 0xfa0", bus_ops[8].rdata));
+    end
+
+    // Check that the last value written reaches the core
+    wait_ctrl_applied("RAW_LIMIT 4000");
+    send_limit_page(page_with_code_bits(8 * 4001), 1'b1, "RAW_LIMIT 4000, page of coded LENGTH 4001");
+  endtask
+
+  task automatic limit_boundary();
+    int targets [4] = '{16000, 15993, 16001, 32768};
+    int kinds [3] = '{KIND_TEXT, KIND_WORDS, KIND_ZERO};
+    cmp_page pages [$];
+    int unsigned raw_before;
+    foreach (targets[i]) begin
+      pages.push_back(page_with_code_bits(targets[i]));
+    end
+    foreach (kinds[i]) begin
+      pages.push_back(make_page(kinds[i]));
+    end
+
+    // Send each page under a limit equal to its coded LENGTH, then one below it
+    foreach (pages[i]) begin
+      int length;
+      pages[i].encode();
+      length = pages[i].coded_length();
+      if (!pages[i].fits()) begin
+        $display("%0.1f ns raw_limit: page of %0d code bits is raw at any limit, left out", $realtime,
+                 pages[i].code_bits);
+        continue;
+      end
+      $display("%0.1f ns raw_limit: page of %0d code bits, coded LENGTH %0d, under RAW_LIMIT %0d and %0d",
+               $realtime, pages[i].code_bits, length, length, length - 1);
+      for (int below = 0; below < 2; below++) begin
+        write_limit(length - below);
+        send_limit_page(pages[i], below == 1,
+                        $sformatf("RAW_LIMIT %0d, page of coded LENGTH %0d", length - below, length));
+      end
+    end
+
+    // Both lanes back to back, each page against its own outcome
+    $display("%0.1f ns raw_limit: 16,000, 16,001 and 15,993 code bits back to back under RAW_LIMIT 2000",
+             $realtime);
+    write_limit(2000);
+    raw_before = model_raw_pages;
+    for (int round = 0; round < 2; round++) begin
+      send_page(pages[0]);
+      send_page(pages[2]);
+      send_page(pages[1]);
+    end
+    wait_traffic_done(10000, "pages around RAW_LIMIT 2000");
+    if (model_raw_pages != raw_before + 2) begin
+      fail($sformatf("%0d pages sent raw around RAW_LIMIT 2000, expected 2", model_raw_pages - raw_before));
+    end
+  endtask
+
+  task automatic limit_zero();
+    cmp_page page;
+    int unsigned raw_before;
+    int packets_before;
+    $display("%0.1f ns raw_limit: RAW_LIMIT 0 sends every page raw", $realtime);
+    write_limit(0);
+    raw_before = model_raw_pages;
+    packets_before = packets_done;
+    for (int kind = 0; kind < KIND_COUNT; kind++) begin
+      page = make_page(kind);
+      send_page(page);
+    end
+    send_page(page_with_code_bits(32768));
+    page.clear();
+    send_page(page, 40, 39);
+    wait_traffic_done(20000, "RAW_LIMIT 0");
+    if (packets_done - packets_before != KIND_COUNT + 2 || model_raw_pages - raw_before != KIND_COUNT + 2) begin
+      fail($sformatf("RAW_LIMIT 0: %0d of %0d packets raw, expected all of %0d", model_raw_pages - raw_before,
+                     packets_done - packets_before, KIND_COUNT + 2));
+    end
+
+    // The shortest code, 8,192 bits of a zero page, at the bottom of the range
+    $display("%0.1f ns raw_limit: zero page under RAW_LIMIT 1023 and 1024", $realtime);
+    for (int limit = 1023; limit <= 1024; limit++) begin
+      write_limit(limit);
+      send_limit_page(page, limit == 1023, $sformatf("RAW_LIMIT %0d, zero page", limit));
+    end
+  endtask
+
+  task automatic limit_high();
+    int limits [3] = '{8191, 5000, 4096};
+    int targets [3] = '{32768, 32761, 32769};
+    foreach (limits[n]) begin
+      int unsigned raw_before;
+      int unsigned bytes_before;
+      int unsigned release_raw;
+      int unsigned release_bytes;
+      $display("%0.1f ns raw_limit: RAW_LIMIT %0d gives release 1.1's output", $realtime, limits[n]);
+      write_limit(limits[n]);
+      raw_before = model_raw_pages;
+      bytes_before = model_bytes_out;
+      release_raw = 0;
+      release_bytes = 0;
+      for (int i = 0; i < KIND_COUNT + 3; i++) begin
+        cmp_page page;
+        page = (i < KIND_COUNT) ? make_page(i) : page_with_code_bits(targets[i - KIND_COUNT]);
+        page.encode();
+        page.choose(1'b0);
+        release_raw += page.raw;
+        release_bytes += page.length;
+        send_page(page);
+      end
+      wait_traffic_done(20000, $sformatf("RAW_LIMIT %0d", limits[n]));
+      if (model_raw_pages - raw_before != release_raw || model_bytes_out - bytes_before != release_bytes) begin
+        fail($sformatf("RAW_LIMIT %0d: %0d raw pages and %0d bytes, release 1.1 sends %0d and %0d", limits[n],
+                       model_raw_pages - raw_before, model_bytes_out - bytes_before, release_raw, release_bytes));
+      end
+      check_counters($sformatf("RAW_LIMIT %0d", limits[n]));
+    end
+  endtask
+
+  task automatic limit_change();
+    cmp_page page;
+    int values [8] = '{0, 1500, 1999, 2000, 2500, 3499, 4096, 8191};
+    int back_to_back [2] = '{1000, 3000};
+    bit traffic_running;
+    build_limit_pages();
+
+    // A new value in the middle of a page applies from the next page
+    $display("%0.1f ns raw_limit: RAW_LIMIT 2000 written in the middle of a page of LENGTH 2500", $realtime);
+    page = limit_pages[2];
+    send_page(page, 100, -1);
+    wait_host_empty(2000, "first part");
+    write_limit(2000, 1'b0);
+    send_page(page, PAGE_BEATS, PAGE_BEATS - 1, 100);
+    wait_host_empty(2000, "rest of the page");
+    host_hold = 1'b1;
+    send_page(page);
+    send_page(limit_pages[0]);
+    wait_ctrl_applied("RAW_LIMIT 2000");
+    $display("%0.1f ns raw_limit: CTRL_PENDING clear, pages that start now take RAW_LIMIT 2000", $realtime);
+    host_hold = 1'b0;
+    wait_traffic_done(10000, "RAW_LIMIT 2000 in mid-page");
+
+    // Only the last of two writes counts
+    $display("%0.1f ns raw_limit: RAW_LIMIT 1000 then 3000 back to back", $realtime);
+    foreach (back_to_back[i]) begin
+      write_limit(back_to_back[i], 1'b0);
+    end
+    host_hold = 1'b1;
+    foreach (limit_pages[i]) begin
+      send_page(limit_pages[i]);
+    end
+    wait_ctrl_applied("RAW_LIMIT 3000");
+    host_hold = 1'b0;
+    wait_traffic_done(10000, "RAW_LIMIT 3000 after 1000");
+    bus_expect(ADDR_RAW_LIMIT, 3000, "RAW_LIMIT after two writes");
+
+    // Changes at random times, with gaps and backpressure
+    $display("%0.1f ns raw_limit: RAW_LIMIT changes during traffic", $realtime);
+    traffic_running = 1'b1;
+    fork
+      begin
+        gap_percent = 20;
+        gap_longest = 4;
+        ready_mode = READY_RANDOM;
+        ready_percent = 80;
+        for (int n = 0; n < 20; n++) begin
+          send_page(any_limit_page());
+          wait_host_below(300, "limit change traffic");
+        end
+        wait_host_empty(40000, "limit change traffic");
+        ready_mode = READY_ALWAYS;
+        wait_traffic_done(20000, "limit change traffic");
+        traffic_running = 1'b0;
+      end
+      begin
+        while (traffic_running) begin
+          int value;
+          bit wait_applied;
+          wait_hclk(data_range(40, 400));
+          value = values[data_range(0, 7)];
+          wait_applied = data_range(0, 2) != 0;
+          $display("%0.1f ns raw_limit: RAW_LIMIT %0d%s", $realtime, value, wait_applied ? ", waiting for it" : "");
+          write_limit(value, wait_applied);
+        end
+      end
+    join
+    gap_percent = 0;
+  endtask
+
+  task automatic limit_fabric_reset();
+    bus_op_t result;
+    build_limit_pages();
+
+    $display("%0.1f ns raw_limit: fabric reset in mid-traffic under RAW_LIMIT 1500", $realtime);
+    write_limit(1500);
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    for (int n = 0; n < 8; n++) begin
+      send_page(limit_pages[n % 4]);
+    end
+    wait_packets(packets_done + 2, 5000, "packets before the fabric reset");
+    fabric_reset_start();
+    wait_hclk(1);
+    fabric_reset_end();
+    bus_single(make_op(1'b0, ADDR_RAW_LIMIT), result, 1'b1);
+    if (result.rdata !== RAW_LIMIT_RESET) begin
+      fail($sformatf("RAW_LIMIT reads 0x%08x in the first cycle after fabric reset", result.rdata));
+    end
+    bus_expect(ADDR_CTRL, 32'h0, "CTRL after fabric reset");
+    check_counters_live("fabric reset under RAW_LIMIT 1500");
+
+    // The reset value reaches the core as an ordinary update
+    wait_ctrl_applied("fabric reset under RAW_LIMIT 1500");
+    wait_hclk(100);
+    ctrl_possible = 4'b0001;
+    limit_possible = '{RAW_LIMIT_RESET};
+    $display("%0.1f ns raw_limit: pages framed from now on take RAW_LIMIT 4096", $realtime);
+    for (int n = 0; n < 8; n++) begin
+      send_page(limit_pages[3 - n % 4]);
+    end
+    ready_mode = READY_ALWAYS;
+    wait_traffic_done(20000, "fabric reset under RAW_LIMIT 1500");
+  endtask
+
+  task automatic limit_core_reset();
+    build_limit_pages();
+
+    $display("%0.1f ns raw_limit: core reset in mid-traffic under RAW_LIMIT 2000", $realtime);
+    write_limit(2000);
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    for (int n = 0; n < 6; n++) begin
+      send_page(limit_pages[n % 4]);
+    end
+    wait_clk(900);
+    core_reset(3);
+    bus_expect(ADDR_RAW_LIMIT, 2000, "RAW_LIMIT after core reset");
+    $display("%0.1f ns raw_limit: pages after the core reset keep RAW_LIMIT 2000", $realtime);
+    for (int n = 0; n < 8; n++) begin
+      send_page(limit_pages[3 - n % 4]);
+    end
+    wait_traffic_done(20000, "core reset under RAW_LIMIT 2000");
+    ready_mode = READY_ALWAYS;
+
+    // A value in transit when the core reset comes
+    $display("%0.1f ns raw_limit: core reset while RAW_LIMIT 3000 is in transit", $realtime);
+    send_page(limit_pages[3]);
+    send_page(limit_pages[2]);
+    wait_frame_beats(100, "page before the core reset");
+    write_limit(3000, 1'b0);
+    core_reset(3);
+    wait_ctrl_applied("RAW_LIMIT 3000 across a core reset");
+    for (int i = 3; i >= 2; i--) begin
+      send_limit_page(limit_pages[i], i == 3, $sformatf("RAW_LIMIT 3000 across a core reset, LENGTH %0d",
+                                                         limit_page_lengths[i]));
+    end
+  endtask
+
+  task automatic limit_first_cycle();
+    bus_op_t result;
+    build_limit_pages();
+
+    // Write RAW_LIMIT in the first cycle after hresetn rises
+    $display("%0.1f ns raw_limit: RAW_LIMIT written in the first cycle after a fabric reset", $realtime);
+    write_limit(3000);
+    fabric_reset_start();
+    fabric_reset_end();
+    bus_single(make_op(1'b1, ADDR_RAW_LIMIT, 32'd2200), result, 1'b1);
+    bus_expect(ADDR_RAW_LIMIT, 2200, "RAW_LIMIT written in the first cycle after fabric reset");
+    wait_ctrl_applied("RAW_LIMIT 2200");
+    for (int i = 2; i >= 1; i--) begin
+      send_limit_page(limit_pages[i], i == 2, $sformatf("RAW_LIMIT 2200, LENGTH %0d", limit_page_lengths[i]));
+    end
+
+    // Read RAW_LIMIT in the first cycle after rst_n rises, with input waiting
+    $display("%0.1f ns raw_limit: RAW_LIMIT read in the first cycle after rst_n rises", $realtime);
+    host_hold = 1'b1;
+    send_page(limit_pages[1]);
+    send_page(limit_pages[2]);
+    host_release_at_reset_exit = 1'b1;
+    fork
+      core_reset(5);
+      begin
+        @(posedge rst_n);
+        @(posedge hclk);
+        bus_single(make_op(1'b0, ADDR_RAW_LIMIT), result, 1'b1);
+        if (result.rdata !== 32'd2200) begin
+          fail($sformatf("RAW_LIMIT reads 0x%08x in the first cycle after rst_n rises", result.rdata));
+        end
+      end
+    join
+    wait_traffic_done(5000, "pages offered as the core leaves reset");
+
+    // Write RAW_LIMIT in the first cycle after the core leaves reset
+    $display("%0.1f ns raw_limit: RAW_LIMIT written in the first cycle after the core leaves reset", $realtime);
+    host_hold = 1'b1;
+    send_page(limit_pages[2]);
+    send_page(limit_pages[0]);
+    host_release_at_reset_exit = 1'b1;
+    fork
+      core_reset(5);
+      begin
+        while (!core_in_reset) begin
+          @(posedge clk);
+        end
+        while (core_in_reset) begin
+          @(posedge clk);
+        end
+        @(posedge hclk);
+        bus_single(make_op(1'b1, ADDR_RAW_LIMIT, 32'd1600), result, 1'b1);
+      end
+    join
+    wait_ctrl_applied("RAW_LIMIT 1600 after a core reset");
+    for (int i = 1; i >= 0; i--) begin
+      send_limit_page(limit_pages[i], i == 1, $sformatf("RAW_LIMIT 1600 after a core reset, LENGTH %0d",
+                                                         limit_page_lengths[i]));
+    end
+    bus_write(ADDR_IRQ_STATUS, 32'h7);
+  endtask
+
+  // Every part in one run, or the part that the test name gives
+  task automatic test_raw_limit(string name);
+    string parts [8] = '{"registers", "boundary", "zero", "high", "change", "fabric_reset", "core_reset",
+                         "first_cycle"};
+    string part;
+    part = (name == "raw_limit") ? "" : name.substr(10, name.len() - 1);
+    start_up();
+    ready_mode = READY_ALWAYS;
+    foreach (parts[i]) begin
+      if (part != "" && part != parts[i]) begin
+        continue;
+      end
+      case (parts[i])
+        "registers": limit_registers();
+        "boundary": limit_boundary();
+        "zero": limit_zero();
+        "high": limit_high();
+        "change": limit_change();
+        "fabric_reset": limit_fabric_reset();
+        "core_reset": limit_core_reset();
+        default: limit_first_cycle();
+      endcase
+      write_limit(RAW_LIMIT_RESET);
+      bus_expect(ADDR_RAW_LIMIT, RAW_LIMIT_RESET, {"RAW_LIMIT restored after ", parts[i]});
+      check_counters({"raw_limit ", parts[i]});
+    end
+  endtask
+
   // Main
 
   initial begin
@@ -2106,6 +2607,8 @@
     page_first_cycle = 0;
     ctrl_possible = 4'b0001;
     ctrl_value = 2'b00;
+    limit_possible = '{RAW_LIMIT_RESET};
+    limit_value = RAW_LIMIT_RESET;
     ctrl_writes = 0;
     ctrl_written = 1'b0;
     fabric_resets = 0;
@@ -2153,6 +2656,10 @@
       "short_reset": test_short_reset();
       "fabric_reset": test_fabric_reset();
       "registers": test_registers();
+      "raw_limit", "raw_limit_registers", "raw_limit_boundary", "raw_limit_zero", "raw_limit_high",
+      "raw_limit_change", "raw_limit_fabric_reset", "raw_limit_core_reset", "raw_limit_first_cycle": begin
+        test_raw_limit(test_name);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
