// Behavioural model of the corner block, for simulation only.
//
// Each transition of a discriminator is time-stamped in simulation time. At every clk edge the
// first transition of each discriminator in the cycle just ended becomes a fine code,
// floor(32 * (t - e_c) / (e_(c+1) - e_c)), shown on cb_* for the whole next cycle; later
// transitions in the same cycle are lost, as in the block's hit latches.
`timescale 1ns / 1ps

module tdc_corner #(
  parameter int LOCK_CYCLES = 8
) (
  input  logic         clk,
  input  logic [35:0]  disc,
  input  logic [15:0]  cb_cfg,
  input  logic         cb_rst_n,
  input  logic         cb_cal_pulse,
  output logic [179:0] cb_fine,
  output logic [35:0]  cb_pol,
  output logic [35:0]  cb_valid,
  output logic         cb_lock
);

  localparam int DISCS = 36;

  // transitions not yet assigned to a closed cycle
  realtime pending_at [DISCS][$];
  logic    pending_rising [DISCS][$];

  realtime cycle_start;
  bit      cycle_known;
  int      clocks_seen;
  logic [15:0] cfg_stored;

  initial begin
    cb_fine = '0;
    cb_pol = '0;
    cb_valid = '0;
    cb_lock = 1'b0;
    cfg_stored = '0;
    cycle_known = 0;
    clocks_seen = 0;
  end

  // time stamps
  for (genvar d = 0; d < DISCS; d++) begin : g_disc
    always @(disc[d]) begin
      pending_at[d].push_back($realtime);
      pending_rising[d].push_back(disc[d] === 1'b1);
    end
  end

  // A transition stamped at the same time as the edge belongs to the new cycle, whichever
  // process runs first, so the split is made by time and not by event order.
  always @(posedge clk) begin
    realtime cycle_end;
    realtime at;
    logic rising;
    int code;
    logic [179:0] fine_next;
    logic [35:0] pol_next;
    logic [35:0] valid_next;
    cycle_end = $realtime;
    fine_next = '0;
    pol_next = '0;
    valid_next = '0;
    for (int d = 0; d < DISCS; d++) begin
      // Read and delete rather than pop_front: Verilator 5.046 returned 0 from pop_front here.
      while (pending_at[d].size() > 0 && pending_at[d][0] < cycle_end) begin
        at = pending_at[d][0];
        pending_at[d].delete(0);
        rising = pending_rising[d][0];
        pending_rising[d].delete(0);
        if (cycle_known && !valid_next[d] && at >= cycle_start) begin
          code = int'($floor(32.0 * (at - cycle_start) / (cycle_end - cycle_start)));
          if (code > 31) code = 31;
          if (code < 0) code = 0;
          fine_next[5*d +: 5] = 5'(code);
          pol_next[d] = rising;
          valid_next[d] = 1'b1;
        end
      end
    end
    // nothing reported in reset
    if (!cb_rst_n) begin
      fine_next = '0;
      pol_next = '0;
      valid_next = '0;
    end
    cb_fine <= fine_next;
    cb_pol <= pol_next;
    cb_valid <= valid_next;

    cycle_start = cycle_end;
    cycle_known = 1;

    // lock and configuration
    if (!cb_rst_n) clocks_seen = 0;
    else if (clocks_seen < LOCK_CYCLES) clocks_seen++;
    cb_lock <= (clocks_seen >= LOCK_CYCLES);
    cfg_stored <= cb_rst_n ? cb_cfg : '0;
  end

endmodule
