// Page and byte counters

module cmp_stats (
  input  logic         clk,
  input  logic         rst,
  input  logic         page_in,
  input  logic         page_in_framing,
  input  logic         page_sent,
  input  logic         page_sent_raw,
  input  logic [12:0]  page_sent_length,
  input  logic         busy,
  output logic [160:0] stats_word
);

  logic [31:0] pages_in;
  logic [31:0] pages_out;
  logic [31:0] raw_pages;
  logic [31:0] framing_errors;
  logic [31:0] bytes_out;
  logic        busy_state;

  // Count input pages
  always_ff @(posedge clk) begin
    if (rst) begin
      pages_in <= '0;
      framing_errors <= '0;
    end else if (page_in) begin
      pages_in <= pages_in + 32'd1;
      if (page_in_framing) begin
        framing_errors <= framing_errors + 32'd1;
      end
    end
  end

  // Count sent packets and their bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      pages_out <= '0;
      raw_pages <= '0;
      bytes_out <= '0;
    end else if (page_sent) begin
      pages_out <= pages_out + 32'd1;
      bytes_out <= bytes_out + {19'd0, page_sent_length};
      if (page_sent_raw) begin
        raw_pages <= raw_pages + 32'd1;
      end
    end
  end

  // Register busy with the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_state <= 1'b0;
    end else begin
      busy_state <= busy;
    end
  end

  assign stats_word = {busy_state, bytes_out, framing_errors, raw_pages, pages_out, pages_in};

endmodule
