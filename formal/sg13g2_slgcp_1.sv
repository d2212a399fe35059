// Kit clock gate cell as the proofs see it: a latch open while CLK is low, ANDed with CLK
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
