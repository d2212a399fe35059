// One wire-pair slice of the TDC: discriminators 6s to 6s+5, wires 2s and 2s+1.
// Edges flow through capture, arbitration, calibration, the per-wire queues,
// pairing and the ordering buffer, one register stage per step. The two
// macros and their read registers sit in u_sram_cal and u_sram_queue, and
// the memory test drives their test pins from slice_bist.
module tdc_slice #(
  parameter int SLICE = 0,
  parameter int ORDER_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [29:0] cb_fine,
  input  logic [5:0]  cb_pol,
  input  logic [5:0]  cb_valid,
  input  logic [15:0] now,
  input  logic        run,
  input  logic [13:0] age_limit,
  input  logic [23:0] watermark,
  output logic [23:0] floor_time,
  output logic        head_valid,
  output logic        head_forced,
  output logic [49:0] head_record,
  input  logic        head_sample,
  input  logic        head_pop,
  output logic        idle,
  input  logic        cal_we,
  input  logic        cal_re,
  input  logic [7:0]  cal_addr,
  input  logic [15:0] cal_wdata,
  output logic [15:0] cal_rdata,
  output logic [15:0] count_capture_drop,
  output logic [15:0] count_queue_drop,
  output logic [15:0] count_age_drop,
  output logic [15:0] count_pair_error,
  output logic [15:0] count_order_forced,
  output logic [15:0] count_records,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        queue_reset,
  output logic [1:0]  bist_fail,
  output logic [8:0]  bist_fail_cal,
  output logic [8:0]  bist_fail_queue
);

  // Capture to arbiter
  logic [5:0]       pending_valid;
  logic [5:0][15:0] pending_coarse;
  logic [5:0][4:0]  pending_fine;
  logic [5:0]       pending_pol;
  logic [5:0]       grant;
  logic             capture_empty;

  // Arbiter to calibration
  logic             granted_valid;
  logic [2:0]       granted_disc;
  logic [15:0]      granted_coarse;
  logic [4:0]       granted_fine;
  logic             granted_pol;

  // Calibration table
  logic             table_read;
  logic             table_write;
  logic [7:0]       table_address;
  logic [15:0]      table_write_data;
  logic [15:0]      table_data;
  logic             lookup_empty;

  // Calibration to queue
  logic             add_valid;
  logic             add_wire;
  logic [1:0]       add_threshold;
  logic             add_pol;
  logic [23:0]      add_time;

  // Edge queue macro
  logic             queue_write;
  logic [7:0]       queue_write_address;
  logic [31:0]      queue_write_data;
  logic             queue_read;
  logic [7:0]       queue_read_address;
  logic [31:0]      queue_data;
  logic [31:0]      queue_a_data;

  // Queue to pair engine
  logic             edge_valid;
  logic             edge_wire;
  logic             edge_pol;
  logic [1:0]       edge_threshold;
  logic [23:0]      edge_time;
  logic             edge_old;
  logic             edge_done;
  logic             edge_retry;
  logic [1:0]       queue_busy;
  logic [1:0][23:0] queue_floor;

  // Pair engine to order buffer
  logic             record_valid;
  logic [49:0]      record;
  logic [1:0]       cluster_active;
  logic             order_full;
  logic             order_empty;

  // Memory test
  logic             test_enable;
  logic             test_cal_read;
  logic             test_cal_write;
  logic             test_queue_a_read;
  logic             test_queue_a_write;
  logic             test_queue_b_read;
  logic             test_queue_b_write;
  logic [7:0]       test_address;
  logic             test_data;
  logic             pointer_reset;

  logic             stopped_empty;

  hit_capture u_hit_capture (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine),
    .cb_pol             (cb_pol),
    .cb_valid           (cb_valid),
    .now                (now),
    .run                (run),
    .grant              (grant),
    .head_valid         (pending_valid),
    .head_coarse        (pending_coarse),
    .head_fine          (pending_fine),
    .head_pol           (pending_pol),
    .empty              (capture_empty),
    .count_capture_drop (count_capture_drop)
  );

  edge_arbiter u_edge_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .head_valid  (pending_valid),
    .head_coarse (pending_coarse),
    .head_fine   (pending_fine),
    .head_pol    (pending_pol),
    .grant       (grant),
    .edge_valid  (granted_valid),
    .edge_disc   (granted_disc),
    .edge_coarse (granted_coarse),
    .edge_fine   (granted_fine),
    .edge_pol    (granted_pol)
  );

  cal_lookup u_cal_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .edge_valid       (granted_valid),
    .edge_disc        (granted_disc),
    .edge_coarse      (granted_coarse),
    .edge_fine        (granted_fine),
    .edge_pol         (granted_pol),
    .cal_we           (cal_we),
    .cal_re           (cal_re),
    .cal_addr         (cal_addr),
    .cal_wdata        (cal_wdata),
    .table_read       (table_read),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_data       (table_data),
    .add_valid        (add_valid),
    .add_wire         (add_wire),
    .add_threshold    (add_threshold),
    .add_pol          (add_pol),
    .add_time         (add_time),
    .empty            (lookup_empty)
  );

  sram_cal u_sram_cal (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read         (table_read),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .bist_enable  (test_enable),
    .bist_read    (test_cal_read),
    .bist_write   (test_cal_write),
    .bist_address (test_address),
    .bist_data    (test_data),
    .read_data    (table_data)
  );

  assign cal_rdata = table_data;

  edge_queue u_edge_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .now                 (now),
    .age_limit           (age_limit),
    .queue_reset         (pointer_reset),
    .add_valid           (add_valid),
    .add_wire            (add_wire),
    .add_threshold       (add_threshold),
    .add_pol             (add_pol),
    .add_time            (add_time),
    .queue_write         (queue_write),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .queue_read          (queue_read),
    .queue_read_address  (queue_read_address),
    .queue_data          (queue_data[26:0]),
    .edge_valid          (edge_valid),
    .edge_wire           (edge_wire),
    .edge_pol            (edge_pol),
    .edge_threshold      (edge_threshold),
    .edge_time           (edge_time),
    .edge_old            (edge_old),
    .edge_done           (edge_done),
    .edge_retry          (edge_retry),
    .queue_busy          (queue_busy),
    .queue_floor         (queue_floor),
    .count_queue_drop    (count_queue_drop),
    .count_age_drop      (count_age_drop)
  );

  sram_queue u_sram_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write         (queue_write),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read          (queue_read),
    .read_address  (queue_read_address),
    .bist_enable   (test_enable),
    .bist_a_read   (test_queue_a_read),
    .bist_a_write  (test_queue_a_write),
    .bist_b_read   (test_queue_b_read),
    .bist_b_write  (test_queue_b_write),
    .bist_address  (test_address),
    .bist_data     (test_data),
    .read_data     (queue_data),
    .bist_a_data   (queue_a_data)
  );

  // Stopped with nothing left ahead of the queues
  assign stopped_empty = ~run & capture_empty & ~granted_valid & lookup_empty;

  pair_engine #(
    .SLICE (SLICE)
  ) u_pair_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .now              (now),
    .stopped_empty    (stopped_empty),
    .edge_valid       (edge_valid),
    .edge_wire        (edge_wire),
    .edge_pol         (edge_pol),
    .edge_threshold   (edge_threshold),
    .edge_time        (edge_time),
    .edge_old         (edge_old),
    .edge_done        (edge_done),
    .edge_retry       (edge_retry),
    .queue_busy       (queue_busy),
    .queue_floor      (queue_floor),
    .order_full       (order_full),
    .record_valid     (record_valid),
    .record           (record),
    .cluster_active   (cluster_active),
    .floor_time       (floor_time),
    .count_pair_error (count_pair_error)
  );

  order_buffer #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_order_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .record_valid       (record_valid),
    .record             (record),
    .watermark          (watermark),
    .head_sample        (head_sample),
    .head_pop           (head_pop),
    .full               (order_full),
    .empty              (order_empty),
    .head_valid         (head_valid),
    .head_forced        (head_forced),
    .head_record        (head_record),
    .count_order_forced (count_order_forced),
    .count_records      (count_records)
  );

  slice_bist u_slice_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .queue_reset     (queue_reset),
    .test_enable     (test_enable),
    .cal_read        (test_cal_read),
    .cal_write       (test_cal_write),
    .queue_a_read    (test_queue_a_read),
    .queue_a_write   (test_queue_a_write),
    .queue_b_read    (test_queue_b_read),
    .queue_b_write   (test_queue_b_write),
    .test_address    (test_address),
    .test_data       (test_data),
    .pointer_reset   (pointer_reset),
    .cal_data        (table_data),
    .queue_a_data    (queue_a_data),
    .queue_b_data    (queue_data),
    .bist_fail       (bist_fail),
    .bist_fail_cal   (bist_fail_cal),
    .bist_fail_queue (bist_fail_queue)
  );

  // Idle: stopped, every stage and queue empty, no open cluster
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= stopped_empty & ~|queue_busy & ~|cluster_active & ~record_valid & order_empty;
    end
  end

endmodule
