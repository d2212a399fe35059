// Calibration table macro (256 x 16, one port) with its read register
module sram_cal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic [15:0] read_data
);

  logic [15:0] macro_data;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Clock-to-output of the macro takes most of the cycle, so its data goes
  // straight into this register with no logic in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
