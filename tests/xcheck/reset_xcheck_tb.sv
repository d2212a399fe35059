// No control or data output of the chip is unknown once the resets have been applied
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CLK_HALF = 4.15835;
  localparam realtime RING_HALF = 50.0;
  localparam realtime TCK_HALF = 50.0;
  localparam realtime RESET_LENGTH = 600.0;
  localparam realtime RUN_LENGTH = 2000.0;
  localparam realtime SETTLE = 1000.0;

  wire [35:0] disc;
  wire [15:0] ro_data;
  wire        ro_valid;
  wire        ro_clk;
  wire        ring_out;
  wire        tdo;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic trst_n;

  wire clk_pad = clk;
  wire rst_n_pad = rst_n;
  wire bunch_rst_pad = 1'b0;
  wire test_mode_pad = 1'b0;
  wire ring_clk_pad = ring_clk;
  wire ring_in_pad = 1'b0;
  wire tck_pad = tck;
  wire tms_pad = 1'b1;
  wire tdi_pad = 1'b0;
  wire trst_n_pad = trst_n;

  assign disc = '0;

  katydid_top dut (
    .disc      (disc),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_clk    (ro_clk),
    .clk       (clk_pad),
    .rst_n     (rst_n_pad),
    .bunch_rst (bunch_rst_pad),
    .test_mode (test_mode_pad),
    .ring_clk  (ring_clk_pad),
    .ring_in   (ring_in_pad),
    .ring_out  (ring_out),
    .tck       (tck_pad),
    .tms       (tms_pad),
    .tdi       (tdi_pad),
    .trst_n    (trst_n_pad),
    .tdo       (tdo)
  );

  // Clocks run from the start, so reset is applied with every clock toggling
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #13.0;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    #29.0;
    forever #(TCK_HALF) tck = ~tck;
  end

  int first_seen [string];
  int samples;
  int unknowns;
  int ro_clk_rises = 0;

  // The forwarded clock must run, so the check cannot pass on a stopped design
  always @(posedge ro_clk) begin
    if (rst_n) begin
      ro_clk_rises++;
    end
  end

  // Outputs under check, by name. tdo may be high-impedance but never unknown.
  typedef struct {
    string name;
    logic  unknown;
  } probe_t;

  function automatic int check_outputs(realtime now, string phase);
    probe_t probes[$];
    int found;
    probes.push_back('{"ro_valid", $isunknown(ro_valid)});
    probes.push_back('{"ro_clk", $isunknown(ro_clk)});
    probes.push_back('{"ro_data", $isunknown(ro_data)});
    probes.push_back('{"ring_out", $isunknown(ring_out)});
    probes.push_back('{"tdo", tdo === 1'bx});
    probes.push_back('{"tdo enable", $isunknown(dut.u_pad_tdo.c2p_en)});
    probes.push_back('{"tdo value", $isunknown(dut.u_pad_tdo.c2p)});
    probes.push_back('{"cb_rst_n", $isunknown(dut.u_corner.cb_rst_n)});
    probes.push_back('{"cb_cal_pulse", $isunknown(dut.u_corner.cb_cal_pulse)});
    probes.push_back('{"cb_cfg", $isunknown(dut.u_corner.cb_cfg)});
    found = 0;
    foreach (probes[i]) begin
      if (probes[i].unknown) begin
        if (!first_seen.exists(probes[i].name)) begin
          $display("unknown %s at %0.1f ns (%s)", probes[i].name, now, phase);
          first_seen[probes[i].name] = 1;
        end
        found++;
      end
    end
    return found;
  endfunction

  // Resets start unknown, like the pads at power-up, and fall at once
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    samples = 0;
    unknowns = 0;

    // Late in reset: asynchronous resets must already hold the outputs
    #(RESET_LENGTH - 40.0);
    repeat (2) begin
      @(negedge clk);
      unknowns += check_outputs($realtime, "in reset");
      samples++;
    end
    #(RESET_LENGTH - $realtime);
    rst_n = 1'b1;
    trst_n = 1'b1;

    // After release, at every falling clk edge once the synchronizers have let go
    #(SETTLE);
    while ($realtime < RESET_LENGTH + RUN_LENGTH) begin
      @(negedge clk);
      unknowns += check_outputs($realtime, "after reset");
      samples++;
    end

    $display("ro_valid %b ro_clk %b ro_data %h ring_out %b tdo %b (enable %b) cb_rst_n %b cb_cal_pulse %b cb_cfg %h",
             ro_valid, ro_clk, ro_data, ring_out, tdo, dut.u_pad_tdo.c2p_en, dut.u_corner.cb_rst_n,
             dut.u_corner.cb_cal_pulse, dut.u_corner.cb_cfg);
    if (unknowns == 0 && samples > 0 && ro_clk_rises >= 100) begin
      $display("XCHECK PASS: %0d samples, no output unknown, ro_clk rose %0d times", samples, ro_clk_rises);
    end else begin
      $error("XCHECK FAIL: %0d unknown outputs in %0d samples, ro_clk rose %0d times", unknowns, samples, ro_clk_rises);
    end
    $finish;
  end

endmodule
