// Mutant miter environment

module mutant_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  input  logic          m_axis_tready,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  input  logic [1023:0] buffer_data
);

  // Hold both resets low together for 32 cycles at power-up, and scan_en low throughout
  // Every other input is free, so the proof asks nothing of the stream and bus protocols.
  logic [5:0] power_up = 6'd0;

  always_ff @(posedge clk) begin
    if (power_up != 6'd32) begin
      power_up <= power_up + 6'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    if (power_up != 6'd32) begin
      assume (!rst_n && !hresetn);
    end
  end

  // Compare the original and the mutant
  // The read data of each page buffer is a free input that both copies share. This is sound
  // because the miter also asserts that both copies drive the same buffer pins.
  miter u_miter (
    .clk                             (clk),
    .rst_n                           (rst_n),
    .s_axis_tdata                    (s_axis_tdata),
    .s_axis_tvalid                   (s_axis_tvalid),
    .s_axis_tlast                    (s_axis_tlast),
    .m_axis_tready                   (m_axis_tready),
    .hclk                            (hclk),
    .hresetn                         (hresetn),
    .hsel                            (hsel),
    .haddr                           (haddr),
    .htrans                          (htrans),
    .hwrite                          (hwrite),
    .hsize                           (hsize),
    .hwdata                          (hwdata),
    .hready                          (hready),
    .scan_en                         (scan_en),
    .test_mode                       (test_mode),
    .scan_in                         (scan_in),
    .\u_lane0.u_ibuf0.read_data      (buffer_data[127:0]),
    .\u_lane0.u_ibuf1.read_data      (buffer_data[255:128]),
    .\u_lane0.u_obuf0.read_data      (buffer_data[383:256]),
    .\u_lane0.u_obuf1.read_data      (buffer_data[511:384]),
    .\u_lane1.u_ibuf0.read_data      (buffer_data[639:512]),
    .\u_lane1.u_ibuf1.read_data      (buffer_data[767:640]),
    .\u_lane1.u_obuf0.read_data      (buffer_data[895:768]),
    .\u_lane1.u_obuf1.read_data      (buffer_data[1023:896])
  );

endmodule
