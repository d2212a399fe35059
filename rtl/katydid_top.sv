// Chip top: pad ring, corner block and core
module katydid_top (
  input  wire [35:0] disc,
  output wire [15:0] ro_data,
  output wire        ro_valid,
  output wire        ro_clk,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bunch_rst,
  input  wire        test_mode,
  input  wire        ring_clk,
  input  wire        ring_in,
  output wire        ring_out,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  input  wire        trst_n,
  output wire        tdo
);

  logic [35:0]  disc_core;
  logic [15:0]  ro_data_core;
  logic         ro_valid_core;
  logic         ro_clk_core;
  logic         clk_core;
  logic         rst_n_core;
  logic         bunch_rst_core;
  logic         test_mode_core;
  logic         ring_clk_core;
  logic         ring_in_core;
  logic         ring_out_core;
  logic         tck_core;
  logic         tms_core;
  logic         tdi_core;
  logic         trst_n_core;
  logic         tdo_core;
  logic         tdo_enable;
  logic [179:0] cb_fine;
  logic [35:0]  cb_pol;
  logic [35:0]  cb_valid;
  logic         cb_lock;
  logic [15:0]  cb_cfg;
  logic         cb_rst_n;
  logic         cb_cal_pulse;

  // West discriminator pads
  sg13g2_IOPadIn u_pad_disc_0 (.pad(disc[0]), .p2c(disc_core[0]));
  sg13g2_IOPadIn u_pad_disc_1 (.pad(disc[1]), .p2c(disc_core[1]));
  sg13g2_IOPadIn u_pad_disc_2 (.pad(disc[2]), .p2c(disc_core[2]));
  sg13g2_IOPadIn u_pad_disc_3 (.pad(disc[3]), .p2c(disc_core[3]));
  sg13g2_IOPadIn u_pad_disc_4 (.pad(disc[4]), .p2c(disc_core[4]));
  sg13g2_IOPadIn u_pad_disc_5 (.pad(disc[5]), .p2c(disc_core[5]));
  sg13g2_IOPadIn u_pad_disc_6 (.pad(disc[6]), .p2c(disc_core[6]));
  sg13g2_IOPadIn u_pad_disc_7 (.pad(disc[7]), .p2c(disc_core[7]));
  sg13g2_IOPadIn u_pad_disc_8 (.pad(disc[8]), .p2c(disc_core[8]));
  sg13g2_IOPadIn u_pad_disc_9 (.pad(disc[9]), .p2c(disc_core[9]));
  sg13g2_IOPadIn u_pad_disc_10 (.pad(disc[10]), .p2c(disc_core[10]));
  sg13g2_IOPadIn u_pad_disc_11 (.pad(disc[11]), .p2c(disc_core[11]));
  sg13g2_IOPadIn u_pad_disc_12 (.pad(disc[12]), .p2c(disc_core[12]));
  sg13g2_IOPadIn u_pad_disc_13 (.pad(disc[13]), .p2c(disc_core[13]));
  sg13g2_IOPadIn u_pad_disc_14 (.pad(disc[14]), .p2c(disc_core[14]));
  sg13g2_IOPadIn u_pad_disc_15 (.pad(disc[15]), .p2c(disc_core[15]));
  sg13g2_IOPadIn u_pad_disc_16 (.pad(disc[16]), .p2c(disc_core[16]));
  sg13g2_IOPadIn u_pad_disc_17 (.pad(disc[17]), .p2c(disc_core[17]));

  // South discriminator pads
  sg13g2_IOPadIn u_pad_disc_18 (.pad(disc[18]), .p2c(disc_core[18]));
  sg13g2_IOPadIn u_pad_disc_19 (.pad(disc[19]), .p2c(disc_core[19]));
  sg13g2_IOPadIn u_pad_disc_20 (.pad(disc[20]), .p2c(disc_core[20]));
  sg13g2_IOPadIn u_pad_disc_21 (.pad(disc[21]), .p2c(disc_core[21]));
  sg13g2_IOPadIn u_pad_disc_22 (.pad(disc[22]), .p2c(disc_core[22]));
  sg13g2_IOPadIn u_pad_disc_23 (.pad(disc[23]), .p2c(disc_core[23]));
  sg13g2_IOPadIn u_pad_disc_24 (.pad(disc[24]), .p2c(disc_core[24]));
  sg13g2_IOPadIn u_pad_disc_25 (.pad(disc[25]), .p2c(disc_core[25]));
  sg13g2_IOPadIn u_pad_disc_26 (.pad(disc[26]), .p2c(disc_core[26]));
  sg13g2_IOPadIn u_pad_disc_27 (.pad(disc[27]), .p2c(disc_core[27]));
  sg13g2_IOPadIn u_pad_disc_28 (.pad(disc[28]), .p2c(disc_core[28]));
  sg13g2_IOPadIn u_pad_disc_29 (.pad(disc[29]), .p2c(disc_core[29]));
  sg13g2_IOPadIn u_pad_disc_30 (.pad(disc[30]), .p2c(disc_core[30]));
  sg13g2_IOPadIn u_pad_disc_31 (.pad(disc[31]), .p2c(disc_core[31]));
  sg13g2_IOPadIn u_pad_disc_32 (.pad(disc[32]), .p2c(disc_core[32]));
  sg13g2_IOPadIn u_pad_disc_33 (.pad(disc[33]), .p2c(disc_core[33]));
  sg13g2_IOPadIn u_pad_disc_34 (.pad(disc[34]), .p2c(disc_core[34]));
  sg13g2_IOPadIn u_pad_disc_35 (.pad(disc[35]), .p2c(disc_core[35]));

  // East readout pads
  sg13g2_IOPadOut30mA u_pad_ro_data_0 (.pad(ro_data[0]), .c2p(ro_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_ro_data_1 (.pad(ro_data[1]), .c2p(ro_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_ro_data_2 (.pad(ro_data[2]), .c2p(ro_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_ro_data_3 (.pad(ro_data[3]), .c2p(ro_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_ro_data_4 (.pad(ro_data[4]), .c2p(ro_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_ro_data_5 (.pad(ro_data[5]), .c2p(ro_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_ro_data_6 (.pad(ro_data[6]), .c2p(ro_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_ro_data_7 (.pad(ro_data[7]), .c2p(ro_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_ro_clk (.pad(ro_clk), .c2p(ro_clk_core));
  sg13g2_IOPadOut30mA u_pad_ro_valid (.pad(ro_valid), .c2p(ro_valid_core));
  sg13g2_IOPadOut30mA u_pad_ro_data_8 (.pad(ro_data[8]), .c2p(ro_data_core[8]));
  sg13g2_IOPadOut30mA u_pad_ro_data_9 (.pad(ro_data[9]), .c2p(ro_data_core[9]));
  sg13g2_IOPadOut30mA u_pad_ro_data_10 (.pad(ro_data[10]), .c2p(ro_data_core[10]));
  sg13g2_IOPadOut30mA u_pad_ro_data_11 (.pad(ro_data[11]), .c2p(ro_data_core[11]));
  sg13g2_IOPadOut30mA u_pad_ro_data_12 (.pad(ro_data[12]), .c2p(ro_data_core[12]));
  sg13g2_IOPadOut30mA u_pad_ro_data_13 (.pad(ro_data[13]), .c2p(ro_data_core[13]));
  sg13g2_IOPadOut30mA u_pad_ro_data_14 (.pad(ro_data[14]), .c2p(ro_data_core[14]));
  sg13g2_IOPadOut30mA u_pad_ro_data_15 (.pad(ro_data[15]), .c2p(ro_data_core[15]));

  // North control pads
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_bunch_rst (.pad(bunch_rst), .p2c(bunch_rst_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadTriOut30mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_enable));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  tdc_corner u_corner (
    .clk          (clk_core),
    .disc         (disc_core),
    .cb_cfg       (cb_cfg),
    .cb_rst_n     (cb_rst_n),
    .cb_cal_pulse (cb_cal_pulse),
    .cb_fine      (cb_fine),
    .cb_pol       (cb_pol),
    .cb_valid     (cb_valid),
    .cb_lock      (cb_lock)
  );

  katydid_core u_core (
    .clk          (clk_core),
    .rst_n        (rst_n_core),
    .bunch_rst    (bunch_rst_core),
    .test_mode    (test_mode_core),
    .ring_clk     (ring_clk_core),
    .ring_in      (ring_in_core),
    .ring_out     (ring_out_core),
    .tck          (tck_core),
    .tms          (tms_core),
    .tdi          (tdi_core),
    .trst_n       (trst_n_core),
    .tdo          (tdo_core),
    .tdo_en       (tdo_enable),
    .ro_data      (ro_data_core),
    .ro_valid     (ro_valid_core),
    .ro_clk       (ro_clk_core),
    .cb_fine      (cb_fine),
    .cb_pol       (cb_pol),
    .cb_valid     (cb_valid),
    .cb_lock      (cb_lock),
    .cb_cfg       (cb_cfg),
    .cb_rst_n     (cb_rst_n),
    .cb_cal_pulse (cb_cal_pulse)
  );

endmodule
