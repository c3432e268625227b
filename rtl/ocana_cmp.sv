// Ocana-CMP page compressor

module ocana_cmp #(
  parameter int DICT_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst;
  logic         fabric_rst;

  logic [1:0]   ctrl_word;
  logic         ctrl_valid;
  logic [1:0]   fabric_ctrl_word;
  logic         ctrl_pending;
  logic         core_in_reset;

  logic         lane0_in_free;
  logic         lane0_in_write;
  logic [7:0]   lane0_in_address;
  logic [127:0] lane0_in_data;
  logic         lane0_in_last;
  logic         lane0_in_framing;
  logic         lane0_in_force_raw;
  logic         lane0_out_valid;
  logic         lane0_out_raw;
  logic [12:0]  lane0_out_length;
  logic [31:0]  lane0_out_crc;
  logic         lane0_out_framing;
  logic         lane0_out_read;
  logic [7:0]   lane0_out_address;
  logic [127:0] lane0_out_data;
  logic         lane0_out_done;
  logic         lane0_busy;

  logic         lane1_in_free;
  logic         lane1_in_write;
  logic [7:0]   lane1_in_address;
  logic [127:0] lane1_in_data;
  logic         lane1_in_last;
  logic         lane1_in_framing;
  logic         lane1_in_force_raw;
  logic         lane1_out_valid;
  logic         lane1_out_raw;
  logic [12:0]  lane1_out_length;
  logic [31:0]  lane1_out_crc;
  logic         lane1_out_framing;
  logic         lane1_out_read;
  logic [7:0]   lane1_out_address;
  logic [127:0] lane1_out_data;
  logic         lane1_out_done;
  logic         lane1_busy;

  logic         page_in;
  logic         page_in_framing;
  logic         page_sent;
  logic         page_sent_raw;
  logic [12:0]  page_sent_length;
  logic         distributor_busy;
  logic         gather_busy;
  logic         core_busy;

  logic [160:0] stats_word;
  logic [160:0] fabric_stats_word;
  logic         stats_capture;

  // Synchronize the core reset
  cmp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign fabric_rst = !hresetn;

  // Frame pages and deal them to the lanes
  cmp_distributor u_distributor (
    .clk                (clk),
    .rst                (rst),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .ctrl_word          (ctrl_word),
    .ctrl_valid         (ctrl_valid),
    .lane0_in_free      (lane0_in_free),
    .lane0_in_write     (lane0_in_write),
    .lane0_in_address   (lane0_in_address),
    .lane0_in_data      (lane0_in_data),
    .lane0_in_last      (lane0_in_last),
    .lane0_in_framing   (lane0_in_framing),
    .lane0_in_force_raw (lane0_in_force_raw),
    .lane1_in_free      (lane1_in_free),
    .lane1_in_write     (lane1_in_write),
    .lane1_in_address   (lane1_in_address),
    .lane1_in_data      (lane1_in_data),
    .lane1_in_last      (lane1_in_last),
    .lane1_in_framing   (lane1_in_framing),
    .lane1_in_force_raw (lane1_in_force_raw),
    .page_in            (page_in),
    .page_in_framing    (page_in_framing),
    .busy               (distributor_busy)
  );

  // Code pages in two lanes
  cmp_lane #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_lane0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_free      (lane0_in_free),
    .in_write     (lane0_in_write),
    .in_address   (lane0_in_address),
    .in_data      (lane0_in_data),
    .in_last      (lane0_in_last),
    .in_framing   (lane0_in_framing),
    .in_force_raw (lane0_in_force_raw),
    .out_valid    (lane0_out_valid),
    .out_raw      (lane0_out_raw),
    .out_length   (lane0_out_length),
    .out_crc      (lane0_out_crc),
    .out_framing  (lane0_out_framing),
    .out_read     (lane0_out_read),
    .out_address  (lane0_out_address),
    .out_data     (lane0_out_data),
    .out_done     (lane0_out_done),
    .busy         (lane0_busy)
  );

  cmp_lane #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_lane1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_free      (lane1_in_free),
    .in_write     (lane1_in_write),
    .in_address   (lane1_in_address),
    .in_data      (lane1_in_data),
    .in_last      (lane1_in_last),
    .in_framing   (lane1_in_framing),
    .in_force_raw (lane1_in_force_raw),
    .out_valid    (lane1_out_valid),
    .out_raw      (lane1_out_raw),
    .out_length   (lane1_out_length),
    .out_crc      (lane1_out_crc),
    .out_framing  (lane1_out_framing),
    .out_read     (lane1_out_read),
    .out_address  (lane1_out_address),
    .out_data     (lane1_out_data),
    .out_done     (lane1_out_done),
    .busy         (lane1_busy)
  );

  // Send page packets in arrival order
  cmp_gather u_gather (
    .clk               (clk),
    .rst               (rst),
    .lane0_out_valid   (lane0_out_valid),
    .lane0_out_raw     (lane0_out_raw),
    .lane0_out_length  (lane0_out_length),
    .lane0_out_crc     (lane0_out_crc),
    .lane0_out_framing (lane0_out_framing),
    .lane0_out_read    (lane0_out_read),
    .lane0_out_address (lane0_out_address),
    .lane0_out_data    (lane0_out_data),
    .lane0_out_done    (lane0_out_done),
    .lane1_out_valid   (lane1_out_valid),
    .lane1_out_raw     (lane1_out_raw),
    .lane1_out_length  (lane1_out_length),
    .lane1_out_crc     (lane1_out_crc),
    .lane1_out_framing (lane1_out_framing),
    .lane1_out_read    (lane1_out_read),
    .lane1_out_address (lane1_out_address),
    .lane1_out_data    (lane1_out_data),
    .lane1_out_done    (lane1_out_done),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .page_sent         (page_sent),
    .page_sent_raw     (page_sent_raw),
    .page_sent_length  (page_sent_length),
    .busy              (gather_busy)
  );

  // Count pages and bytes
  assign core_busy = distributor_busy || lane0_busy || lane1_busy || gather_busy;

  cmp_stats u_stats (
    .clk              (clk),
    .rst              (rst),
    .page_in          (page_in),
    .page_in_framing  (page_in_framing),
    .page_sent        (page_sent),
    .page_sent_raw    (page_sent_raw),
    .page_sent_length (page_sent_length),
    .busy             (core_busy),
    .stats_word       (stats_word)
  );

  // Cross CTRL into the core
  cmp_word_cdc #(
    .WIDTH (2)
  ) u_ctrl_cdc (
    .src_clk          (hclk),
    .src_rst          (fabric_rst),
    .src_word         (fabric_ctrl_word),
    .src_pending      (ctrl_pending),
    .src_dst_in_reset (core_in_reset),
    .dst_clk          (clk),
    .dst_rst          (rst),
    .dst_word         (ctrl_word),
    .dst_valid        (ctrl_valid),
    .dst_capture      ()
  );

  // Cross the counter snapshot to the fabric
  cmp_word_cdc #(
    .WIDTH (161)
  ) u_stat_cdc (
    .src_clk          (clk),
    .src_rst          (rst),
    .src_word         (stats_word),
    .src_pending      (),
    .src_dst_in_reset (),
    .dst_clk          (hclk),
    .dst_rst          (fabric_rst),
    .dst_word         (fabric_stats_word),
    .dst_valid        (),
    .dst_capture      (stats_capture)
  );

  // Serve the AHB-Lite registers
  cmp_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .ctrl_word     (fabric_ctrl_word),
    .ctrl_pending  (ctrl_pending),
    .core_in_reset (core_in_reset),
    .stats_word    (fabric_stats_word),
    .stats_capture (stats_capture)
  );

  // Tie off the scan outputs, which the layout flow stitches
  assign scan_out = 8'h00;

endmodule
