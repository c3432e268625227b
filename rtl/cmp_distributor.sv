// Input page distributor

module cmp_distributor (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  input  logic [1:0]   ctrl_word,
  input  logic         ctrl_valid,

  input  logic         lane0_in_free,
  output logic         lane0_in_write,
  output logic [7:0]   lane0_in_address,
  output logic [127:0] lane0_in_data,
  output logic         lane0_in_last,
  output logic         lane0_in_framing,
  output logic         lane0_in_force_raw,

  input  logic         lane1_in_free,
  output logic         lane1_in_write,
  output logic [7:0]   lane1_in_address,
  output logic [127:0] lane1_in_data,
  output logic         lane1_in_last,
  output logic         lane1_in_framing,
  output logic         lane1_in_force_raw,

  output logic         page_in,
  output logic         page_in_framing,
  output logic         busy
);

  logic         ready;
  logic [7:0]   beat;
  logic         padding;
  logic         dropping;
  logic         turn;
  logic         force_raw_seen;
  logic         force_raw;

  logic         write0;
  logic         write1;
  logic [7:0]   address;
  logic [127:0] data;
  logic         last;
  logic         framing;

  logic         take;
  logic         at_boundary;
  logic         first_beat;
  logic         page_beat;
  logic         final_beat;
  logic         write_beat;
  logic         page_end;
  logic         short_end;
  logic         drop_end;

  logic         padding_next;
  logic         dropping_next;
  logic         turn_next;
  logic         boundary_next;
  logic         lane_free_next;
  logic         start_allowed;
  logic         ready_next;

  // Classify the beat at the port
  assign take = s_axis_tvalid && ready;
  assign at_boundary = beat == 8'd0 && !padding && !dropping;
  assign first_beat = take && at_boundary;
  assign page_beat = take && !dropping;
  assign final_beat = beat == 8'd255;
  assign write_beat = page_beat || padding;
  assign page_end = write_beat && final_beat;
  assign short_end = page_beat && s_axis_tlast && !final_beat;
  assign drop_end = take && dropping && s_axis_tlast;

  // Work out the framing state after this edge
  assign padding_next = short_end || (padding && !final_beat);
  assign dropping_next = (page_beat && final_beat && !s_axis_tlast) || (dropping && !drop_end);
  assign turn_next = turn ^ page_end;
  assign boundary_next = (at_boundary && !take) || (padding && final_beat) || (page_beat && final_beat && s_axis_tlast) || drop_end;

  // Decide the ready flop one cycle ahead
  // The port beat feeds this decision directly, so that a new page is never taken while PAUSE is set
  // or its lane has no free buffer, and a short page stops the stream from the cycle after its last beat.
  assign lane_free_next = turn_next ? lane1_in_free : lane0_in_free;
  assign start_allowed = ctrl_valid && !ctrl_word[0] && lane_free_next;
  assign ready_next = !padding_next && (!boundary_next || start_allowed);

  // Update the framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat <= 8'd0;
      padding <= 1'b0;
      dropping <= 1'b0;
      turn <= 1'b0;
    end else begin
      ready <= ready_next;
      padding <= padding_next;
      dropping <= dropping_next;
      turn <= turn_next;
      if (write_beat) begin
        beat <= beat + 8'd1;
      end
    end
  end

  // Take FORCE_RAW from the cycle in which the first beat was allowed
  // The ready decision reads CTRL one cycle before the beat is taken, so the page keeps PAUSE and
  // FORCE_RAW from the same CTRL word.
  always_ff @(posedge clk) begin
    if (rst) begin
      force_raw_seen <= 1'b0;
      force_raw <= 1'b0;
    end else begin
      force_raw_seen <= ctrl_word[1];
      if (first_beat) begin
        force_raw <= force_raw_seen;
      end
    end
  end

  // Register the buffer writes
  always_ff @(posedge clk) begin
    if (rst) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
      address <= 8'd0;
      last <= 1'b0;
      framing <= 1'b0;
    end else begin
      write0 <= write_beat && !turn;
      write1 <= write_beat && turn;
      address <= beat;
      last <= page_end;
      framing <= padding || !s_axis_tlast;
    end
  end

  // Capture port data, or zeros while padding
  always_ff @(posedge clk) begin
    if (rst || padding) begin
      data <= '0;
    end else if (ready) begin
      data <= s_axis_tdata;
    end
  end

  // Close the port in the first cycle of a core reset too, before the ready flop clears
  assign s_axis_tready = ready && !rst;

  assign lane0_in_write = write0;
  assign lane0_in_address = address;
  assign lane0_in_data = data;
  assign lane0_in_last = last;
  assign lane0_in_framing = framing;
  assign lane0_in_force_raw = force_raw;

  assign lane1_in_write = write1;
  assign lane1_in_address = address;
  assign lane1_in_data = data;
  assign lane1_in_last = last;
  assign lane1_in_framing = framing;
  assign lane1_in_force_raw = force_raw;

  assign page_in = last;
  assign page_in_framing = framing;
  assign busy = !at_boundary || write0 || write1;

endmodule
