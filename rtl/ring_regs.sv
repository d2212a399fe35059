// Ring-domain registers: identification, core reset, run requests and static settings
module ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        core_reset,
  output logic [5:0]  run,
  output logic [13:0] modulus,
  output logic [13:0] offset,
  output logic [13:0] age_limit,
  output logic [15:0] cb_cfg,
  output logic        settings_toggle
);

  logic store;
  logic in_reset;
  logic modulus_clock;
  logic offset_clock;
  logic age_limit_clock;
  logic cb_cfg_clock;
  logic settings_written;

  assign store = access & write;
  assign in_reset = ~rst_n;

  // Core reset and run requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      run <= '0;
    end else if (store) begin
      case (address)
        8'h01: core_reset <= write_data[0];
        8'h02: run <= write_data[5:0];
        default: ;
      endcase
    end
  end

  // Static settings, each clocked on its own write
  // Each gate is also open in reset, because a simulator applies the reset only at an edge and
  // rst_n may be low from the start. A closed gate would leave these registers without their
  // reset values.
  clock_gate u_gate_modulus (
    .clk         (clk),
    .enable      ((store & (address == 8'h03)) | in_reset),
    .test_enable (test_mode),
    .gated_clk   (modulus_clock)
  );

  always_ff @(posedge modulus_clock or negedge rst_n) begin
    if (!rst_n) begin
      modulus <= 14'd10692;
    end else begin
      modulus <= write_data[13:0];
    end
  end

  clock_gate u_gate_offset (
    .clk         (clk),
    .enable      ((store & (address == 8'h04)) | in_reset),
    .test_enable (test_mode),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= write_data[13:0];
    end
  end

  clock_gate u_gate_age_limit (
    .clk         (clk),
    .enable      ((store & (address == 8'h05)) | in_reset),
    .test_enable (test_mode),
    .gated_clk   (age_limit_clock)
  );

  always_ff @(posedge age_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      age_limit <= 14'd4096;
    end else begin
      age_limit <= write_data[13:0];
    end
  end

  clock_gate u_gate_cb_cfg (
    .clk         (clk),
    .enable      ((store & (address == 8'h06)) | in_reset),
    .test_enable (test_mode),
    .gated_clk   (cb_cfg_clock)
  );

  always_ff @(posedge cb_cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cb_cfg <= '0;
    end else begin
      cb_cfg <= write_data;
    end
  end

  // Static write strobe for the clk side, one cycle after the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_written <= 1'b0;
      settings_toggle <= 1'b0;
    end else begin
      settings_written <= store & (address >= 8'h03) & (address <= 8'h06);
      if (settings_written) begin
        settings_toggle <= ~settings_toggle;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (address)
      8'h00: read_data = 16'h4B54;
      8'h01: read_data = {15'd0, core_reset};
      8'h02: read_data = {10'd0, run};
      8'h03: read_data = {2'd0, modulus};
      8'h04: read_data = {2'd0, offset};
      8'h05: read_data = {2'd0, age_limit};
      8'h06: read_data = cb_cfg;
      default: read_data = 16'd0;
    endcase
  end

endmodule
