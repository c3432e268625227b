// Page CRC-32

module cmp_crc32 (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] data,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  output logic [31:0] crc,
  output logic        done
);

  logic [31:0] remainder;
  logic [31:0] remainder_next;

  // Fold in one tuple, byte 0 first and each byte from bit 0
  always_comb begin
    logic feedback;
    remainder_next = first ? 32'hFFFF_FFFF : remainder;
    for (int position = 0; position < 32; position++) begin
      feedback = remainder_next[0] ^ data[position];
      remainder_next = {1'b0, remainder_next[31:1]} ^ ({32{feedback}} & 32'hEDB8_8320);
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      remainder <= remainder_next;
    end
  end

  // Flag the final value for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= valid & last;
    end
  end

  assign crc = ~remainder;

endmodule
