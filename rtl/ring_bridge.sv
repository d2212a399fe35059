// Handshake from the ring into the clk domain and the registers that live there.
// The ring side raises req for an access and holds address and data until it drops req again,
// on ack or when the frame gives up. The clk side synchronizes req, performs the access, answers
// four cycles later with ack and the read data, and drops ack once req has fallen, so either
// side can be reset in the middle of a transfer and the next request still starts clean.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,
  input  logic        timeout,
  input  logic        frame_write,
  input  logic [7:0]  frame_address,
  input  logic [15:0] frame_data,
  output logic        done,
  output logic [15:0] read_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  run,
  input  logic [13:0] modulus,
  input  logic [13:0] offset,
  input  logic [13:0] age_limit,
  input  logic [15:0] cb_cfg,
  input  logic        settings_toggle,
  output logic [5:0]  run_request,
  output logic [13:0] modulus_q,
  output logic [13:0] offset_q,
  output logic [13:0] age_limit_q,
  output logic [15:0] cb_cfg_q,
  output logic [5:0]  table_loaded,
  input  logic        clear_tables,
  input  logic [5:0]  slice_idle,
  input  logic        bist_busy,
  input  logic        cb_lock,
  input  logic [15:0] epoch,
  input  logic [15:0] bunch_ignored,
  input  logic [15:0] count_capture_drop [6],
  input  logic [15:0] count_queue_drop [6],
  input  logic [15:0] count_age_drop [6],
  input  logic [15:0] count_pair_error [6],
  input  logic [15:0] count_order_forced [6],
  input  logic [15:0] count_records [6],
  input  logic [15:0] cal_rdata [6],
  output logic [5:0]  cal_we,
  output logic [5:0]  cal_re,
  output logic [7:0]  cal_addr,
  output logic [15:0] cal_wdata,
  output logic        cb_cal_pulse
);

  logic        pending;
  logic        req;
  logic        ack_sync;
  logic        req_sync;
  logic        ack;
  logic [2:0]  phase;
  logic        access;
  logic [2:0]  cal_slice;
  logic [7:0]  cal_word;
  logic [7:0]  slice_busy;
  logic        cal_refused;
  logic        cal_access;
  logic        refused;
  logic        read_refused;
  logic [2:0]  counter_slice;
  logic [15:0] counter_value;
  logic [15:0] cal_value;
  logic [15:0] cal_value_q;
  logic [15:0] read_value;
  logic [15:0] cal_rdata_all [8];
  logic [15:0] counter_all [8][8];
  logic        settings_enable;
  logic        settings_toggle_sync;
  logic        settings_seen;
  logic        settings_written;
  logic        run_stopped;
  logic        run_stopped_q;
  logic        settings_clock;
  logic        cal_clock;
  logic        reset_done;
  logic        read_data_clock;
  logic        cal_value_clock;
  logic        pointer_write;
  logic        word_step;
  logic        word_clock;

  // Ring side request
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign done = req & ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (done || timeout) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (done || timeout) begin
      req <= 1'b0;
    end else if (pending && !ack_sync) begin
      req <= 1'b1;
    end
  end

  // Clock side answer
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign access = req_sync & ~ack & (phase == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      ack <= 1'b0;
    end else if (access) begin
      phase <= 3'd1;
    end else if (phase == 3'd4) begin
      phase <= 3'd0;
      ack <= 1'b1;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Gates open in reset
  // A simulator applies the reset only at an edge, and rst_n may be low from the start, so the
  // answer gates below are also open in reset and in the cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Read data, loaded with ack
  // The first edge after reset may load junk. The ring side takes read_data only with ack, and
  // ack rises only with the next load.
  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      ((phase == 3'd4) | ~reset_done),
    .test_enable (test_mode),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  // Run requests and static settings
  for (genvar s = 0; s < 6; s++) begin : g_run_sync
    sync_2ff u_run_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (run[s]),
      .q     (run_request[s])
    );
  end

  // Static settings copy
  // The ring side toggles settings_toggle one ring_clk cycle after each static write. The copy
  // loads in the cycle after the synchronized toggle changes, in the cycle after the last
  // synchronized run request falls and in the first cycle out of reset, and only while every
  // run request is low. The ring data has then been still for at least a synchronizer delay,
  // so a copy never takes the bits of one write at different times.
  sync_2ff u_settings_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_toggle),
    .q     (settings_toggle_sync)
  );

  assign run_stopped = (run_request == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_seen <= 1'b0;
      run_stopped_q <= 1'b0;
    end else begin
      settings_seen <= settings_toggle_sync;
      run_stopped_q <= run_stopped;
    end
  end

  assign settings_written = settings_toggle_sync ^ settings_seen;
  assign settings_enable = (run_stopped & (settings_written | ~run_stopped_q)) | ~reset_done;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (test_mode),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      modulus_q <= 14'd10692;
      offset_q <= '0;
      age_limit_q <= 14'd4096;
      cb_cfg_q <= '0;
    end else begin
      modulus_q <= modulus;
      offset_q <= offset;
      age_limit_q <= age_limit;
      cb_cfg_q <= cb_cfg;
    end
  end

  // Calibration access, refused while the slice is not idle or BIST is busy
  // A running slice is never idle, and a RUN bit alone, with TABLE_LOADED clear, does not
  // refuse, since the host loads the tables in that state.
  assign slice_busy = {2'b00, ~slice_idle};
  assign refused = bist_busy | slice_busy[cal_slice];
  assign cal_access = access & (frame_address == 8'h12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_we <= '0;
      cal_re <= '0;
    end else begin
      cal_we <= '0;
      cal_re <= '0;
      if (cal_access) begin
        for (int s = 0; s < 6; s++) begin
          cal_we[s] <= frame_write & ~refused & (cal_slice == 3'(s));
          cal_re[s] <= ~frame_write & ~refused & (cal_slice == 3'(s));
        end
      end
    end
  end

  clock_gate u_gate_cal (
    .clk         (clk),
    .enable      (cal_access),
    .test_enable (test_mode),
    .gated_clk   (cal_clock)
  );

  always_ff @(posedge cal_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_addr <= '0;
      cal_wdata <= '0;
      read_refused <= 1'b0;
    end else begin
      cal_addr <= cal_word;
      cal_wdata <= frame_data;
      read_refused <= refused;
    end
  end

  // Clock domain registers
  // A table-loaded bit set while the memory test runs would survive over zeroed tables,
  // so such a write is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_loaded <= '0;
    end else if (clear_tables) begin
      table_loaded <= '0;
    end else if (access && frame_write && (frame_address == 8'h10) && !bist_busy) begin
      table_loaded <= table_loaded | frame_data[5:0];
    end
  end

  // Calibration pointer
  // The word adds its own step, so the first edge after reset, with access low, keeps it.
  assign pointer_write = access & frame_write & (frame_address == 8'h11);
  assign word_step = cal_access & frame_write & ~refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_slice <= '0;
    end else if (pointer_write) begin
      cal_slice <= frame_data[10:8];
    end
  end

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (pointer_write | word_step | ~reset_done),
    .test_enable (test_mode),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_word <= '0;
    end else if (pointer_write) begin
      cal_word <= frame_data[7:0];
    end else begin
      cal_word <= cal_word + {7'd0, word_step};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_refused <= 1'b0;
    end else if (cal_access && refused) begin
      cal_refused <= 1'b1;
    end else if (access && frame_write && (frame_address == 8'h13) && frame_data[7]) begin
      cal_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_cal_pulse <= 1'b0;
    end else begin
      cb_cal_pulse <= access & frame_write & (frame_address == 8'h16);
    end
  end

  // Read multiplexer, slices 6 and 7 read as zero
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cal_rdata_all[s] = '0;
      for (int k = 0; k < 8; k++) begin
        counter_all[s][k] = '0;
      end
    end
    for (int s = 0; s < 6; s++) begin
      cal_rdata_all[s] = cal_rdata[s];
      counter_all[s][0] = count_capture_drop[s];
      counter_all[s][1] = count_queue_drop[s];
      counter_all[s][2] = count_age_drop[s];
      counter_all[s][3] = count_pair_error[s];
      counter_all[s][4] = count_order_forced[s];
      counter_all[s][5] = count_records[s];
    end
  end

  assign counter_slice = frame_address[5:3] - 3'd4;
  assign counter_value = counter_all[counter_slice][frame_address[2:0]];
  assign cal_value = read_refused ? 16'd0 : cal_rdata_all[cal_slice];

  // The six slices' read registers lie across the die, so the selected word is registered here
  // in the cycle it becomes valid and answered one cycle later.
  // The first edge after reset may load junk, which only an answer after a new access reads.
  clock_gate u_gate_cal_value (
    .clk         (clk),
    .enable      ((phase == 3'd3) | ~reset_done),
    .test_enable (test_mode),
    .gated_clk   (cal_value_clock)
  );

  always_ff @(posedge cal_value_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_value_q <= '0;
    end else begin
      cal_value_q <= cal_value;
    end
  end

  always_comb begin
    case (frame_address)
      8'h10: read_value = {10'd0, table_loaded};
      8'h11: read_value = {5'd0, cal_slice, cal_word};
      8'h12: read_value = cal_value_q;
      8'h13: read_value = {7'd0, bist_busy, cal_refused, cb_lock, slice_idle};
      8'h14: read_value = epoch;
      8'h15: read_value = bunch_ignored;
      8'h16: read_value = 16'd0;
      default: read_value = counter_value;
    endcase
  end

endmodule
