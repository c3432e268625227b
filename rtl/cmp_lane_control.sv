// Lane buffer control

module cmp_lane_control (
  input  logic        clk,
  input  logic        rst,
  output logic        in_free,
  input  logic        in_write,
  input  logic        in_last,
  input  logic        in_framing,
  input  logic        in_force_raw,
  output logic        fill_slot,
  output logic [1:0]  force_raw,
  input  logic        reader_ready,
  output logic        page_start,
  output logic        start_slot,
  input  logic        tuple_slot,
  input  logic        crc_done,
  input  logic [31:0] crc,
  input  logic        page_done,
  input  logic        done_slot,
  input  logic        done_over,
  input  logic [12:0] done_length,
  output logic        out_valid,
  output logic        out_raw,
  output logic [12:0] out_length,
  output logic [31:0] out_crc,
  output logic        out_framing,
  output logic        head_slot,
  input  logic        out_done,
  output logic        busy
);

  // Buffer states
  localparam logic [2:0] INPUT_FREE = 3'd0;
  localparam logic [2:0] INPUT_FILL = 3'd1;
  localparam logic [2:0] INPUT_FULL = 3'd2;
  localparam logic [2:0] INPUT_CODE = 3'd3;
  localparam logic [2:0] INPUT_HOLD = 3'd4;

  localparam logic [1:0] OUTPUT_FREE = 2'd0;
  localparam logic [1:0] OUTPUT_WRITE = 2'd1;
  localparam logic [1:0] OUTPUT_SEND = 2'd2;

  // Slot j pairs input buffer j with output buffer j, because pages are
  // filled, coded and sent in one order and so alternate in both.
  logic [2:0] input_state [2];
  logic [1:0] output_state [2];
  logic       next_slot;

  // Page start
  assign page_start = reader_ready & (input_state[next_slot] == INPUT_FULL) & (output_state[next_slot] == OUTPUT_FREE);
  assign start_slot = next_slot;

  // Slot events
  logic [1:0] fill_begin;
  logic [1:0] fill_end;
  logic [1:0] code_begin;
  logic [1:0] code_end;
  logic [1:0] send_end;
  logic       done_raw;

  assign done_raw = force_raw[done_slot] | done_over;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      fill_begin[j] = in_write & (fill_slot == 1'(j)) & (input_state[j] == INPUT_FREE);
      fill_end[j] = in_write & in_last & (fill_slot == 1'(j));
      code_begin[j] = page_start & (next_slot == 1'(j));
      code_end[j] = page_done & (done_slot == 1'(j));
      send_end[j] = out_done & (head_slot == 1'(j));
    end
  end

  // Buffer state updates
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst) begin
        input_state[j] <= INPUT_FREE;
      end else if (fill_end[j]) begin
        input_state[j] <= INPUT_FULL;
      end else if (fill_begin[j]) begin
        input_state[j] <= INPUT_FILL;
      end else if (code_begin[j]) begin
        input_state[j] <= INPUT_CODE;
      end else if (code_end[j]) begin
        input_state[j] <= done_raw ? INPUT_HOLD : INPUT_FREE;
      end else if (send_end[j] & (input_state[j] == INPUT_HOLD)) begin
        input_state[j] <= INPUT_FREE;
      end

      if (rst) begin
        output_state[j] <= OUTPUT_FREE;
      end else if (code_begin[j]) begin
        output_state[j] <= OUTPUT_WRITE;
      end else if (code_end[j]) begin
        output_state[j] <= OUTPUT_SEND;
      end else if (send_end[j]) begin
        output_state[j] <= OUTPUT_FREE;
      end
    end
  end

  // Slot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      next_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      if (in_write & in_last) begin
        fill_slot <= !fill_slot;
      end
      if (page_start) begin
        next_slot <= !next_slot;
      end
      if (out_done) begin
        head_slot <= !head_slot;
      end
    end
  end

  // Page flags from the fill, kept until the input buffer is free
  logic [1:0] framing;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (fill_end[j]) begin
        framing[j] <= in_framing;
        force_raw[j] <= in_force_raw;
      end
    end
  end

  // Page results, kept with the output buffer until it is sent
  logic        crc_slot;
  logic        result_raw [2];
  logic [12:0] result_length [2];
  logic [31:0] result_crc [2];
  logic        result_framing [2];

  always_ff @(posedge clk) begin
    crc_slot <= tuple_slot;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (crc_done & (crc_slot == 1'(j))) begin
        result_crc[j] <= crc;
      end
      if (code_end[j]) begin
        result_length[j] <= done_raw ? 13'd4096 : done_length;
      end
    end
  end

  // Reset the flags so that the head's flags are never unknown
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst) begin
        result_raw[j] <= 1'b0;
        result_framing[j] <= 1'b0;
      end else if (code_end[j]) begin
        result_raw[j] <= done_raw;
        result_framing[j] <= framing[j];
      end
    end
  end

  // Head page for the gather
  assign out_valid = output_state[head_slot] == OUTPUT_SEND;
  assign out_raw = result_raw[head_slot];
  assign out_length = result_length[head_slot];
  assign out_crc = result_crc[head_slot];
  assign out_framing = result_framing[head_slot];

  // Fill side
  assign in_free = (input_state[fill_slot] == INPUT_FREE) | (input_state[fill_slot] == INPUT_FILL);

  // Any page in the lane
  assign busy = (input_state[0] != INPUT_FREE) | (input_state[1] != INPUT_FREE) | (output_state[0] != OUTPUT_FREE) | (output_state[1] != OUTPUT_FREE);

endmodule
