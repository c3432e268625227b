// Move-to-front dictionary

module cmp_dictionary #(
  parameter int DICT_DEPTH = 64
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [31:0]             tuple,
  input  logic                    tuple_valid,
  input  logic                    tuple_last,
  input  logic                    tuple_slot,
  output logic [4*DICT_DEPTH-1:0] match_mask,
  output logic [31:0]             match_tuple,
  output logic                    match_valid,
  output logic                    match_last,
  output logic                    match_slot
);

  localparam int GROUPS = (DICT_DEPTH + 15) / 16;
  localparam int PREFIX_LEVELS = 6;

  // Tuple register T, one copy for every 16 entries
  // The copies are equal on purpose: each drives only its own group, and
  // synthesis is told to keep them.
  logic [31:0] search_tuple  [GROUPS];
  logic        search_valid  [GROUPS];
  logic        search_preset [GROUPS];
  logic        search_slot;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      search_tuple[group] <= tuple;
      if (rst) begin
        search_valid[group] <= 1'b0;
        search_preset[group] <= 1'b0;
      end else begin
        search_valid[group] <= tuple_valid;
        search_preset[group] <= tuple_valid & tuple_last;
      end
    end
    search_slot <= tuple_slot;
  end

  // Reset and the last tuple of a page both load the preset
  logic [GROUPS-1:0] reload;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      reload[group] = rst | search_preset[group];
    end
  end

  // Compare T with every entry
  logic [31:0]           entry [DICT_DEPTH];
  logic [3:0]            byte_match [DICT_DEPTH];
  logic [DICT_DEPTH-1:0] full_hit;

  always_comb begin
    for (int i = 0; i < DICT_DEPTH; i++) begin
      for (int k = 0; k < 4; k++) begin
        byte_match[i][k] = search_tuple[i / 16][8 * k +: 8] == entry[i][8 * k +: 8];
      end
      full_hit[i] = &byte_match[i];
    end
  end

  // Find full hits at lower locations with a log-depth prefix OR
  logic [DICT_DEPTH-1:0] prefix [PREFIX_LEVELS + 1];
  logic [DICT_DEPTH-1:0] hit_before;

  always_comb begin
    prefix[0] = full_hit;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
    end
    hit_before = prefix[PREFIX_LEVELS] << 1;
  end

  // Open the gate of every entry that moves or reloads
  logic [DICT_DEPTH-1:0] entry_load;

  always_comb begin
    for (int i = 0; i < DICT_DEPTH; i++) begin
      entry_load[i] = reload[i / 16] | (search_valid[i / 16] & !hit_before[i]);
    end
  end

  // Entries on their own gated clocks
  for (genvar i = 0; i < DICT_DEPTH; i++) begin : gen_entry
    localparam int GROUP = i / 16;
    localparam logic [31:0] PRESET = {4{i[7:0]}};

    logic        gated_clk;
    logic [31:0] shift_in;
    logic [31:0] value;

    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (i == 0) begin : gen_front
      assign shift_in = search_tuple[0];
    end else begin : gen_shift
      assign shift_in = entry[i - 1];
    end

    always_ff @(posedge gated_clk) begin
      value <= reload[GROUP] ? PRESET : shift_in;
    end

    assign entry[i] = value;
  end

  // Register the byte matches for the coder (S)
  always_ff @(posedge clk) begin
    for (int i = 0; i < DICT_DEPTH; i++) begin
      match_mask[4 * i +: 4] <= byte_match[i];
    end
    match_tuple <= search_tuple[0];
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= search_valid[0];
    end
    match_last <= search_preset[0];
    match_slot <= search_slot;
  end

endmodule
