// Best match and code word

module cmp_match_coder #(
  parameter int DICT_DEPTH = 64
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [4*DICT_DEPTH-1:0] match_mask,
  input  logic [31:0]             match_tuple,
  input  logic                    match_valid,
  input  logic                    match_last,
  input  logic                    match_slot,
  output logic [32:0]             code,
  output logic [5:0]              code_length,
  output logic                    code_valid,
  output logic                    code_last,
  output logic                    code_slot
);

  // Sort every entry by its number of matching bytes
  logic [DICT_DEPTH-1:0] full;
  logic [DICT_DEPTH-1:0] three;
  logic [DICT_DEPTH-1:0] two;

  always_comb begin
    logic [3:0] bits;
    logic [2:0] count;
    for (int i = 0; i < DICT_DEPTH; i++) begin
      bits = match_mask[4 * i +: 4];
      count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
      full[i] = count == 3'd4;
      three[i] = count == 3'd3;
      two[i] = count == 3'd2;
    end
  end

  // Encode the full hit, which is unique because entries differ
  logic       full_found;
  logic [5:0] full_location;

  always_comb begin
    full_found = |full;
    full_location = '0;
    for (int i = 0; i < DICT_DEPTH; i++) begin
      full_location = full_location | ({6{full[i]}} & 6'(i));
    end
  end

  // Pick the lowest three-byte and two-byte matches
  logic       three_found;
  logic [5:0] three_location;
  logic [3:0] three_mask;
  logic       two_found;
  logic [5:0] two_location;
  logic [3:0] two_mask;

  cmp_first_match #(
    .WIDTH (DICT_DEPTH)
  ) u_three (
    .flags    (three),
    .masks    (match_mask),
    .found    (three_found),
    .location (three_location),
    .mask     (three_mask)
  );

  cmp_first_match #(
    .WIDTH (DICT_DEPTH)
  ) u_two (
    .flags    (two),
    .masks    (match_mask),
    .found    (two_found),
    .location (two_location),
    .mask     (two_mask)
  );

  // Register the best match (C1)
  logic        pick_hit;
  logic [5:0]  pick_location;
  logic [3:0]  pick_mask;
  logic [31:0] pick_tuple;
  logic        pick_valid;
  logic        pick_last;
  logic        pick_slot;

  always_ff @(posedge clk) begin
    pick_hit <= full_found | three_found | two_found;
    if (full_found) begin
      pick_location <= full_location;
      pick_mask <= 4'b1111;
    end else if (three_found) begin
      pick_location <= three_location;
      pick_mask <= three_mask;
    end else begin
      pick_location <= two_location;
      pick_mask <= two_mask;
    end
    pick_tuple <= match_tuple;
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= match_valid;
    end
    pick_last <= match_last;
    pick_slot <= match_slot;
  end

  // Form the code word, first payload bit in bit 0 (C2)
  // Match type codes are stored with their first bit in bit 0, so they read
  // reversed against the code table.
  logic [6:0]  head;
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [32:0] code_next;
  logic [5:0]  length_next;

  assign head = {pick_location, 1'b0};
  assign byte0 = pick_tuple[7:0];
  assign byte1 = pick_tuple[15:8];
  assign byte2 = pick_tuple[23:16];
  assign byte3 = pick_tuple[31:24];

  always_comb begin
    code_next = {pick_tuple, 1'b1};
    length_next = 6'd33;
    if (pick_hit) begin
      case (pick_mask)
        4'b1111: begin
          code_next = {26'd0, head};
          length_next = 6'd8;
        end
        4'b0111: begin
          code_next = {15'd0, byte3, 3'b001, head};
          length_next = 6'd18;
        end
        4'b1110: begin
          code_next = {14'd0, byte0, 4'b0101, head};
          length_next = 6'd19;
        end
        4'b1011: begin
          code_next = {14'd0, byte2, 4'b1101, head};
          length_next = 6'd19;
        end
        4'b1101: begin
          code_next = {14'd0, byte1, 4'b0011, head};
          length_next = 6'd19;
        end
        4'b0011: begin
          code_next = {5'd0, byte3, byte2, 5'b01011, head};
          length_next = 6'd28;
        end
        4'b0110: begin
          code_next = {5'd0, byte3, byte0, 5'b11011, head};
          length_next = 6'd28;
        end
        4'b1100: begin
          code_next = {5'd0, byte1, byte0, 5'b00111, head};
          length_next = 6'd28;
        end
        4'b0101: begin
          code_next = {5'd0, byte3, byte1, 5'b10111, head};
          length_next = 6'd28;
        end
        4'b1010: begin
          code_next = {5'd0, byte2, byte0, 5'b01111, head};
          length_next = 6'd28;
        end
        default: begin
          code_next = {5'd0, byte2, byte1, 5'b11111, head};
          length_next = 6'd28;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    code <= code_next;
    code_length <= length_next;
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= pick_valid;
    end
    code_last <= pick_last;
    code_slot <= pick_slot;
  end

endmodule
