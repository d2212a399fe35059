// Reset synchronizer: asserts at once, releases two clock edges after the source
module reset_sync (
  input  logic clk,
  input  logic source_n,
  output logic reset_n
);

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (source_n),
    .d     (1'b1),
    .q     (reset_n)
  );

endmodule
