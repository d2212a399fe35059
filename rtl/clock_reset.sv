// Reset synchronizers for the clk and ring domains, their test-mode bypass and the ring clock mux.
// In test mode every reset of both domains is taken straight from the rst_n pad, because a scan
// shift through a synchronizer or the CORE_RESET flop would otherwise clear the chains.
// Each slice gets its own clk synchronizer, so its reset tree stays inside its band.
module clock_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       core_reset,
  output logic       ring_clock,
  output logic       clk_rst_n,
  output logic [5:0] slice_rst_n,
  output logic       ring_rst_n,
  output logic       cb_rst_n
);

  logic ring_sync_n;
  logic clk_source_n;
  logic clk_sync_n;

  // Ring domain clock
  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // Ring domain reset
  reset_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .source_n (rst_n),
    .reset_n  (ring_sync_n)
  );

  reset_mux u_ring_reset_mux (
    .synced_n  (ring_sync_n),
    .pad_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (ring_rst_n)
  );

  // Clock domain reset, chip reset or CORE_RESET
  assign clk_source_n = test_mode ? rst_n : (rst_n & ~core_reset);

  reset_sync u_clk_reset_sync (
    .clk      (clk),
    .source_n (clk_source_n),
    .reset_n  (clk_sync_n)
  );

  reset_mux u_clk_reset_mux (
    .synced_n  (clk_sync_n),
    .pad_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (clk_rst_n)
  );

  // Slice resets
  // A release that meets a clock edge may free one slice a cycle apart from the rest. Every slice
  // is still stopped then, because TABLE_LOADED is clear after any reset, so nothing is lost.
  for (genvar s = 0; s < 6; s++) begin : g_slice_reset
    logic slice_sync_n;

    reset_sync u_slice_reset_sync (
      .clk      (clk),
      .source_n (clk_source_n),
      .reset_n  (slice_sync_n)
    );

    reset_mux u_reset_mux (
      .synced_n  (slice_sync_n),
      .pad_n     (rst_n),
      .test_mode (test_mode),
      .reset_n   (slice_rst_n[s])
    );
  end

  // Corner block reset
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cb_rst_n <= 1'b0;
    end else begin
      cb_rst_n <= 1'b1;
    end
  end

endmodule
