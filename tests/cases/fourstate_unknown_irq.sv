// Design with an interrupt left unknown

module fourstate_unknown_irq (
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

  logic design_irq;
  logic stale_cause;

  ocana_cmp u_design (
    .irq(design_irq),
    .*
  );

  // Set only by a write to an unused address, and never reset
  always_ff @(posedge hclk) begin
    if (hsel && hwrite && haddr == 12'hFFC) begin
      stale_cause <= 1'b0;
    end
  end

  assign irq = design_irq | stale_cause;

endmodule
