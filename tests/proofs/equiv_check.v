// Paired signal check

// Replace each pairing of the two copies by the original's value and an assertion that the
// mutant's value is the same, so that both copies go on from one shared state.
(* techmap_celltype = "$equiv" *)
module equiv_check (
  input  A,
  input  B,
  output Y
);

  assign Y = A;

  always @* assert (A == B);

endmodule
