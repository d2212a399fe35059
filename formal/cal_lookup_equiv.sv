// cal_lookup against its mutated copy: every output equal in every step after a reset
module cal_lookup_equiv #(
  parameter bit TEST_MODE_FREE = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        edge_valid,
  input logic [2:0]  edge_disc,
  input logic [15:0] edge_coarse,
  input logic [4:0]  edge_fine,
  input logic        edge_pol,
  input logic        cal_we,
  input logic        cal_re,
  input logic [7:0]  cal_addr,
  input logic [15:0] cal_wdata,
  input logic [15:0] table_data
);

  logic [63:0] original;
  logic [63:0] mutated;

  cal_lookup u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .edge_valid       (edge_valid),
    .edge_disc        (edge_disc),
    .edge_coarse      (edge_coarse),
    .edge_fine        (edge_fine),
    .edge_pol         (edge_pol),
    .cal_we           (cal_we),
    .cal_re           (cal_re),
    .cal_addr         (cal_addr),
    .cal_wdata        (cal_wdata),
    .table_read       (original[0]),
    .table_write      (original[1]),
    .table_address    (original[9:2]),
    .table_write_data (original[25:10]),
    .table_data       (table_data),
    .add_valid        (original[26]),
    .add_wire         (original[27]),
    .add_threshold    (original[29:28]),
    .add_pol          (original[30]),
    .add_time         (original[54:31]),
    .empty            (original[55])
  );

  cal_lookup_mutated u_mutated (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .edge_valid       (edge_valid),
    .edge_disc        (edge_disc),
    .edge_coarse      (edge_coarse),
    .edge_fine        (edge_fine),
    .edge_pol         (edge_pol),
    .cal_we           (cal_we),
    .cal_re           (cal_re),
    .cal_addr         (cal_addr),
    .cal_wdata        (cal_wdata),
    .table_read       (mutated[0]),
    .table_write      (mutated[1]),
    .table_address    (mutated[9:2]),
    .table_write_data (mutated[25:10]),
    .table_data       (table_data),
    .add_valid        (mutated[26]),
    .add_wire         (mutated[27]),
    .add_threshold    (mutated[29:28]),
    .add_pol          (mutated[30]),
    .add_time         (mutated[54:31]),
    .empty            (mutated[55])
  );

  assign original[63:56] = '0;
  assign mutated[63:56] = '0;

  // The proof starts in reset. The latches of the clock gates start free. test_mode is held
  // low unless TEST_MODE_FREE is set, since every gate opens in test mode, the scan mode.
  always_comb begin
    if ($initstate) begin
      assume (!rst_n);
    end
    if (!TEST_MODE_FREE) begin
      assume (!test_mode);
    end
    assert (original == mutated);
  end

endmodule
