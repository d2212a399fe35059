// Ring-domain registers: identification, core reset, run requests and static settings
module ring_regs (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [15:0] cb_cfg
);

  logic store;

  assign store = access & write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      run <= '0;
      modulus <= 14'd10692;
      offset <= '0;
      age_limit <= 14'd4096;
      cb_cfg <= '0;
    end else if (store) begin
      case (address)
        8'h01: core_reset <= write_data[0];
        8'h02: run <= write_data[5:0];
        8'h03: modulus <= write_data[13:0];
        8'h04: offset <= write_data[13:0];
        8'h05: age_limit <= write_data[13:0];
        8'h06: cb_cfg <= write_data;
        default: ;
      endcase
    end
  end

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
