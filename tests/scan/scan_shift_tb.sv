// Scan shift through every chain of the chip netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 50ns;

  wire [35:0] disc;
  wire [15:0] ro_data;
  wire        ro_valid;
  wire        ro_clk;
  wire        clk;
  wire        rst_n;
  wire        bunch_rst;
  wire        test_mode;
  wire        ring_clk;
  wire        ring_in;
  wire        ring_out;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        trst_n;
  wire        tdo;

  logic [35:0] disc_drive = '0;
  logic        clk_drive = 1'b0;
  logic        rst_n_drive = 1'b0;
  logic        test_mode_drive = 1'b1;

  assign disc = disc_drive;
  assign clk = clk_drive;
  assign rst_n = rst_n_drive;
  assign test_mode = test_mode_drive;
  assign bunch_rst = 1'b0;
  assign ring_clk = 1'b0;
  assign ring_in = 1'b0;
  assign tck = 1'b0;
  assign tms = 1'b1;
  assign tdi = 1'b0;
  assign trst_n = 1'b0;

  katydid_top dut (
    .disc      (disc),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_clk    (ro_clk),
    .clk       (clk),
    .rst_n     (rst_n),
    .bunch_rst (bunch_rst),
    .test_mode (test_mode),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo)
  );

  int length [CHAINS];
  int scan_in [CHAINS];
  int scan_enable;
  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failures;

  // Phases of one chain length each: zeros, ones, random bits, then random bits
  // again to push the third phase out. The zeros sit in every reset synchronizer
  // at once, so the chains survive only if test mode bypasses them.
  function automatic bit pattern(int cycle);
    if (cycle < longest) begin
      return 1'b0;
    end
    if (cycle < 2 * longest) begin
      return 1'b1;
    end
    return 1'($urandom);
  endfunction

  // Bit expected at scan-out k once the edges of cycles 0 to cycle have passed
  task automatic check_outputs(int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      int index;
      index = cycle - length[k] + 1;
      if (index < 0) begin
        continue;
      end
      checked[k]++;
      if (ro_data[k] !== sent[k][index]) begin
        if (wrong[k] == 0) begin
          first_wrong[k] = index;
        end
        wrong[k]++;
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k])) begin
        $fatal(1, "no +length_%0d given", k);
      end
      if (!$value$plusargs($sformatf("scan_in_%0d=%%d", k), scan_in[k])) begin
        $fatal(1, "no +scan_in_%0d given", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
      checked[k] = 0;
      wrong[k] = 0;
    end
    if (!$value$plusargs("scan_enable=%d", scan_enable)) begin
      $fatal(1, "no +scan_enable given");
    end
    cycles = 4 * longest;

    // Reset in test mode with scan enable high
    disc_drive[scan_enable] = 1'b1;
    repeat (4) begin
      #(PERIOD / 2) clk_drive = 1'b1;
      #(PERIOD / 2) clk_drive = 1'b0;
    end
    rst_n_drive = 1'b1;

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      if (cycle > 0) begin
        check_outputs(cycle - 1);
      end
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = pattern(cycle);
        sent[k].push_back(value);
        disc_drive[scan_in[k]] = value;
      end
      #(PERIOD / 4) clk_drive = 1'b1;
      #(PERIOD / 2) clk_drive = 1'b0;
    end
    #(PERIOD / 4);
    check_outputs(cycles - 1);

    // Results
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] < 3 * length[k] || wrong[k] != 0) begin
        failures++;
        $display("scan chain %0d: length %0d, %0d bits checked, %0d wrong, the first at bit %0d",
                 k, length[k], checked[k], wrong[k], first_wrong[k]);
      end else begin
        $display("scan chain %0d: length %0d, %0d bits checked, none wrong", k, length[k], checked[k]);
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
