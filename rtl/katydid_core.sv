// Core skeleton: every port and the six slices, units still to come
module katydid_core #(
  parameter int ORDER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bunch_rst,
  input  logic         test_mode,
  input  logic         ring_clk,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_en,
  output logic [15:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_clk,
  input  logic [179:0] cb_fine,
  input  logic [35:0]  cb_pol,
  input  logic [35:0]  cb_valid,
  input  logic         cb_lock,
  output logic [15:0]  cb_cfg,
  output logic         cb_rst_n,
  output logic         cb_cal_pulse
);

  logic [15:0]  tfree;
  logic [5:0]   slice_run;
  logic [13:0]  age_limit;
  logic [23:0]  watermark;
  logic [23:0]  floor_time [6];
  logic [5:0]   head_valid;
  logic [5:0]   head_forced;
  logic [49:0]  head_record [6];
  logic [5:0]   head_pop;
  logic [5:0]   slice_idle;
  logic [15:0]  cal_rdata [6];
  logic [15:0]  count_capture_drop [6];
  logic [15:0]  count_queue_drop [6];
  logic [15:0]  count_age_drop [6];
  logic [15:0]  count_pair_error [6];
  logic [15:0]  count_order_forced [6];
  logic [15:0]  count_records [6];
  logic [1:0]   bist_fail [6];
  logic [8:0]   bist_fail_cal [6];
  logic [8:0]   bist_fail_queue [6];

  assign tfree = '0;
  assign slice_run = '0;
  assign age_limit = 14'd4096;
  assign watermark = '0;
  assign head_pop = '0;
  assign ring_out = 1'b0;
  assign tdo = 1'b0;
  assign tdo_en = 1'b0;
  assign ro_data = '0;
  assign ro_valid = 1'b0;
  assign ro_clk = 1'b0;
  assign cb_cfg = '0;
  assign cb_rst_n = rst_n;
  assign cb_cal_pulse = 1'b0;

  tdc_slice #(
    .SLICE       (0),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_fine            (cb_fine[29:0]),
    .cb_pol             (cb_pol[5:0]),
    .cb_valid           (cb_valid[5:0]),
    .now                (tfree),
    .run                (slice_run[0]),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time[0]),
    .head_valid         (head_valid[0]),
    .head_forced        (head_forced[0]),
    .head_record        (head_record[0]),
    .head_pop           (head_pop[0]),
    .idle               (slice_idle[0]),
    .cal_we             (1'b0),
    .cal_re             (1'b0),
    .cal_addr           (8'd0),
    .cal_wdata          (16'd0),
    .cal_rdata          (cal_rdata[0]),
    .count_capture_drop (count_capture_drop[0]),
    .count_queue_drop   (count_queue_drop[0]),
    .count_age_drop     (count_age_drop[0]),
    .count_pair_error   (count_pair_error[0]),
    .count_order_forced (count_order_forced[0]),
    .count_records      (count_records[0]),
    .bist_en            (1'b0),
    .bist_port          (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_check         (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .queue_reset        (1'b0),
    .bist_fail          (bist_fail[0]),
    .bist_fail_cal      (bist_fail_cal[0]),
    .bist_fail_queue    (bist_fail_queue[0])
  );

  tdc_slice #(
    .SLICE       (1),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_fine            (cb_fine[59:30]),
    .cb_pol             (cb_pol[11:6]),
    .cb_valid           (cb_valid[11:6]),
    .now                (tfree),
    .run                (slice_run[1]),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time[1]),
    .head_valid         (head_valid[1]),
    .head_forced        (head_forced[1]),
    .head_record        (head_record[1]),
    .head_pop           (head_pop[1]),
    .idle               (slice_idle[1]),
    .cal_we             (1'b0),
    .cal_re             (1'b0),
    .cal_addr           (8'd0),
    .cal_wdata          (16'd0),
    .cal_rdata          (cal_rdata[1]),
    .count_capture_drop (count_capture_drop[1]),
    .count_queue_drop   (count_queue_drop[1]),
    .count_age_drop     (count_age_drop[1]),
    .count_pair_error   (count_pair_error[1]),
    .count_order_forced (count_order_forced[1]),
    .count_records      (count_records[1]),
    .bist_en            (1'b0),
    .bist_port          (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_check         (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .queue_reset        (1'b0),
    .bist_fail          (bist_fail[1]),
    .bist_fail_cal      (bist_fail_cal[1]),
    .bist_fail_queue    (bist_fail_queue[1])
  );

  tdc_slice #(
    .SLICE       (2),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_fine            (cb_fine[89:60]),
    .cb_pol             (cb_pol[17:12]),
    .cb_valid           (cb_valid[17:12]),
    .now                (tfree),
    .run                (slice_run[2]),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time[2]),
    .head_valid         (head_valid[2]),
    .head_forced        (head_forced[2]),
    .head_record        (head_record[2]),
    .head_pop           (head_pop[2]),
    .idle               (slice_idle[2]),
    .cal_we             (1'b0),
    .cal_re             (1'b0),
    .cal_addr           (8'd0),
    .cal_wdata          (16'd0),
    .cal_rdata          (cal_rdata[2]),
    .count_capture_drop (count_capture_drop[2]),
    .count_queue_drop   (count_queue_drop[2]),
    .count_age_drop     (count_age_drop[2]),
    .count_pair_error   (count_pair_error[2]),
    .count_order_forced (count_order_forced[2]),
    .count_records      (count_records[2]),
    .bist_en            (1'b0),
    .bist_port          (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_check         (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .queue_reset        (1'b0),
    .bist_fail          (bist_fail[2]),
    .bist_fail_cal      (bist_fail_cal[2]),
    .bist_fail_queue    (bist_fail_queue[2])
  );

  tdc_slice #(
    .SLICE       (3),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_fine            (cb_fine[119:90]),
    .cb_pol             (cb_pol[23:18]),
    .cb_valid           (cb_valid[23:18]),
    .now                (tfree),
    .run                (slice_run[3]),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time[3]),
    .head_valid         (head_valid[3]),
    .head_forced        (head_forced[3]),
    .head_record        (head_record[3]),
    .head_pop           (head_pop[3]),
    .idle               (slice_idle[3]),
    .cal_we             (1'b0),
    .cal_re             (1'b0),
    .cal_addr           (8'd0),
    .cal_wdata          (16'd0),
    .cal_rdata          (cal_rdata[3]),
    .count_capture_drop (count_capture_drop[3]),
    .count_queue_drop   (count_queue_drop[3]),
    .count_age_drop     (count_age_drop[3]),
    .count_pair_error   (count_pair_error[3]),
    .count_order_forced (count_order_forced[3]),
    .count_records      (count_records[3]),
    .bist_en            (1'b0),
    .bist_port          (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_check         (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .queue_reset        (1'b0),
    .bist_fail          (bist_fail[3]),
    .bist_fail_cal      (bist_fail_cal[3]),
    .bist_fail_queue    (bist_fail_queue[3])
  );

  tdc_slice #(
    .SLICE       (4),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_fine            (cb_fine[149:120]),
    .cb_pol             (cb_pol[29:24]),
    .cb_valid           (cb_valid[29:24]),
    .now                (tfree),
    .run                (slice_run[4]),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time[4]),
    .head_valid         (head_valid[4]),
    .head_forced        (head_forced[4]),
    .head_record        (head_record[4]),
    .head_pop           (head_pop[4]),
    .idle               (slice_idle[4]),
    .cal_we             (1'b0),
    .cal_re             (1'b0),
    .cal_addr           (8'd0),
    .cal_wdata          (16'd0),
    .cal_rdata          (cal_rdata[4]),
    .count_capture_drop (count_capture_drop[4]),
    .count_queue_drop   (count_queue_drop[4]),
    .count_age_drop     (count_age_drop[4]),
    .count_pair_error   (count_pair_error[4]),
    .count_order_forced (count_order_forced[4]),
    .count_records      (count_records[4]),
    .bist_en            (1'b0),
    .bist_port          (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_check         (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .queue_reset        (1'b0),
    .bist_fail          (bist_fail[4]),
    .bist_fail_cal      (bist_fail_cal[4]),
    .bist_fail_queue    (bist_fail_queue[4])
  );

  tdc_slice #(
    .SLICE       (5),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_fine            (cb_fine[179:150]),
    .cb_pol             (cb_pol[35:30]),
    .cb_valid           (cb_valid[35:30]),
    .now                (tfree),
    .run                (slice_run[5]),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time[5]),
    .head_valid         (head_valid[5]),
    .head_forced        (head_forced[5]),
    .head_record        (head_record[5]),
    .head_pop           (head_pop[5]),
    .idle               (slice_idle[5]),
    .cal_we             (1'b0),
    .cal_re             (1'b0),
    .cal_addr           (8'd0),
    .cal_wdata          (16'd0),
    .cal_rdata          (cal_rdata[5]),
    .count_capture_drop (count_capture_drop[5]),
    .count_queue_drop   (count_queue_drop[5]),
    .count_age_drop     (count_age_drop[5]),
    .count_pair_error   (count_pair_error[5]),
    .count_order_forced (count_order_forced[5]),
    .count_records      (count_records[5]),
    .bist_en            (1'b0),
    .bist_port          (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_check         (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .queue_reset        (1'b0),
    .bist_fail          (bist_fail[5]),
    .bist_fail_cal      (bist_fail_cal[5]),
    .bist_fail_queue    (bist_fail_queue[5])
  );

endmodule
