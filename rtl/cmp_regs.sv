// AHB-Lite register slave

module cmp_regs (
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
  output logic [1:0]   ctrl_word,
  input  logic         ctrl_pending,
  input  logic         core_in_reset,
  input  logic [160:0] stats_word,
  input  logic         stats_capture
);

  localparam logic [31:0] BLOCK_ID = 32'h4F434D50;

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] IRQ_STATUS = 4'd3;
  localparam logic [3:0] IRQ_ENABLE = 4'd4;
  localparam logic [3:0] PAGES_IN = 4'd5;
  localparam logic [3:0] PAGES_OUT = 4'd6;
  localparam logic [3:0] RAW_PAGES = 4'd7;
  localparam logic [3:0] FRAMING_ERRORS = 4'd8;
  localparam logic [3:0] BYTES_OUT = 4'd9;

  logic        transfer;
  logic        mapped;
  logic        accepted;
  logic        rejected;

  logic        read_phase;
  logic        write_phase;
  logic [3:0]  phase_index;
  logic        read_previous;

  logic [1:0]  ctrl;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [1:0]  previous_ctrl;
  logic [2:0]  previous_irq_status;
  logic [2:0]  previous_irq_enable;

  logic [31:0] pages_out_last;
  logic [31:0] framing_errors_last;
  logic        snapshot_seen;
  logic        core_in_reset_last;

  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [2:0]  cause;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;

  // Decode the address phase
  assign transfer = hsel && hready && htrans[1];
  assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && haddr[5:2] <= BYTES_OUT;
  assign accepted = transfer && mapped && hsize == 3'd2;
  assign rejected = transfer && !accepted;

  // Register the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      phase_index <= '0;
      read_previous <= 1'b0;
    end else begin
      read_phase <= accepted && !hwrite;
      write_phase <= accepted && hwrite;
      phase_index <= haddr[5:2];
      read_previous <= accepted && !hwrite && write_phase && haddr[5:2] == phase_index;
    end
  end

  // Answer with ERROR over two cycles
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= !rejected;
      hresp <= rejected || !hreadyout;
    end
  end

  // Write at the end of the data phase
  assign write_ctrl = write_phase && phase_index == CTRL;
  assign write_irq_status = write_phase && phase_index == IRQ_STATUS;
  assign write_irq_enable = write_phase && phase_index == IRQ_ENABLE;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl <= '0;
    end else if (write_ctrl) begin
      ctrl <= hwdata[1:0];
    end
  end

  assign ctrl_word = ctrl;

  // Find new interrupt causes
  // A snapshot repeats its word after either side's reset, so only a changed, nonzero count is news.
  assign cause[0] = stats_capture && snapshot_seen && stats_word[63:32] != pages_out_last && stats_word[63:32] != 32'd0;
  assign cause[1] = stats_capture && snapshot_seen && stats_word[127:96] != framing_errors_last && stats_word[127:96] != 32'd0;
  assign cause[2] = core_in_reset && !core_in_reset_last;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pages_out_last <= '0;
      framing_errors_last <= '0;
      snapshot_seen <= 1'b0;
    end else begin
      pages_out_last <= stats_word[63:32];
      framing_errors_last <= stats_word[127:96];
      if (stats_capture) begin
        snapshot_seen <= 1'b1;
      end
    end
  end

  // Start high so that a core reset already under way when the fabric reset ends raises no cause
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_in_reset_last <= 1'b1;
    end else begin
      core_in_reset_last <= core_in_reset;
    end
  end

  // Let a new cause win over a clear
  assign irq_status_next = (irq_status & ~(write_irq_status ? hwdata[2:0] : 3'd0)) | cause;
  assign irq_enable_next = write_irq_enable ? hwdata[2:0] : irq_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Keep the values before a write
  // A read whose address phase meets the data phase of a write to the same register
  // must return the value from before that write.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      previous_ctrl <= '0;
      previous_irq_status <= '0;
      previous_irq_enable <= '0;
    end else begin
      previous_ctrl <= ctrl;
      previous_irq_status <= irq_status;
      previous_irq_enable <= irq_enable;
    end
  end

  // Drive read data from the registered address
  always_comb begin
    hrdata = '0;
    if (read_phase) begin
      case (phase_index)
        ID:             hrdata = BLOCK_ID;
        CTRL:           hrdata[1:0] = read_previous ? previous_ctrl : ctrl;
        STATUS:         hrdata[2:0] = {stats_word[160], ctrl_pending, core_in_reset};
        IRQ_STATUS:     hrdata[2:0] = read_previous ? previous_irq_status : irq_status;
        IRQ_ENABLE:     hrdata[2:0] = read_previous ? previous_irq_enable : irq_enable;
        PAGES_IN:       hrdata = stats_word[31:0];
        PAGES_OUT:      hrdata = stats_word[63:32];
        RAW_PAGES:      hrdata = stats_word[95:64];
        FRAMING_ERRORS: hrdata = stats_word[127:96];
        BYTES_OUT:      hrdata = stats_word[159:128];
        default:        hrdata = '0;
      endcase
    end
  end

endmodule
