// Lowest flagged location

module cmp_first_match #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]   flags,
  input  logic [4*WIDTH-1:0] masks,
  output logic               found,
  output logic [5:0]         location,
  output logic [3:0]         mask
);

  localparam int LEVELS = 6;
  localparam int SIZE = 64;

  logic [SIZE-1:0]   padded_flags;
  logic [4*SIZE-1:0] padded_masks;

  assign padded_flags = SIZE'(flags);
  assign padded_masks = (4 * SIZE)'(masks);

  // Pair neighbours level by level, the lower one first
  logic       node_found    [LEVELS + 1][SIZE];
  logic [5:0] node_location [LEVELS + 1][SIZE];
  logic [3:0] node_mask     [LEVELS + 1][SIZE];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int n = 0; n < SIZE; n++) begin
        node_found[level][n] = 1'b0;
        node_location[level][n] = '0;
        node_mask[level][n] = '0;
      end
    end
    for (int n = 0; n < SIZE; n++) begin
      node_found[0][n] = padded_flags[n];
      node_location[0][n] = 6'(n);
      node_mask[0][n] = padded_masks[4 * n +: 4];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < (SIZE >> level); n++) begin
        node_found[level][n] = node_found[level - 1][2 * n] | node_found[level - 1][2 * n + 1];
        if (node_found[level - 1][2 * n]) begin
          node_location[level][n] = node_location[level - 1][2 * n];
          node_mask[level][n] = node_mask[level - 1][2 * n];
        end else begin
          node_location[level][n] = node_location[level - 1][2 * n + 1];
          node_mask[level][n] = node_mask[level - 1][2 * n + 1];
        end
      end
    end
  end

  assign found = node_found[LEVELS][0];
  assign location = node_location[LEVELS][0];
  assign mask = node_mask[LEVELS][0];

endmodule
