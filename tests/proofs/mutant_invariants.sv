// Invariants of mutant 104

// Check that buffer 0 of lane 1 never enters FILL, as the mutant writes FREE in its place
module mutant104_invariants;

  localparam logic [2:0] INPUT_FILL = 3'd1;

  always_comb begin
    assert (u_lane1.u_control.input_state[0] != INPUT_FILL);
  end

endmodule

bind ocana_cmp mutant104_invariants u_mutant104_invariants ();
