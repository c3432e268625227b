// Output page gather

module cmp_gather (
  input  logic         clk,
  input  logic         rst,

  input  logic         lane0_out_valid,
  input  logic         lane0_out_raw,
  input  logic [12:0]  lane0_out_length,
  input  logic [31:0]  lane0_out_crc,
  input  logic         lane0_out_framing,
  output logic         lane0_out_read,
  output logic [7:0]   lane0_out_address,
  input  logic [127:0] lane0_out_data,
  output logic         lane0_out_done,

  input  logic         lane1_out_valid,
  input  logic         lane1_out_raw,
  input  logic [12:0]  lane1_out_length,
  input  logic [31:0]  lane1_out_crc,
  input  logic         lane1_out_framing,
  output logic         lane1_out_read,
  output logic [7:0]   lane1_out_address,
  input  logic [127:0] lane1_out_data,
  output logic         lane1_out_done,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  output logic         page_sent,
  output logic         page_sent_raw,
  output logic [12:0]  page_sent_length,
  output logic         busy
);

  localparam int DEPTH = 4;
  localparam logic [12:0] PAGE_BYTES = 13'd4096;
  localparam logic [127:0] ABORT_WORD = 128'h1 << 18;

  logic         abort_pending;
  logic         turn;
  logic         sending;
  logic [7:0]   read_address;
  logic [7:0]   final_address;
  logic [1:0]   owed;
  logic [1:0]   done;
  logic [1:0]   done_seen;
  logic [2:0]   slots;
  logic [15:0]  sequence_number;

  logic [1:0]   read_tag [3];
  logic [1:0]   header_tag [3];
  logic         abort_tag [3];
  logic         last_tag [3];

  logic [127:0] entry_data [DEPTH];
  logic         entry_last [DEPTH];
  logic         entry_user [DEPTH];
  logic         entry_lane [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   entries;

  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_user;
  logic         beat_lane;

  logic [12:0]  lane0_bytes;
  logic [12:0]  lane1_bytes;
  logic [7:0]   lane0_final_address;
  logic [7:0]   lane1_final_address;

  logic         head_valid;
  logic [7:0]   head_final_address;
  logic         output_load;
  logic         fifo_ready;
  logic         pop;
  logic         room;
  logic         issue_abort;
  logic         issue_header;
  logic         issue_read;
  logic         issue;
  logic [7:0]   next_address;
  logic         read_final;

  logic         header_lane;
  logic         header_write;
  logic [127:0] header_word;
  logic         entry_write;
  logic [127:0] entry_in;

  logic         taken;
  logic         packet_done;

  // Size each head page, a raw page being always a full page
  assign lane0_bytes = lane0_out_raw ? PAGE_BYTES : lane0_out_length;
  assign lane1_bytes = lane1_out_raw ? PAGE_BYTES : lane1_out_length;

  // Find the last payload beat, ceil(bytes / 16) - 1, where 4,096 bytes wraps to 255
  assign lane0_final_address = lane0_bytes[11:4] - {7'd0, lane0_bytes[3:0] == 4'd0};
  assign lane1_final_address = lane1_bytes[11:4] - {7'd0, lane1_bytes[3:0] == 4'd0};

  // Look at the lane whose turn it is
  // A lane is owed an out_done from the moment its last read is issued until two cycles after
  // the pulse, so its old head page is never taken twice.
  assign head_valid = turn ? lane1_out_valid && !owed[1] : lane0_out_valid && !owed[0];
  assign head_final_address = turn ? lane1_final_address : lane0_final_address;

  // Count a slot for every beat in the FIFO or on its way from a lane
  assign output_load = !beat_valid || m_axis_tready;
  assign fifo_ready = entries != 3'd0;
  assign pop = output_load && fifo_ready;
  assign room = slots != DEPTH[2:0] || pop;

  // Pick the next beat to request
  assign issue_abort = room && abort_pending;
  assign issue_header = room && !abort_pending && !sending && head_valid;
  assign issue_read = room && sending;
  assign issue = issue_abort || issue_header || issue_read;
  assign next_address = read_address + 8'd1;
  assign read_final = next_address == final_address;

  // Step through the packet of the head page
  // The read address is set to 255 at the header so that the first read wraps to beat 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b1;
      turn <= 1'b0;
      sending <= 1'b0;
      read_address <= 8'd0;
      final_address <= 8'd0;
      slots <= 3'd0;
    end else begin
      slots <= slots + {2'd0, issue} - {2'd0, pop};
      if (issue_abort) begin
        abort_pending <= 1'b0;
      end
      if (issue_header) begin
        sending <= 1'b1;
        read_address <= 8'd255;
        final_address <= head_final_address;
      end
      if (issue_read) begin
        read_address <= next_address;
        if (read_final) begin
          sending <= 1'b0;
          turn <= !turn;
        end
      end
    end
  end

  // Track pages that wait for out_done
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 2'b00;
      done_seen <= 2'b00;
    end else begin
      done_seen <= done;
      owed[0] <= (owed[0] && !done_seen[0]) || (issue_read && read_final && !turn);
      owed[1] <= (owed[1] && !done_seen[1]) || (issue_read && read_final && turn);
    end
  end

  // Carry each request alongside the two-cycle lane read
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_tag[stage] <= 2'b00;
        header_tag[stage] <= 2'b00;
        abort_tag[stage] <= 1'b0;
        last_tag[stage] <= 1'b0;
      end
    end else begin
      read_tag[0] <= {issue_read && turn, issue_read && !turn};
      header_tag[0] <= {issue_header && turn, issue_header && !turn};
      abort_tag[0] <= issue_abort;
      last_tag[0] <= issue_abort || (issue_read && read_final);
      for (int stage = 1; stage < 3; stage++) begin
        read_tag[stage] <= read_tag[stage - 1];
        header_tag[stage] <= header_tag[stage - 1];
        abort_tag[stage] <= abort_tag[stage - 1];
        last_tag[stage] <= last_tag[stage - 1];
      end
    end
  end

  // Build the header from the lane fields, which hold until out_done
  assign header_lane = header_tag[2][1];
  assign header_write = header_tag[2] != 2'b00;
  always_comb begin
    header_word = '0;
    header_word[12:0] = header_lane ? lane1_bytes : lane0_bytes;
    header_word[16] = header_lane ? lane1_out_raw : lane0_out_raw;
    header_word[17] = header_lane ? lane1_out_framing : lane0_out_framing;
    header_word[47:32] = sequence_number;
    header_word[95:64] = header_lane ? lane1_out_crc : lane0_out_crc;
  end

  // Select what enters the FIFO
  assign entry_write = header_write || read_tag[2] != 2'b00 || abort_tag[2];
  assign entry_in = ({128{read_tag[2][0]}} & lane0_out_data) | ({128{read_tag[2][1]}} & lane1_out_data) | ({128{header_write}} & header_word) | ({128{abort_tag[2]}} & ABORT_WORD);

  // Number the page packets
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'd0;
    end else if (header_write) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Write and read the FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_data[index] <= '0;
        entry_last[index] <= 1'b0;
        entry_user[index] <= 1'b0;
        entry_lane[index] <= 1'b0;
      end
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      entries <= 3'd0;
    end else begin
      if (entry_write) begin
        entry_data[write_pointer] <= entry_in;
        entry_last[write_pointer] <= last_tag[2];
        entry_user[write_pointer] <= abort_tag[2];
        entry_lane[write_pointer] <= read_tag[2][1] || header_lane;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entries <= entries + {2'd0, entry_write} - {2'd0, pop};
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
      beat_lane <= 1'b0;
    end else if (output_load) begin
      beat_valid <= fifo_ready;
      if (fifo_ready) begin
        beat_data <= entry_data[read_pointer];
        beat_last <= entry_last[read_pointer];
        beat_user <= entry_user[read_pointer];
        beat_lane <= entry_lane[read_pointer];
      end
    end
  end

  // Release the page once its last beat is taken
  assign taken = beat_valid && m_axis_tready;
  assign packet_done = taken && beat_last && !beat_user;
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 2'b00;
      page_sent_raw <= 1'b0;
      page_sent_length <= 13'd0;
    end else begin
      done[0] <= packet_done && !beat_lane;
      done[1] <= packet_done && beat_lane;
      if (packet_done) begin
        page_sent_raw <= beat_lane ? lane1_out_raw : lane0_out_raw;
        page_sent_length <= beat_lane ? lane1_bytes : lane0_bytes;
      end
    end
  end

  assign lane0_out_read = read_tag[0][0];
  assign lane1_out_read = read_tag[0][1];
  assign lane0_out_address = read_address;
  assign lane1_out_address = read_address;
  assign lane0_out_done = done[0];
  assign lane1_out_done = done[1];

  // Drop the valid in the first cycle of a core reset too, before the output register clears
  assign m_axis_tdata = beat_data;
  assign m_axis_tvalid = beat_valid && !rst;
  assign m_axis_tlast = beat_last;
  assign m_axis_tuser = beat_user;

  assign page_sent = done[0] || done[1];
  assign busy = sending || owed != 2'b00;

endmodule
