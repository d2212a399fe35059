// Scan vectors played back on the chip netlist from the pads, or recorded with +record
`timescale 1ns / 1ps

module scan_vectors_tb;

  localparam realtime HALF = 25.0;
  localparam realtime STROBE = 1.0;
  localparam int CHAINS = 8;
  localparam int SCAN_IN_PAD = 9;
  localparam int SCAN_ENABLE_PAD = 17;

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
  logic        test_mode_drive = 1'b0;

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

  function automatic string level(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "Z";
      default: return "X";
    endcase
  endfunction

  function automatic logic pin(byte character, string where);
    if (character == "0") begin
      return 1'b0;
    end
    if (character == "1") begin
      return 1'b1;
    end
    $fatal(1, "%s: '%c' is not an input level", where, character);
  endfunction

  string vector_file;
  string record_file;
  int    record;
  int    rows;
  int    compared;
  int    mismatches;
  int    chain_compared [CHAINS];
  int    chain_mismatches [CHAINS];

  initial begin
    int    file;
    int    fields;
    string line;
    string lines[$];
    int    rst_n_value;
    int    test_mode_value;
    string clk_value;
    int    scan_enable_value;
    string scan_in;
    string expected;
    string phase;
    string seen;
    string where;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors given");
    end
    record = 0;
    if ($value$plusargs("record=%s", record_file)) begin
      record = $fopen(record_file, "w");
      if (record == 0) begin
        $fatal(1, "cannot write %s", record_file);
      end
    end

    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1 && line[0] != "#") begin
        lines.push_back(line);
      end
    end
    $fclose(file);
    if (lines.size() == 0) begin
      $fatal(1, "%s holds no rows", vector_file);
    end

    compared = 0;
    mismatches = 0;
    for (int k = 0; k < CHAINS; k++) begin
      chain_compared[k] = 0;
      chain_mismatches[k] = 0;
    end

    foreach (lines[row]) begin
      where = $sformatf("%s row %0d", vector_file, row + 1);
      fields = $sscanf(lines[row], "%d %d %s %d %s %s %s", rst_n_value, test_mode_value, clk_value,
                       scan_enable_value, scan_in, expected, phase);
      if (fields != 7 || clk_value != "P" || scan_in.len() != CHAINS || expected.len() != CHAINS) begin
        $fatal(1, "%s: cannot read '%s'", where, lines[row]);
      end

      // Low half: inputs change with the falling edge
      clk_drive = 1'b0;
      rst_n_drive = rst_n_value[0];
      test_mode_drive = test_mode_value[0];
      disc_drive[SCAN_ENABLE_PAD] = scan_enable_value[0];
      for (int k = 0; k < CHAINS; k++) begin
        disc_drive[SCAN_IN_PAD + k] = pin(scan_in[k], where);
      end
      #(HALF - STROBE);

      // Strobe just before the rising edge
      seen = "";
      for (int k = 0; k < CHAINS; k++) begin
        seen = {seen, level(ro_data[k])};
        if (expected[k] == "X") begin
          continue;
        end
        if (expected[k] != "0" && expected[k] != "1") begin
          $fatal(1, "%s: '%c' is not an expected level", where, expected[k]);
        end
        compared++;
        chain_compared[k]++;
        if (seen[k] != expected[k]) begin
          if (mismatches < 10) begin
            $display("row %0d (%s): scan-out %0d is %s, expected %s", row + 1, phase, k, seen.substr(k, k),
                     expected.substr(k, k));
          end
          mismatches++;
          chain_mismatches[k]++;
        end
      end
      if (record != 0) begin
        $fdisplay(record, "%s", seen);
      end
      #(STROBE);

      // High half
      clk_drive = 1'b1;
      #(HALF);
    end
    clk_drive = 1'b0;
    rows = lines.size();
    if (record != 0) begin
      $fclose(record);
    end

    // Results
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d bits compared, %0d wrong", k, chain_compared[k], chain_mismatches[k]);
    end
    $display("%0d rows, %0d bits compared, %0d mismatches", rows, compared, mismatches);
    if (record != 0) begin
      $display("SCAN VECTORS RECORDED: %0d rows to %s", rows, record_file);
    end else if (mismatches == 0 && compared > 0) begin
      $display("SCAN VECTORS PASS: %0d rows, %0d bits compared", rows, compared);
    end else begin
      $error("SCAN VECTORS FAIL: %0d of %0d bits wrong", mismatches, compared);
    end
    $finish;
  end

endmodule
