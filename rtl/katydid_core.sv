// Core of the chip: six slices, merge tree and readout, register ring, TAP and memory BIST.
// Everything in the data path runs on clk. The ring runs on ring_clk (clk in test mode) and the
// TAP on tck, and each crossing between them passes a synchronizer or a qualified handshake.
module katydid_core #(
  parameter int ORDER_DEPTH = 2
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

  // Clocks and resets
  logic         ring_clock;
  logic         clk_rst_n;
  logic [5:0]   slice_rst_n;
  logic         ring_rst_n;

  // Ring
  logic         local_access;
  logic         frame_write;
  logic [7:0]   frame_address;
  logic [15:0]  frame_data;
  logic [15:0]  local_read_data;
  logic         bridge_start;
  logic         bridge_timeout;
  logic         bridge_done;
  logic [15:0]  bridge_read_data;
  logic         core_reset;
  logic [5:0]   run;
  logic [13:0]  modulus;
  logic [13:0]  offset;
  logic [13:0]  age_limit;
  logic [15:0]  ring_cb_cfg;
  logic         settings_toggle;

  // Clock domain settings
  logic [5:0]   run_request;
  logic [13:0]  modulus_q;
  logic [13:0]  offset_q;
  logic [13:0]  age_limit_q;
  logic [5:0]   table_loaded;
  logic [5:0]   slice_run;
  logic [5:0]   cal_we;
  logic [5:0]   cal_re;
  logic [7:0]   cal_addr;
  logic [15:0]  cal_wdata;

  // Time base
  logic [15:0]  tfree;
  logic [15:0]  epoch;
  logic [15:0]  bunch_ignored;
  logic         boundary_valid;
  logic [15:0]  boundary_time;
  logic [13:0]  boundary_value;
  logic [15:0]  boundary_epoch;
  logic         table_nearly_full;

  // Slices
  logic [23:0]  watermark;
  logic [23:0]  floor_time [6];
  logic [5:0]   head_valid;
  logic [49:0]  head_record [6];
  logic [5:0]   head_pop;
  logic         head_sample;
  logic         heads_idle;
  logic [5:0]   slice_idle;
  logic [15:0]  cal_rdata [6];
  logic [15:0]  count_capture_drop [6];
  logic [15:0]  count_queue_drop [6];
  logic [15:0]  count_age_drop [6];
  logic [15:0]  count_pair_error [6];
  logic [15:0]  count_order_forced [6];
  logic [15:0]  count_records [6];

  // Output path
  logic         record_valid;
  logic [49:0]  record;
  logic         record_taken;
  logic         fifo_write;
  logic [47:0]  fifo_write_data;
  logic         fifo_read;
  logic [47:0]  fifo_read_data;
  logic         fifo_empty;
  logic [4:0]   fifo_count;

  // TAP and BIST
  logic [3:0]   instruction;
  logic         capture_dr;
  logic         shift_dr;
  logic         update_dr;
  logic         dr_tdo;
  logic         bist_start;
  logic         bist_start_ack;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic         clear_tables;
  logic         bist_en;
  logic         bist_port;
  logic         bist_we;
  logic         bist_re;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic         queue_reset;
  logic [1:0]   bist_fail [6];
  logic [8:0]   bist_fail_cal [6];
  logic [8:0]   bist_fail_queue [6];

  clock_reset u_clock_reset (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_reset  (core_reset),
    .ring_clock  (ring_clock),
    .clk_rst_n   (clk_rst_n),
    .slice_rst_n (slice_rst_n),
    .ring_rst_n  (ring_rst_n),
    .cb_rst_n    (cb_rst_n)
  );

  // Register ring
  ring_port u_ring_port (
    .clk              (ring_clock),
    .rst_n            (ring_rst_n),
    .test_mode        (test_mode),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .local_access     (local_access),
    .frame_write      (frame_write),
    .frame_address    (frame_address),
    .frame_data       (frame_data),
    .local_read_data  (local_read_data),
    .bridge_start     (bridge_start),
    .bridge_timeout   (bridge_timeout),
    .bridge_done      (bridge_done),
    .bridge_read_data (bridge_read_data)
  );

  ring_regs u_ring_regs (
    .clk             (ring_clock),
    .rst_n           (ring_rst_n),
    .test_mode       (test_mode),
    .access          (local_access),
    .write           (frame_write),
    .address         (frame_address),
    .write_data      (frame_data),
    .read_data       (local_read_data),
    .core_reset      (core_reset),
    .run             (run),
    .modulus         (modulus),
    .offset          (offset),
    .age_limit       (age_limit),
    .cb_cfg          (ring_cb_cfg),
    .settings_toggle (settings_toggle)
  );

  ring_bridge u_ring_bridge (
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_rst_n),
    .start              (bridge_start),
    .timeout            (bridge_timeout),
    .frame_write        (frame_write),
    .frame_address      (frame_address),
    .frame_data         (frame_data),
    .done               (bridge_done),
    .read_data          (bridge_read_data),
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .test_mode          (test_mode),
    .run                (run),
    .modulus            (modulus),
    .offset             (offset),
    .age_limit          (age_limit),
    .cb_cfg             (ring_cb_cfg),
    .settings_toggle    (settings_toggle),
    .run_request        (run_request),
    .modulus_q          (modulus_q),
    .offset_q           (offset_q),
    .age_limit_q        (age_limit_q),
    .cb_cfg_q           (cb_cfg),
    .table_loaded       (table_loaded),
    .clear_tables       (clear_tables),
    .slice_idle         (slice_idle),
    .bist_busy          (bist_busy),
    .cb_lock            (cb_lock),
    .epoch              (epoch),
    .bunch_ignored      (bunch_ignored),
    .count_capture_drop (count_capture_drop),
    .count_queue_drop   (count_queue_drop),
    .count_age_drop     (count_age_drop),
    .count_pair_error   (count_pair_error),
    .count_order_forced (count_order_forced),
    .count_records      (count_records),
    .cal_rdata          (cal_rdata),
    .cal_we             (cal_we),
    .cal_re             (cal_re),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cb_cal_pulse       (cb_cal_pulse)
  );

  // Time base
  coarse_counter u_coarse_counter (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .bunch_rst         (bunch_rst),
    .modulus           (modulus_q),
    .offset            (offset_q),
    .table_nearly_full (table_nearly_full),
    .tfree             (tfree),
    .epoch             (epoch),
    .bunch_ignored     (bunch_ignored),
    .boundary_valid    (boundary_valid),
    .boundary_time     (boundary_time),
    .boundary_value    (boundary_value),
    .boundary_epoch    (boundary_epoch)
  );

  // Slice run enables
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      slice_run <= '0;
    end else begin
      slice_run <= run_request & table_loaded & {6{~bist_busy}};
    end
  end

  tdc_slice #(
    .SLICE       (0),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine[29:0]),
    .cb_pol             (cb_pol[5:0]),
    .cb_valid           (cb_valid[5:0]),
    .now                (tfree),
    .run                (slice_run[0]),
    .age_limit          (age_limit_q),
    .watermark          (watermark),
    .floor_time         (floor_time[0]),
    .head_valid         (head_valid[0]),
    .head_forced        (),
    .head_record        (head_record[0]),
    .head_sample        (head_sample),
    .head_pop           (head_pop[0]),
    .idle               (slice_idle[0]),
    .cal_we             (cal_we[0]),
    .cal_re             (cal_re[0]),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata[0]),
    .count_capture_drop (count_capture_drop[0]),
    .count_queue_drop   (count_queue_drop[0]),
    .count_age_drop     (count_age_drop[0]),
    .count_pair_error   (count_pair_error[0]),
    .count_order_forced (count_order_forced[0]),
    .count_records      (count_records[0]),
    .bist_en            (bist_en),
    .bist_port          (bist_port),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .queue_reset        (queue_reset),
    .bist_fail          (bist_fail[0]),
    .bist_fail_cal      (bist_fail_cal[0]),
    .bist_fail_queue    (bist_fail_queue[0])
  );

  tdc_slice #(
    .SLICE       (1),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine[59:30]),
    .cb_pol             (cb_pol[11:6]),
    .cb_valid           (cb_valid[11:6]),
    .now                (tfree),
    .run                (slice_run[1]),
    .age_limit          (age_limit_q),
    .watermark          (watermark),
    .floor_time         (floor_time[1]),
    .head_valid         (head_valid[1]),
    .head_forced        (),
    .head_record        (head_record[1]),
    .head_sample        (head_sample),
    .head_pop           (head_pop[1]),
    .idle               (slice_idle[1]),
    .cal_we             (cal_we[1]),
    .cal_re             (cal_re[1]),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata[1]),
    .count_capture_drop (count_capture_drop[1]),
    .count_queue_drop   (count_queue_drop[1]),
    .count_age_drop     (count_age_drop[1]),
    .count_pair_error   (count_pair_error[1]),
    .count_order_forced (count_order_forced[1]),
    .count_records      (count_records[1]),
    .bist_en            (bist_en),
    .bist_port          (bist_port),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .queue_reset        (queue_reset),
    .bist_fail          (bist_fail[1]),
    .bist_fail_cal      (bist_fail_cal[1]),
    .bist_fail_queue    (bist_fail_queue[1])
  );

  tdc_slice #(
    .SLICE       (2),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine[89:60]),
    .cb_pol             (cb_pol[17:12]),
    .cb_valid           (cb_valid[17:12]),
    .now                (tfree),
    .run                (slice_run[2]),
    .age_limit          (age_limit_q),
    .watermark          (watermark),
    .floor_time         (floor_time[2]),
    .head_valid         (head_valid[2]),
    .head_forced        (),
    .head_record        (head_record[2]),
    .head_sample        (head_sample),
    .head_pop           (head_pop[2]),
    .idle               (slice_idle[2]),
    .cal_we             (cal_we[2]),
    .cal_re             (cal_re[2]),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata[2]),
    .count_capture_drop (count_capture_drop[2]),
    .count_queue_drop   (count_queue_drop[2]),
    .count_age_drop     (count_age_drop[2]),
    .count_pair_error   (count_pair_error[2]),
    .count_order_forced (count_order_forced[2]),
    .count_records      (count_records[2]),
    .bist_en            (bist_en),
    .bist_port          (bist_port),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .queue_reset        (queue_reset),
    .bist_fail          (bist_fail[2]),
    .bist_fail_cal      (bist_fail_cal[2]),
    .bist_fail_queue    (bist_fail_queue[2])
  );

  tdc_slice #(
    .SLICE       (3),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine[119:90]),
    .cb_pol             (cb_pol[23:18]),
    .cb_valid           (cb_valid[23:18]),
    .now                (tfree),
    .run                (slice_run[3]),
    .age_limit          (age_limit_q),
    .watermark          (watermark),
    .floor_time         (floor_time[3]),
    .head_valid         (head_valid[3]),
    .head_forced        (),
    .head_record        (head_record[3]),
    .head_sample        (head_sample),
    .head_pop           (head_pop[3]),
    .idle               (slice_idle[3]),
    .cal_we             (cal_we[3]),
    .cal_re             (cal_re[3]),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata[3]),
    .count_capture_drop (count_capture_drop[3]),
    .count_queue_drop   (count_queue_drop[3]),
    .count_age_drop     (count_age_drop[3]),
    .count_pair_error   (count_pair_error[3]),
    .count_order_forced (count_order_forced[3]),
    .count_records      (count_records[3]),
    .bist_en            (bist_en),
    .bist_port          (bist_port),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .queue_reset        (queue_reset),
    .bist_fail          (bist_fail[3]),
    .bist_fail_cal      (bist_fail_cal[3]),
    .bist_fail_queue    (bist_fail_queue[3])
  );

  tdc_slice #(
    .SLICE       (4),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_4 (
    .clk                (clk),
    .rst_n              (slice_rst_n[4]),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine[149:120]),
    .cb_pol             (cb_pol[29:24]),
    .cb_valid           (cb_valid[29:24]),
    .now                (tfree),
    .run                (slice_run[4]),
    .age_limit          (age_limit_q),
    .watermark          (watermark),
    .floor_time         (floor_time[4]),
    .head_valid         (head_valid[4]),
    .head_forced        (),
    .head_record        (head_record[4]),
    .head_sample        (head_sample),
    .head_pop           (head_pop[4]),
    .idle               (slice_idle[4]),
    .cal_we             (cal_we[4]),
    .cal_re             (cal_re[4]),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata[4]),
    .count_capture_drop (count_capture_drop[4]),
    .count_queue_drop   (count_queue_drop[4]),
    .count_age_drop     (count_age_drop[4]),
    .count_pair_error   (count_pair_error[4]),
    .count_order_forced (count_order_forced[4]),
    .count_records      (count_records[4]),
    .bist_en            (bist_en),
    .bist_port          (bist_port),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .queue_reset        (queue_reset),
    .bist_fail          (bist_fail[4]),
    .bist_fail_cal      (bist_fail_cal[4]),
    .bist_fail_queue    (bist_fail_queue[4])
  );

  tdc_slice #(
    .SLICE       (5),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slice_5 (
    .clk                (clk),
    .rst_n              (slice_rst_n[5]),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine[179:150]),
    .cb_pol             (cb_pol[35:30]),
    .cb_valid           (cb_valid[35:30]),
    .now                (tfree),
    .run                (slice_run[5]),
    .age_limit          (age_limit_q),
    .watermark          (watermark),
    .floor_time         (floor_time[5]),
    .head_valid         (head_valid[5]),
    .head_forced        (),
    .head_record        (head_record[5]),
    .head_sample        (head_sample),
    .head_pop           (head_pop[5]),
    .idle               (slice_idle[5]),
    .cal_we             (cal_we[5]),
    .cal_re             (cal_re[5]),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata[5]),
    .count_capture_drop (count_capture_drop[5]),
    .count_queue_drop   (count_queue_drop[5]),
    .count_age_drop     (count_age_drop[5]),
    .count_pair_error   (count_pair_error[5]),
    .count_order_forced (count_order_forced[5]),
    .count_records      (count_records[5]),
    .bist_en            (bist_en),
    .bist_port          (bist_port),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .queue_reset        (queue_reset),
    .bist_fail          (bist_fail[5]),
    .bist_fail_cal      (bist_fail_cal[5]),
    .bist_fail_queue    (bist_fail_queue[5])
  );

  // Merge and readout
  merge_tree u_merge_tree (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .head_valid   (head_valid),
    .head_record  (head_record),
    .head_sample  (head_sample),
    .head_pop     (head_pop),
    .heads_idle   (heads_idle),
    .floor_time   (floor_time),
    .watermark    (watermark),
    .fifo_count   (fifo_count),
    .fifo_write   (fifo_write),
    .record_valid (record_valid),
    .record       (record),
    .record_taken (record_taken)
  );

  epoch_table u_epoch_table (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .test_mode      (test_mode),
    .boundary_valid (boundary_valid),
    .boundary_time  (boundary_time),
    .boundary_value (boundary_value),
    .boundary_epoch (boundary_epoch),
    .nearly_full    (table_nearly_full),
    .watermark      (watermark),
    .heads_idle     (heads_idle),
    .record_valid   (record_valid),
    .record         (record),
    .record_taken   (record_taken),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_write_data)
  );

  out_fifo u_out_fifo (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .write      (fifo_write),
    .write_data (fifo_write_data),
    .read       (fifo_read),
    .read_data  (fifo_read_data),
    .empty      (fifo_empty),
    .count      (fifo_count)
  );

  formatter u_formatter (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .test_mode  (test_mode),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_read_data),
    .fifo_read  (fifo_read),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_clk     (ro_clk)
  );

  // TAP and memory BIST
  tap_ctrl u_tap_ctrl (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .dr_tdo      (dr_tdo),
    .instruction (instruction),
    .capture_dr  (capture_dr),
    .shift_dr    (shift_dr),
    .update_dr   (update_dr),
    .tdo         (tdo),
    .tdo_en      (tdo_en)
  );

  tap_regs u_tap_regs (
    .tck               (tck),
    .trst_n            (trst_n),
    .tdi               (tdi),
    .instruction       (instruction),
    .capture_dr        (capture_dr),
    .shift_dr          (shift_dr),
    .update_dr         (update_dr),
    .dr_tdo            (dr_tdo),
    .bist_start        (bist_start),
    .bist_start_ack    (bist_start_ack),
    .bist_done         (bist_done),
    .bist_busy         (bist_busy),
    .bist_refused      (bist_refused),
    .bist_fail         (bist_fail),
    .bist_fail_cal     (bist_fail_cal),
    .bist_fail_queue   (bist_fail_queue)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .start        (bist_start),
    .start_ack    (bist_start_ack),
    .slice_idle   (slice_idle),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .clear_tables (clear_tables),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .queue_reset  (queue_reset)
  );

endmodule
