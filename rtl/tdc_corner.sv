// Corner block, analog hard macro (ports only, black box for synthesis)
(* blackbox *)
module tdc_corner (
  input  logic         clk,
  input  logic [35:0]  disc,
  input  logic [15:0]  cb_cfg,
  input  logic         cb_rst_n,
  input  logic         cb_cal_pulse,
  output logic [179:0] cb_fine,
  output logic [35:0]  cb_pol,
  output logic [35:0]  cb_valid,
  output logic         cb_lock
);
endmodule
