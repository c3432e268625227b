// Raw limit patch logic

module raw_limit_patch (
  input  logic        hclk,
  input  logic        clk,

  // Block ports
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hready,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [12:0] hwdata,
  input  logic        s_axis_tvalid,
  input  logic        core_reset,

  // Register slave
  input  logic        read_phase_qn,
  input  logic        write_phase_qn,
  input  logic        read_previous_qn,
  input  logic        hreadyout_qn,
  input  logic [3:0]  phase_index_qn,
  input  logic [1:0]  ctrl_qn,
  input  logic        read_phase_d,
  input  logic        write_phase_d,
  input  logic        read_previous_d,
  input  logic        hreadyout_d,
  input  logic        hresp_d,
  input  logic [12:0] hrdata_old,
  output logic        read_phase_next,
  output logic        write_phase_next,
  output logic        read_previous_next,
  output logic        hreadyout_next,
  output logic        hresp_next,
  output logic [12:0] hrdata,

  // Control word crossing
  input  logic        request_qn,
  input  logic        acknowledge_sync_qn,
  input  logic        resend_qn,
  input  logic        valid_sync_qn,
  input  logic [1:0]  held_qn,
  input  logic        request_sync_qn,
  input  logic        acknowledge_qn,
  input  logic [1:0]  held_d,
  input  logic        request_d,
  input  logic        resend_d,
  output logic [1:0]  held_next,
  output logic        request_next,
  output logic        resend_next,

  // Distributor
  input  logic        ready_qn,
  input  logic [7:0]  beat_qn,
  input  logic        padding_qn,
  input  logic        dropping_qn,
  input  logic        write0_qn,
  input  logic        write1_qn,
  input  logic        last_qn,

  // Lanes
  input  logic        lane0_fill_slot_qn,
  input  logic        lane0_write_slot_qn,
  input  logic [12:0] lane0_done_length_qn,
  input  logic        lane0_done_over_qn,
  output logic        lane0_done_over_next_qn,
  input  logic        lane1_fill_slot_qn,
  input  logic        lane1_write_slot_qn,
  input  logic [12:0] lane1_done_length_qn,
  input  logic        lane1_done_over_qn,
  output logic        lane1_done_over_next_qn
);

  localparam logic [11:0] RAW_LIMIT_ADDRESS = 12'h028;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] RAW_LIMIT = 4'd10;
  localparam logic [12:0] RAW_LIMIT_RESET = 13'd4096;

  // New registers
  logic [12:0] regs_raw_limit;
  logic [12:0] regs_previous_raw_limit;
  logic [14:2] ctrl_cdc_held;
  logic [14:2] ctrl_cdc_dst_word;
  logic [12:0] distributor_raw_limit_seen;
  logic [12:0] distributor_raw_limit;
  logic [12:0] lane0_raw_limit [2];
  logic [12:0] lane1_raw_limit [2];

  // Register outputs of release 1.1
  logic        read_phase;
  logic        write_phase;
  logic        read_previous;
  logic        hreadyout;
  logic [3:0]  phase_index;
  logic [1:0]  ctrl;
  logic        request;
  logic        acknowledge_sync;
  logic        resend;
  logic        valid_sync;
  logic [1:0]  held;
  logic        request_sync;
  logic        acknowledge;
  logic        ready;
  logic [7:0]  beat;
  logic        padding;
  logic        dropping;
  logic        write0;
  logic        write1;
  logic        last;
  logic        lane0_fill_slot;
  logic        lane0_write_slot;
  logic [12:0] lane0_done_length;
  logic        lane1_fill_slot;
  logic        lane1_write_slot;
  logic [12:0] lane1_done_length;

  assign read_phase = !read_phase_qn;
  assign write_phase = !write_phase_qn;
  assign read_previous = !read_previous_qn;
  assign hreadyout = !hreadyout_qn;
  assign phase_index = ~phase_index_qn;
  assign ctrl = ~ctrl_qn;
  assign request = !request_qn;
  assign acknowledge_sync = !acknowledge_sync_qn;
  assign resend = !resend_qn;
  assign valid_sync = !valid_sync_qn;
  assign held = ~held_qn;
  assign request_sync = !request_sync_qn;
  assign acknowledge = !acknowledge_qn;
  assign ready = !ready_qn;
  assign beat = ~beat_qn;
  assign padding = !padding_qn;
  assign dropping = !dropping_qn;
  assign write0 = !write0_qn;
  assign write1 = !write1_qn;
  assign last = !last_qn;
  assign lane0_fill_slot = !lane0_fill_slot_qn;
  assign lane0_write_slot = !lane0_write_slot_qn;
  assign lane0_done_length = ~lane0_done_length_qn;
  assign lane1_fill_slot = !lane1_fill_slot_qn;
  assign lane1_write_slot = !lane1_write_slot_qn;
  assign lane1_done_length = ~lane1_done_length_qn;

  // Accept word index 10
  logic fabric_reset;
  logic raw_limit_access;
  logic write_raw_limit;
  logic read_raw_limit;

  assign fabric_reset = !hresetn;
  assign raw_limit_access = hsel && hready && htrans[1] && haddr == RAW_LIMIT_ADDRESS && hsize == 3'd2;
  assign write_raw_limit = write_phase && phase_index == RAW_LIMIT;
  assign read_raw_limit = read_phase && phase_index == RAW_LIMIT;

  assign read_phase_next = read_phase_d || (raw_limit_access && !hwrite && hresetn);
  assign write_phase_next = write_phase_d || (raw_limit_access && hwrite && hresetn);
  assign read_previous_next = read_previous_d || (raw_limit_access && !hwrite && write_phase && phase_index == RAW_LIMIT && hresetn);
  assign hreadyout_next = hreadyout_d || raw_limit_access;
  assign hresp_next = hresp_d && !(raw_limit_access && hreadyout);

  // Keep RAW_LIMIT and its value before a write
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      regs_raw_limit <= RAW_LIMIT_RESET;
    end else if (write_raw_limit) begin
      regs_raw_limit <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      regs_previous_raw_limit <= RAW_LIMIT_RESET;
    end else begin
      regs_previous_raw_limit <= regs_raw_limit;
    end
  end

  // Start a transfer when only the limit has changed
  logic limit_changed;
  logic idle;
  logic start;
  logic start_for_limit;

  assign limit_changed = ctrl_cdc_held != regs_raw_limit;
  assign idle = request == acknowledge_sync;
  assign start = idle && (resend || !valid_sync || held != ctrl || limit_changed);
  assign start_for_limit = !fabric_reset && idle && limit_changed;

  always_ff @(posedge hclk) begin
    if (!fabric_reset && start) begin
      ctrl_cdc_held <= regs_raw_limit;
    end
  end

  assign held_next[0] = start_for_limit ? ctrl[0] : held_d[0];
  assign held_next[1] = start_for_limit ? ctrl[1] : held_d[1];
  assign request_next = start_for_limit ? !request : request_d;
  assign resend_next = start_for_limit ? 1'b0 : resend_d;

  // Return the limit and the pending limit in reads
  always_comb begin
    hrdata = hrdata_old;
    if (read_raw_limit) begin
      hrdata = hrdata_old | (read_previous ? regs_previous_raw_limit : regs_raw_limit);
    end
    if (read_phase && phase_index == STATUS && limit_changed) begin
      hrdata[1] = 1'b1;
    end
  end

  // Capture the limit in the core
  logic arrived;

  assign arrived = request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_cdc_dst_word <= '0;
    end else if (arrived) begin
      ctrl_cdc_dst_word <= ctrl_cdc_held;
    end
  end

  // Take the limit at a page's first beat
  logic first_beat;

  assign first_beat = s_axis_tvalid && ready && beat == 8'd0 && !padding && !dropping;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      distributor_raw_limit_seen <= RAW_LIMIT_RESET;
      distributor_raw_limit <= RAW_LIMIT_RESET;
    end else begin
      distributor_raw_limit_seen <= ctrl_cdc_dst_word;
      if (first_beat) begin
        distributor_raw_limit <= distributor_raw_limit_seen;
      end
    end
  end

  // Keep each slot's limit from the end of its fill
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (write0 && last && lane0_fill_slot == 1'(slot)) begin
        lane0_raw_limit[slot] <= distributor_raw_limit;
      end
      if (write1 && last && lane1_fill_slot == 1'(slot)) begin
        lane1_raw_limit[slot] <= distributor_raw_limit;
      end
    end
  end

  // Send raw a page whose code runs past its slot's limit
  logic lane0_over_limit;
  logic lane1_over_limit;

  assign lane0_over_limit = lane0_done_length > lane0_raw_limit[lane0_write_slot];
  assign lane1_over_limit = lane1_done_length > lane1_raw_limit[lane1_write_slot];
  assign lane0_done_over_next_qn = lane0_done_over_qn && !lane0_over_limit;
  assign lane1_done_over_next_qn = lane1_done_over_qn && !lane1_over_limit;

endmodule
