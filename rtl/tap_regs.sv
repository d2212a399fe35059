// TAP data registers: BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS.
// IDCODE and MBIST_STATUS share one shift register, entered at bit 31 or bit 122. A BIST start is
// a request level that stays up until the clk side acknowledges it, so a TAP reset only drops it.
// The per-macro results hold still once busy has fallen and are captured only while the
// synchronized done is set. The shift registers are clocked only in Capture-DR and Shift-DR, and
// their gate keeps its test pin low, so the TAP holds in Pause-DR in test mode as well.
module tap_regs (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tdi,
  input  logic [3:0] instruction,
  input  logic       capture_dr,
  input  logic       shift_dr,
  input  logic       update_dr,
  output logic       dr_tdo,
  output logic       bist_start,
  input  logic       bist_start_ack,
  input  logic       bist_done,
  input  logic       bist_busy,
  input  logic       bist_refused,
  input  logic [1:0] bist_fail [6],
  input  logic [8:0] bist_fail_cal [6],
  input  logic [8:0] bist_fail_queue [6]
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14B54001;

  logic         select_idcode;
  logic         select_control;
  logic         select_status;
  logic         select_bypass;
  logic         done_sync;
  logic         busy_sync;
  logic         refused_sync;
  logic         start_ack_sync;
  logic [11:0]  fail;
  logic [107:0] first_fail;
  logic [122:0] status;
  logic [122:0] data_shift;
  logic         control_shift;
  logic         bypass;
  logic         shift_enable;
  logic         shift_clock;

  assign select_idcode = (instruction == 4'b0001);
  assign select_control = (instruction == 4'b1000);
  assign select_status = (instruction == 4'b1001);
  assign select_bypass = ~select_idcode & ~select_control & ~select_status;

  // Status crossing from clk
  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  sync_2ff u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  sync_2ff u_refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_refused),
    .q     (refused_sync)
  );

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      fail[2*s] = bist_fail[s][0];
      fail[2*s+1] = bist_fail[s][1];
      first_fail[18*s +: 9] = bist_fail_cal[s];
      first_fail[18*s+9 +: 9] = bist_fail_queue[s];
    end
  end

  assign status = {first_fail & {108{done_sync}}, fail & {12{done_sync}}, busy_sync, refused_sync, done_sync};

  // Shift registers
  assign shift_enable = capture_dr | shift_dr;

  clock_gate u_gate_shift (
    .clk         (tck),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clock)
  );

  // IDCODE and MBIST_STATUS
  always_ff @(posedge shift_clock or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (capture_dr && select_status) begin
      data_shift <= status;
    end else if (capture_dr) begin
      data_shift <= {91'd0, IDCODE_VALUE};
    end else if (select_idcode) begin
      data_shift <= {91'd0, tdi, data_shift[31:1]};
    end else begin
      data_shift <= {tdi, data_shift[122:1]};
    end
  end

  // MBIST_CTRL
  always_ff @(posedge shift_clock or negedge trst_n) begin
    if (!trst_n) begin
      control_shift <= 1'b0;
    end else if (capture_dr) begin
      control_shift <= 1'b0;
    end else begin
      control_shift <= tdi;
    end
  end

  // Start request, held until the clk side has seen it
  sync_2ff u_start_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_start_ack),
    .q     (start_ack_sync)
  );

  // The request rises on the falling tck edge in Update-DR, the edge at which IEEE 1149.1
  // updates a data register, so trst_n cancels it only before clk has sampled it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (start_ack_sync) begin
      bist_start <= 1'b0;
    end else if (update_dr && select_control && control_shift) begin
      bist_start <= 1'b1;
    end
  end

  // BYPASS
  always_ff @(posedge shift_clock or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
    end else if (capture_dr) begin
      bypass <= 1'b0;
    end else begin
      bypass <= tdi;
    end
  end

  always_comb begin
    if (select_control) begin
      dr_tdo = control_shift;
    end else if (select_bypass) begin
      dr_tdo = bypass;
    end else begin
      dr_tdo = data_shift[0];
    end
  end

endmodule
