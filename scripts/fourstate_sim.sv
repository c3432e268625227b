// Four-state reset testbench

`timescale 1ns/1ps

`ifndef FOURSTATE_DESIGN
`define FOURSTATE_DESIGN ocana_cmp
`endif

module fourstate_tb;
  import cmp_model_pkg::*;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_HCLK_CYCLES = 40;

  // The core's reset rises at the second clk edge after rst_n falls, and its
  // flops take their reset values at the third. The slave takes hresetn at the
  // first hclk edge. Outputs are checked from the edge after each.
  localparam int CORE_ACTED_EDGES = 4;
  localparam int FABRIC_ACTED_EDGES = 2;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam bit [31:0] ID_VALUE = 32'h4F434D50;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire  [7:0]   scan_out;

  `FOURSTATE_DESIGN u_design (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast), .m_axis_tuser(m_axis_tuser),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  assign hready = hreadyout;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Unknown control outputs, counted at every edge of their own clock
  int core_edges;
  int fabric_edges;
  int core_checked;
  int fabric_checked;
  int unknown;
  bit core_reset_seen;
  bit fabric_reset_seen;

  function automatic void report_unknown(string name, string domain);
    if (unknown < 10) begin
      $display("FOURSTATE unknown %s at %.3f ns (%s)", name, $realtime, domain);
    end
    unknown++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) core_reset_seen = 1'b1;
    if (core_reset_seen) core_edges++;
    if (core_edges >= CORE_ACTED_EDGES) begin
      core_checked++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", "clk");
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", "clk");
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", "clk");
      if ($isunknown(m_axis_tuser)) report_unknown("m_axis_tuser", "clk");
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) fabric_reset_seen = 1'b1;
    if (fabric_reset_seen) fabric_edges++;
    if (fabric_edges >= FABRIC_ACTED_EDGES) begin
      fabric_checked++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", "hclk");
      if ($isunknown(hresp)) report_unknown("hresp", "hclk");
      if ($isunknown(irq)) report_unknown("irq", "hclk");
    end
  end

  // Output beats, in order
  logic [127:0] received [$];
  logic received_last [$];
  logic received_user [$];

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      received.push_back(m_axis_tdata);
      received_last.push_back(m_axis_tlast);
      received_user.push_back(m_axis_tuser);
    end
  end

  int errors;

  function automatic void fail(string text);
    if (errors < 10) $display("FOURSTATE error: %s", text);
    errors++;
  endfunction

  // Build a page that mixes full, partial and missed tuples
  function automatic void fill_page(cmp_page page);
    for (int i = 0; i < PAGE_TUPLES; i++) begin
      bit [31:0] value;
      value = {8'(i % 5), 8'(i % 7), 8'h41 + 8'(i % 3), 8'h42};
      if (i % 29 == 0) value = 32'(i * 32'h9E3779B1);
      page.set_tuple(i, value);
    end
  endfunction

  task automatic read_register(input bit [11:0] address, output bit [31:0] value);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1) @(posedge hclk);
    value = hrdata;
  endtask

  initial begin
    cmp_page page;
    beat_t abort_beat;
    bit [31:0] id_value;
    int beats;
    int waited;

    $display("FOURSTATE both resets low from an all-unknown state");

    // Apply both resets together from time 0
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("FOURSTATE both resets released after %0d hclk cycles at %.3f ns", RESET_HCLK_CYCLES, $realtime);

    // Read the identifier over AHB-Lite
    read_register(12'h000, id_value);
    if (id_value !== ID_VALUE) fail($sformatf("ID reads %h", id_value));
    $display("FOURSTATE ID register read as %h", id_value);

    // Send one page once the input stream takes it
    page = new();
    fill_page(page);
    page.encode();
    page.choose(1'b0);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < WATCHDOG_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) fail("s_axis_tready never rose after reset");
    beats = 0;
    while (beats < PAGE_BEATS && waited < WATCHDOG_CYCLES) begin
      #(DRIVE_DELAY);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = page.beat[beats];
      s_axis_tlast = beats == PAGE_BEATS - 1;
      @(posedge clk);
      waited++;
      if (s_axis_tready === 1'b1) beats++;
    end
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    $display("FOURSTATE page of %0d beats sent by %.3f ns, %0d code bits expected", beats, $realtime, page.code_bits);

    // Wait for the abort beat and the page's packet
    while (received.size() < 2 + page.payload_beats() && waited < WATCHDOG_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (received.size() < 2 + page.payload_beats()) begin
      fail($sformatf("%0d output beats after %0d cycles, %0d expected", received.size(), waited,
                     2 + page.payload_beats()));
    end else begin
      abort_beat = header_beat(0, 1'b0, 1'b0, 1'b1, 16'd0, 32'd0);
      if (received[0] !== abort_beat || received_last[0] !== 1'b1 || received_user[0] !== 1'b1) begin
        fail($sformatf("first beat %h last %b user %b is not the abort beat", received[0], received_last[0],
                       received_user[0]));
      end
      if (received[1] !== page.header(16'd0)) begin
        fail($sformatf("header %h, expected %h", received[1], page.header(16'd0)));
      end
      for (int k = 0; k <= page.payload_beats(); k++) begin
        if (received_user[1 + k] !== 1'b0) fail($sformatf("m_axis_tuser high on beat %0d of the packet", k));
        if (received_last[1 + k] !== (k == page.payload_beats())) begin
          fail($sformatf("m_axis_tlast %b on beat %0d of the packet", received_last[1 + k], k));
        end
        if (k > 0 && received[1 + k] !== page.payload(k - 1)) begin
          fail($sformatf("payload beat %0d is %h, expected %h", k - 1, received[1 + k], page.payload(k - 1)));
        end
      end
    end

    // Keep checking for a few cycles after the packet
    repeat (64) @(posedge hclk);
    if (core_checked == 0 || fabric_checked == 0) fail("no cycle was checked");

    if (unknown == 0 && errors == 0) begin
      $display("FOURSTATE PASS: %0d clk and %0d hclk cycles checked after reset acted, no unknown control output; page of %0d bytes (%s) passed with %0d payload beats",
               core_checked, fabric_checked, page.length, page.raw ? "raw" : "coded", page.payload_beats());
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control outputs in %0d clk and %0d hclk cycles, %0d other errors",
               unknown, core_checked, fabric_checked, errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
