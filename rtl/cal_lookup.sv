// Calibration of one slice's edges.
// The arbiter's {disc, fine} addresses the calibration table, and the table
// word, a signed offset in 1/256 of a cycle, is added to the edge's coarse
// count. The ring's table accesses share the port and are only made while
// the slice is idle, so they take the port whenever they come.
module cal_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_valid,
  input  logic [2:0]  edge_disc,
  input  logic [15:0] edge_coarse,
  input  logic [4:0]  edge_fine,
  input  logic        edge_pol,
  input  logic        cal_we,
  input  logic        cal_re,
  input  logic [7:0]  cal_addr,
  input  logic [15:0] cal_wdata,
  output logic        table_read,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_write_data,
  input  logic [15:0] table_data,
  output logic        add_valid,
  output logic        add_wire,
  output logic [1:0]  add_threshold,
  output logic        add_pol,
  output logic [23:0] add_time,
  output logic        empty
);

  logic        ring_access;
  logic        upper_wire;

  logic        access_valid;
  logic        access_wire;
  logic [1:0]  access_threshold;
  logic        access_pol;
  logic [15:0] access_coarse;

  logic        word_valid;
  logic        word_wire;
  logic [1:0]  word_threshold;
  logic        word_pol;
  logic [15:0] word_coarse;

  logic [23:0] calibrated_time;

  // Table port
  assign ring_access = cal_we | cal_re;
  assign table_read = edge_valid | cal_re;
  assign table_write = cal_we;
  assign table_address = ring_access ? cal_addr : {edge_disc, edge_fine};
  assign table_write_data = cal_wdata;

  // Discriminator to wire and threshold
  assign upper_wire = edge_disc >= 3'd3;

  // Edge alongside the table access, then alongside the table word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_wire <= 1'b0;
      access_threshold <= '0;
      access_pol <= 1'b0;
      access_coarse <= '0;
      word_valid <= 1'b0;
      word_wire <= 1'b0;
      word_threshold <= '0;
      word_pol <= 1'b0;
      word_coarse <= '0;
    end else begin
      access_valid <= edge_valid;
      access_wire <= upper_wire;
      access_threshold <= upper_wire ? 2'(edge_disc - 3'd3) : edge_disc[1:0];
      access_pol <= edge_pol;
      access_coarse <= edge_coarse;
      word_valid <= access_valid;
      word_wire <= access_wire;
      word_threshold <= access_threshold;
      word_pol <= access_pol;
      word_coarse <= access_coarse;
    end
  end

  // Coarse time plus table word
  assign calibrated_time = {word_coarse, 8'h00} + {{8{table_data[15]}}, table_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_wire <= 1'b0;
      add_threshold <= '0;
      add_pol <= 1'b0;
      add_time <= '0;
    end else begin
      add_valid <= word_valid;
      add_wire <= word_wire;
      add_threshold <= word_threshold;
      add_pol <= word_pol;
      add_time <= calibrated_time;
    end
  end

  assign empty = ~access_valid & ~word_valid & ~add_valid;

endmodule
