// Clock gate cells for gate-level simulation, which the Liberty models leave out

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire SCE,
  input  wire CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
