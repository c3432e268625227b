// Mutated registers where they are seen

module mutant_observe;

  localparam logic [2:0] INPUT_FREE = 3'd0;
  localparam logic [2:0] INPUT_FILL = 3'd1;

  // Final beat address, read only while a packet is sent
  (* keep *) logic [7:0] observed_final;

  assign observed_final = u_gather.sending ? u_gather.final_address : 8'd0;

  // Buffer states of lane 1, with FILL taken as FREE
  // The lane treats the two alike but for its busy flag, which the distributor's busy flag covers.
  (* keep *) logic [2:0] observed_lane1_input [2];

  for (genvar j = 0; j < 2; j++) begin : gen_slot
    assign observed_lane1_input[j] = u_lane1.u_control.input_state[j] == INPUT_FILL ? INPUT_FREE :
                                     u_lane1.u_control.input_state[j];
  end

endmodule

bind ocana_cmp mutant_observe u_mutant_observe ();
