// Core reset synchronizer

module cmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  cmp_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // Bypass the synchronizer in test so the tester owns the reset
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
