// Word crossing with a toggle handshake

module cmp_word_cdc #(
  parameter int WIDTH = 1,
  parameter int SETTLE = 15
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_word,
  output logic             src_pending,
  output logic             src_dst_in_reset,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_word,
  output logic             dst_valid,
  output logic             dst_capture
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             resend;
  logic             acknowledge_sync;
  logic             valid_sync;
  logic             dst_reset_sync;
  logic             idle;
  logic             changed;
  logic             start;
  logic [3:0]       settle_count;

  logic             request_sync;
  logic             acknowledge;
  logic             dst_in_reset;
  logic             arrived;

  // Bring the destination state back to the source
  cmp_sync u_acknowledge_sync (
    .clk      (src_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  cmp_sync u_valid_sync (
    .clk      (src_clk),
    .data_in  (dst_valid),
    .data_out (valid_sync)
  );

  cmp_sync u_dst_reset_sync (
    .clk      (src_clk),
    .data_in  (dst_in_reset),
    .data_out (dst_reset_sync)
  );

  // Decide when to send
  assign idle = request == acknowledge_sync;
  assign changed = held != src_word;
  assign start = idle && (resend || !valid_sync || changed);

  // Launch a transfer
  // The held word is never reset and changes only while the handshake is idle, so the destination
  // can never capture it mid-change. The toggle is cleared only while both sides are in reset.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      if (settle_count == 4'(SETTLE)) begin
        request <= 1'b0;
      end
      resend <= 1'b1;
    end else if (start) begin
      held <= src_word;
      request <= !request;
      resend <= 1'b0;
    end
  end

  // Count source cycles with both sides in reset
  always_ff @(posedge src_clk) begin
    if (src_rst && dst_reset_sync) begin
      if (settle_count != 4'(SETTLE)) begin
        settle_count <= settle_count + 4'd1;
      end
    end else begin
      settle_count <= '0;
    end
  end

  assign src_pending = resend || !valid_sync || !idle || changed;
  assign src_dst_in_reset = dst_reset_sync;

  // Synchronize the toggle
  cmp_sync u_request_sync (
    .clk      (dst_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign arrived = request_sync != acknowledge;

  // Capture the held word
  // The acknowledge follows the toggle in reset too, which absorbs transfers while the
  // destination is held.
  always_ff @(posedge dst_clk) begin
    dst_in_reset <= dst_rst;
    acknowledge <= request_sync;
    if (dst_rst) begin
      dst_word <= '0;
      dst_valid <= 1'b0;
      dst_capture <= 1'b0;
    end else begin
      dst_capture <= arrived;
      if (arrived) begin
        dst_word <= held;
        dst_valid <= 1'b1;
      end
    end
  end

endmodule
