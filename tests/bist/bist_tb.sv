// Memory BIST of the chip from its pads: TAP vectors from a file, results decoded from tdo
`timescale 1ns / 1ps

module bist_tb;

  localparam realtime CLK_HALF = 4.15835;
  localparam realtime RING_HALF = 50.0;
  localparam realtime TCK_HALF = 50.0;
  localparam int MACROS = 12;
  localparam int STATUS_BITS = 123;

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

  logic clk_drive = 1'b0;
  logic ring_clk_drive = 1'b0;
  logic tck_drive = 1'b0;
  // Resets idle high until the first row, so that their falling edge reaches every register
  logic rst_n_drive = 1'b1;
  logic trst_n_drive = 1'b1;
  logic tms_drive = 1'b1;
  logic tdi_drive = 1'b0;

  assign disc = '0;
  assign clk = clk_drive;
  assign rst_n = rst_n_drive;
  assign bunch_rst = 1'b0;
  assign test_mode = 1'b0;
  assign ring_clk = ring_clk_drive;
  assign ring_in = 1'b0;
  assign tck = tck_drive;
  assign tms = tms_drive;
  assign tdi = tdi_drive;
  assign trst_n = trst_n_drive;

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

  function automatic string tdo_seen();
    case (tdo)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "Z";
      default: return "X";
    endcase
  endfunction

  // Free-running clocks, asynchronous to TCK
  initial forever #(CLK_HALF) clk_drive = ~clk_drive;

  initial begin
    #13.0;
    forever #(RING_HALF) ring_clk_drive = ~ring_clk_drive;
  end

  string vector_file;
  int    expect_macro;
  int    expect_port;
  int    expect_address;

  int    rows;
  int    compared;
  int    mismatches;
  int    errors;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] busy_status;
  logic [31:0]            idcode;

  // Bits the vector file names on tdo, kept for the decoded report
  task automatic keep_bit(string name, string seen);
    logic value;
    int open;
    int index;
    string register;
    open = -1;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "[") begin
        open = i;
      end
    end
    if (open < 0) begin
      return;
    end
    value = (seen == "1") ? 1'b1 : (seen == "0") ? 1'b0 : 1'bx;
    register = name.substr(0, open - 1);
    index = name.substr(open + 1, name.len() - 2).atoi();
    if (register == "status") begin
      status[index] = value;
    end else if (register == "busy_status") begin
      busy_status[index] = value;
    end else if (register == "idcode") begin
      idcode[index] = value;
    end
  endtask

  task automatic check(bit condition, string what);
    if (condition) begin
      $display("ok    %s", what);
    end else begin
      $display("MISS  %s", what);
      errors++;
    end
  endtask

  function automatic string macro_name(int m);
    if (m % 2) begin
      return $sformatf("macro %0d (slice %0d queue)", m, m / 2);
    end
    return $sformatf("macro %0d (slice %0d calibration)", m, m / 2);
  endfunction

  // Replay
  initial begin
    int    file;
    int    fields;
    string line;
    int    rst_n_value;
    int    trst_n_value;
    string tck_value;
    int    tms_value;
    int    tdi_value;
    string tdo_expected;
    string name;
    string seen;
    string lines[$];

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors given");
    end
    expect_macro = -1;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    expect_port = 0;
    void'($value$plusargs("expect_port=%d", expect_port));
    expect_address = 0;
    void'($value$plusargs("expect_address=%d", expect_address));

    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    status = 'x;
    busy_status = 'x;
    idcode = 'x;
    rows = 0;
    compared = 0;
    mismatches = 0;
    errors = 0;

    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[0] != "#") begin
        lines.push_back(line);
      end
    end
    $fclose(file);

    foreach (lines[row]) begin
      fields = $sscanf(lines[row], "%d %d %s %d %d %s %s", rst_n_value, trst_n_value, tck_value,
                       tms_value, tdi_value, tdo_expected, name);
      if (fields != 7 || tck_value != "P") begin
        $fatal(1, "%s: cannot read row '%s'", vector_file, lines[row]);
      end

      // Low half: inputs change, tdo follows the falling edge
      tck_drive = 1'b0;
      rst_n_drive = rst_n_value[0];
      trst_n_drive = trst_n_value[0];
      tms_drive = tms_value[0];
      tdi_drive = tdi_value[0];
      #(TCK_HALF - 1.0);
      seen = tdo_seen();
      if (tdo_expected != "X") begin
        compared++;
        if (seen != tdo_expected) begin
          if (mismatches < 10) begin
            $display("row %0d (%s): tdo %s, expected %s", row + 1, name, seen, tdo_expected);
          end
          mismatches++;
        end
      end
      keep_bit(name, seen);
      #1.0;

      // High half
      tck_drive = 1'b1;
      #(TCK_HALF);
    end
    tck_drive = 1'b0;
    rows = lines.size();

    // Decoded results
    $display("%0d rows, tdo compared in %0d, %0d mismatches", rows, compared, mismatches);
    check(mismatches == 0 && compared > 0, "tdo matches the vectors");
    check(idcode === 32'h14B54001, $sformatf("IDCODE %08h", idcode));
    check(busy_status[2:0] === 3'b100, $sformatf("busy while the March runs (done %b, refused %b, busy %b)",
                                                busy_status[0], busy_status[1], busy_status[2]));
    check(status[0] === 1'b1, $sformatf("done %b", status[0]));
    check(status[1] === 1'b0, $sformatf("refused %b", status[1]));
    check(status[2] === 1'b0, $sformatf("busy %b", status[2]));
    for (int m = 0; m < MACROS; m++) begin
      logic       fail;
      logic [8:0] first;
      fail = status[3 + m];
      first = status[15 + 9 * m +: 9];
      if (m == expect_macro) begin
        check(fail === 1'b1 && first === {expect_port[0], expect_address[7:0]},
              $sformatf("%s fails first at port %s address 0x%02h (expected port %s address 0x%02h)",
                        macro_name(m), first[8] ? "B" : "A", first[7:0],
                        expect_port[0] ? "B" : "A", expect_address[7:0]));
      end else begin
        check(fail === 1'b0 && first === 9'd0, $sformatf("%s passes (fail %b, first %03h)", macro_name(m), fail, first));
      end
    end

    if (errors == 0) begin
      $display("BIST PASS: %0d rows, %0d tdo bits compared", rows, compared);
    end else begin
      $display("BIST FAIL: %0d misses", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog expired");
  end

endmodule
