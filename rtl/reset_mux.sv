// Test-mode reset bypass on one kit cell. Synthesis otherwise folds the bypass into the
// synchronizer's source logic, and the raw reset then reaches the flops' reset pins through
// gates that case analysis on test_mode cannot close.
module reset_mux (
  input  logic synced_n,
  input  logic pad_n,
  input  logic test_mode,
  output logic reset_n
);

  sg13g2_mux2_2 u_cell (
    .A0 (synced_n),
    .A1 (pad_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
