// Invariants of the original design

// Page flow inside a lane
// A page's last tuple travels as a token from the reader to the packer's done pulse. While it
// travels, its slot is being coded, no other token is in flight, and the reader has either
// stopped or started the other slot a few cycles before.
module lane_invariants;

  localparam logic [2:0] INPUT_CODE = 3'd3;
  localparam logic [2:0] INPUT_HOLD = 3'd4;
  localparam logic [1:0] OUTPUT_WRITE = 2'd1;
  localparam logic [1:0] OUTPUT_SEND = 2'd2;
  localparam int STAGES = 9;

  logic [1:0] coding;
  logic [STAGES-1:0] token;
  logic [STAGES-1:0] token_slot;

  for (genvar j = 0; j < 2; j++) begin : gen_slot
    assign coding[j] = u_control.input_state[j] == INPUT_CODE && u_control.output_state[j] == OUTPUT_WRITE;
  end

  // Tokens from the reader (stage 0) to the done pulse (stage 8)
  assign token[0] = u_reader.fetch_valid && u_reader.fetch_last;
  assign token[1] = u_reader.tuple_valid && u_reader.tuple_last;
  assign token[2] = u_dictionary.search_preset[0];
  assign token[3] = u_dictionary.match_valid && u_dictionary.match_last;
  assign token[4] = u_coder.pick_valid && u_coder.pick_last;
  assign token[5] = u_coder.code_valid && u_coder.code_last;
  assign token[6] = u_packer.shift_valid && u_packer.shift_last;
  assign token[7] = u_packer.flush_pending;
  assign token[8] = u_packer.done;

  assign token_slot[0] = u_reader.fetch_slot;
  assign token_slot[1] = u_reader.tuple_slot;
  assign token_slot[2] = u_dictionary.search_slot;
  assign token_slot[3] = u_dictionary.match_slot;
  assign token_slot[4] = u_coder.pick_slot;
  assign token_slot[5] = u_coder.code_slot;
  assign token_slot[6] = u_packer.shift_slot;
  assign token_slot[7] = u_packer.write_slot;
  assign token_slot[8] = u_packer.write_slot;

  always_comb begin
    // Check the reader against the buffer states
    if (u_reader.running) begin
      assert (coding[u_reader.slot]);
      assert (u_control.next_slot != u_reader.slot);
    end

    // Check each token
    assert ($countones(token) <= 1);
    for (int stage = 0; stage < STAGES; stage++) begin
      if (token[stage]) begin
        assert (coding[token_slot[stage]]);
        assert (!u_reader.running || (u_reader.slot != token_slot[stage] && u_reader.count <= 10'(stage + 1)));
      end
    end

    // Check the pairs of buffer states
    for (int j = 0; j < 2; j++) begin
      assert ((u_control.input_state[j] == INPUT_CODE) == (u_control.output_state[j] == OUTPUT_WRITE));
      if (u_control.input_state[j] == INPUT_HOLD) begin
        assert (u_control.output_state[j] == OUTPUT_SEND);
      end
    end
  end

endmodule

// Packets in the gather
// From the last read of a lane's page until two cycles after its out_done pulse, the lane is
// owed that pulse, its last beat is in flight until then, and the head page that it sends
// stays in place.
module gather_invariants;

  logic [1:0] lane_out_valid;
  logic [1:0] pulse_pending;
  logic [2:0] requests;
  logic [2:0] last_beats [2];

  assign lane_out_valid = {cmp_gather.lane1_out_valid, cmp_gather.lane0_out_valid};

  // Count the reads on their way from the lanes
  always_comb begin
    requests = 3'd0;
    for (int stage = 0; stage < 3; stage++) begin
      requests += 3'(cmp_gather.read_tag[stage] != 2'b00 || cmp_gather.header_tag[stage] != 2'b00 ||
                     cmp_gather.abort_tag[stage]);
    end
  end

  // Count the last beats of each lane on their way out
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      last_beats[lane] = 3'(cmp_gather.beat_valid && cmp_gather.beat_last && !cmp_gather.beat_user &&
                            cmp_gather.beat_lane == 1'(lane));
      for (int index = 0; index < 4; index++) begin
        last_beats[lane] += 3'({1'b0, 2'(index) - cmp_gather.read_pointer} < cmp_gather.entries &&
                               cmp_gather.entry_last[index] && !cmp_gather.entry_user[index] &&
                               cmp_gather.entry_lane[index] == 1'(lane));
      end
      for (int stage = 0; stage < 3; stage++) begin
        last_beats[lane] += 3'(cmp_gather.last_tag[stage] && cmp_gather.read_tag[stage][lane]);
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign pulse_pending[lane] = cmp_gather.owed[lane] && !cmp_gather.done_seen[lane] && !cmp_gather.done[lane];
  end

  always_comb begin
    // Check the packet in progress
    if (cmp_gather.sending) begin
      assert (!cmp_gather.owed[cmp_gather.turn]);
      assert (lane_out_valid[cmp_gather.turn]);
      assert (cmp_gather.final_address == cmp_gather.head_final_address);
    end
    if (cmp_gather.abort_pending) begin
      assert (!cmp_gather.sending && cmp_gather.slots == 3'd0 && !cmp_gather.beat_valid);
      assert (cmp_gather.owed == 2'b00 && cmp_gather.done == 2'b00 && cmp_gather.done_seen == 2'b00);
    end
    for (int stage = 0; stage < 3; stage++) begin
      assert ($countones({cmp_gather.read_tag[stage], cmp_gather.header_tag[stage],
                          cmp_gather.abort_tag[stage]}) <= 1);
      if (cmp_gather.last_tag[stage]) begin
        assert (cmp_gather.abort_tag[stage] || cmp_gather.read_tag[stage] != 2'b00);
      end
    end
    assert (cmp_gather.write_pointer == cmp_gather.read_pointer + cmp_gather.entries[1:0]);
    assert (cmp_gather.slots <= 3'd4);
    assert (4'(cmp_gather.slots) == 4'(cmp_gather.entries) + 4'(requests));

    for (int lane = 0; lane < 2; lane++) begin
      // Check the out_done pulse of each lane
      if (cmp_gather.done[lane]) begin
        assert (cmp_gather.owed[lane]);
        assert (!cmp_gather.done_seen[lane]);
      end
      if (cmp_gather.owed[lane] && !cmp_gather.done_seen[lane]) begin
        assert (lane_out_valid[lane]);
      end

      // Check that at most one last beat of the lane is in flight, and that its pulse is owed
      if (last_beats[lane] != 3'd0) begin
        assert (last_beats[lane] == 3'd1);
        assert (pulse_pending[lane]);
      end
    end
  end

endmodule

// Page fills from the distributor
// A buffer in FILL belongs to the page that the distributor is writing, or has just written.
module fill_invariants;

  localparam logic [2:0] INPUT_FREE = 3'd0;
  localparam logic [2:0] INPUT_FILL = 3'd1;

  logic [2:0] state0 [2];
  logic [2:0] state1 [2];
  logic [1:0] write;
  logic [1:0] fill_slot;
  logic [1:0] mid_page;
  logic [1:0] fill_free;

  for (genvar j = 0; j < 2; j++) begin : gen_slot
    assign state0[j] = u_lane0.u_control.input_state[j];
    assign state1[j] = u_lane1.u_control.input_state[j];
  end
  assign write = {u_distributor.write1, u_distributor.write0};
  assign fill_slot = {u_lane1.u_control.fill_slot, u_lane0.u_control.fill_slot};
  assign fill_free[0] = state0[fill_slot[0]] == INPUT_FREE || state0[fill_slot[0]] == INPUT_FILL;
  assign fill_free[1] = state1[fill_slot[1]] == INPUT_FREE || state1[fill_slot[1]] == INPUT_FILL;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign mid_page[lane] = u_distributor.turn == 1'(lane) && !u_distributor.dropping && u_distributor.beat != 8'd0;
  end

  always_comb begin
    // Check the framing state
    assert (!(u_distributor.padding && u_distributor.dropping));
    if (u_distributor.padding) begin
      assert (u_distributor.beat != 8'd0);
    end
    if (u_distributor.dropping) begin
      assert (u_distributor.beat == 8'd0);
    end
    if (u_distributor.ready && u_distributor.at_boundary) begin
      assert (fill_free[u_distributor.turn]);
    end

    for (int lane = 0; lane < 2; lane++) begin
      // Check the writes in flight
      if (write[lane]) begin
        assert (fill_free[lane]);
        if (u_distributor.last) begin
          assert (u_distributor.turn != 1'(lane) && u_distributor.beat == 8'd0 && !u_distributor.padding);
        end else begin
          assert (mid_page[lane]);
        end
      end
      if (mid_page[lane]) begin
        assert (fill_free[lane]);
      end

      // Check each buffer in FILL
      for (int j = 0; j < 2; j++) begin
        if ((lane == 0 ? state0[j] : state1[j]) == INPUT_FILL) begin
          assert (fill_slot[lane] == 1'(j));
          assert (mid_page[lane] || (write[lane] && u_distributor.last));
        end
      end
    end
  end

endmodule

bind cmp_lane lane_invariants u_lane_invariants ();
bind cmp_gather gather_invariants u_gather_invariants ();
bind ocana_cmp fill_invariants u_fill_invariants ();
