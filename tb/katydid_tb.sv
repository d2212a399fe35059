// Katydid-TDC top-level testbench, driven by the vector files in tests/cases
`timescale 1ns/1ps

module katydid_tb;

  localparam int OP_PAD = 8'h01;
  localparam int OP_RING = 8'h02;
  localparam int OP_RING_SYNC = 8'h03;
  localparam int OP_WAIT = 8'h04;
  localparam int OP_EXPECT = 8'h05;
  localparam int OP_MODE = 8'h06;
  localparam int OP_DRAIN = 8'h07;
  localparam int OP_TAP = 8'h08;
  localparam int OP_CHECK = 8'h09;
  localparam int OP_BOUND = 8'h0A;
  localparam int OP_FIGURE = 8'h0B;
  localparam int OP_SWEEP = 8'h0C;
  localparam int OP_PHASE = 8'h0D;
  localparam int OP_REBASE = 8'h0E;
  localparam int OP_END = 8'h0F;
  localparam int OP_COUNTS = 8'h10;
  localparam int OP_RELEASE = 8'h11;

  localparam int MODE_EXACT = 0;
  localparam int MODE_COLLECT = 1;
  localparam int MODE_IGNORE = 2;

  localparam int MAX_OPS = 70000;
  localparam int MAX_COLLECT = 8192;
  localparam longint RING_PERIOD_PS = 100000;
  localparam longint TCK_PERIOD_PS = 100000;
  localparam longint FIRST_EDGE_PS = 20000;
  localparam longint RESET_LOW_PS = 500000;

  // pads
  logic [35:0] disc_drive;
  logic        clk_drive;
  logic        rst_drive;
  logic        bunch_drive;
  logic        test_drive;
  logic        ring_clk_drive;
  logic        ring_in_drive;
  logic        tck_drive;
  logic        tms_drive;
  logic        tdi_drive;
  logic        trst_drive;

  wire [35:0] disc;
  wire        clk;
  wire        rst_n;
  wire        bunch_rst;
  wire        test_mode;
  wire        ring_clk;
  wire        ring_in;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        trst_n;
  wire [15:0] ro_data;
  wire        ro_valid;
  wire        ro_clk;
  wire        ring_out;
  wire        tdo;

  assign disc = disc_drive;
  assign clk = clk_drive;
  assign rst_n = rst_drive;
  assign bunch_rst = bunch_drive;
  assign test_mode = test_drive;
  assign ring_clk = ring_clk_drive;
  assign ring_in = ring_in_drive;
  assign tck = tck_drive;
  assign tms = tms_drive;
  assign tdi = tdi_drive;
  assign trst_n = trst_drive;

  katydid_top dut (
    .disc(disc),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_clk(ro_clk),
    .clk(clk),
    .rst_n(rst_n),
    .bunch_rst(bunch_rst),
    .test_mode(test_mode),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  // run state
  string      test_name;
  string      case_file;
  real        period_ns;
  longint     period_ps;
  longint     watchdog_cycles;
  longint     bench_cycle;
  bit         running;
  bit         finished;
  bit         failed;
  int         phase;
  logic [127:0] ops [0:MAX_OPS-1];

  // Read the time through a variable, because one simulator truncates $realtime to whole
  // nanoseconds when it appears directly in a cast.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint edge_ps(longint cycle);
    return FIRST_EDGE_PS + cycle * period_ps;
  endfunction

  task automatic fail(input string why);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (phase %0d, cycle %0d)", why, phase, bench_cycle);
      $fatal(1, "%s", why);
    end
  endtask

  // clocks
  initial begin : core_clock
    clk_drive = 0;
    #1ns;
    #((FIRST_EDGE_PS - 1000) * 1ps);
    while (!finished) begin
      bench_cycle = bench_cycle + 1;
      clk_drive = 1;
      #((period_ps / 2) * 1ps);
      clk_drive = 0;
      #((period_ps - period_ps / 2) * 1ps);
      if (bench_cycle > watchdog_cycles)
        fail("watchdog");
    end
  end

  initial begin : ring_clock
    ring_clk_drive = 0;
    #1ns;
    #(31_300ps);
    while (!finished) begin
      ring_clk_drive = 1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk_drive = 0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin : tap_clock
    tck_drive = 0;
    #1ns;
    #(57_900ps);
    while (!finished) begin
      tck_drive = 1;
      #((TCK_PERIOD_PS / 2) * 1ps);
      tck_drive = 0;
      #((TCK_PERIOD_PS / 2) * 1ps);
    end
  end

  // timed pad events
  typedef struct {
    longint cycle;
    int     fine;
    int     pad;
    bit     level;
  } pad_event_t;

  pad_event_t pad_queue [$];
  longint     pad_base;
  longint     rst_rise_ps;
  longint     burst_first_ps;
  longint     burst_last_ps;

  task automatic apply_pad(input int pad, input bit level);
    if (pad < 36) begin
      disc_drive[pad] = level;
      if (burst_first_ps < 0)
        burst_first_ps = now_ps();
      burst_last_ps = now_ps();
    end
    else if (pad == 36)
      bunch_drive = level;
    else if (pad == 37) begin
      rst_drive = level;
      if (level)
        rst_rise_ps = now_ps();
    end
    else if (pad == 38)
      trst_drive = level;
    else if (pad == 39)
      test_drive = level;
  endtask

  initial begin : pad_player
    pad_event_t event_now;
    longint target;
    #1ns;
    forever begin
      while (pad_queue.size() == 0)
        @(posedge clk_drive);
      event_now = pad_queue.pop_front();
      target = edge_ps(event_now.cycle) + ((2 * event_now.fine + 1) * period_ps) / 64;
      if (target < now_ps())
        fail($sformatf("pad %0d event for cycle %0d is late", event_now.pad, event_now.cycle));
      // A zero delay here let the simulator drop the second of two pad events due at one instant.
      if (target > now_ps())
        #((target - now_ps()) * 1ps);
      apply_pad(event_now.pad, event_now.level);
    end
  end

  // ring host
  typedef struct {
    logic [31:0] frame;
    bit          lost;
    bit          first;
    bit          store;
    int          bank;
    logic [15:0] expect_data;
    logic [15:0] mask;
    logic [3:0]  expect_hop;
    bit          expect_taken;
    bit          expect_ack;
  } ring_access_t;

  ring_access_t ring_queue [$];
  ring_access_t ring_waiting [$];
  int           ring_since_release;
  int           ring_since_start;
  int           tx_bits_left;
  logic [31:0]  tx_shift;
  longint       tx_last_bit_ps;
  int           rx_count;
  logic [31:0]  rx_shift;
  int           captured [0:3][0:255];
  int           ring_frames;

  always @(posedge ring_clk_drive)
    if (rst_drive !== 1'b1)
      ring_since_release <= 0;
    else if (ring_since_release < 1000)
      ring_since_release <= ring_since_release + 1;

  always @(negedge rst_drive) begin
    ring_waiting.delete();
    rx_count = 0;
  end

  initial begin : ring_sender
    ring_access_t access;
    #1ns;
    forever begin
      @(negedge ring_clk_drive);
      if (ring_since_start < 1000)
        ring_since_start = ring_since_start + 1;
      if (tx_bits_left > 0) begin
        ring_in_drive = tx_shift[31];
        tx_shift = tx_shift << 1;
        tx_bits_left = tx_bits_left - 1;
        if (tx_bits_left == 0)
          tx_last_bit_ps = now_ps() + RING_PERIOD_PS / 2;
      end
      else begin
        ring_in_drive = 0;
        // the start bit driven here is sampled at rising edge ring_since_release + 1
        if (ring_queue.size() > 0 && ring_since_start >= 33 && rst_drive === 1'b1) begin
          access = ring_queue[0];
          if (access.first && ring_since_release > 2)
            fail("first ring frame after reset could not go out in the first cycle");
          if (ring_since_release >= 3 || (access.first && ring_since_release == 2)) begin
            void'(ring_queue.pop_front());
            ring_in_drive = 1;
            tx_shift = access.frame << 1;
            tx_bits_left = 31;
            ring_since_start = 0;
            ring_frames = ring_frames + 1;
            if (!access.lost)
              ring_waiting.push_back(access);
          end
        end
      end
    end
  end

  task automatic check_frame(input logic [31:0] frame);
    ring_access_t access;
    logic [15:0] data;
    if (ring_waiting.size() == 0)
      fail($sformatf("unexpected ring frame %h", frame));
    access = ring_waiting.pop_front();
    data = frame[16:1];
    if (frame[31] !== 1'b1 || frame[30] !== access.expect_taken || frame[29:26] !== access.expect_hop
        || frame[25:17] !== access.frame[25:17] || frame[0] !== access.expect_ack
        || ((data ^ access.expect_data) & access.mask) !== 16'h0)
      fail($sformatf("ring frame %h returned %h: expected taken %0d hop %0d ack %0d data %h mask %h",
                     access.frame, frame, access.expect_taken, access.expect_hop, access.expect_ack,
                     access.expect_data, access.mask));
    if (access.store)
      captured[access.bank][access.frame[24:17]] = data;
  endtask

  always @(negedge ring_clk_drive) begin
    if (running && rst_drive === 1'b1) begin
      if (rx_count == 0) begin
        if ($isunknown(ring_out))
          fail("ring_out unknown");
        if (ring_out === 1'b1) begin
          rx_shift = 32'h1;
          rx_count = 1;
        end
      end
      else begin
        rx_shift = {rx_shift[30:0], ring_out};
        rx_count = rx_count + 1;
        if (rx_count == 32) begin
          rx_count = 0;
          check_frame(rx_shift);
        end
      end
    end
  end

  task automatic ring_sync();
    longint start;
    start = bench_cycle;
    while (ring_queue.size() > 0 || tx_bits_left > 0 || ring_waiting.size() > 0 || rx_count != 0) begin
      @(posedge clk_drive);
      if (bench_cycle - start > 200000)
        fail("ring frames did not come back");
    end
  endtask

  // TAP host
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state;

  function automatic tap_state_t tap_next(input tap_state_t s, input bit mode);
    case (s)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EX1_DR : SH_DR;
      SH_DR: return mode ? EX1_DR : SH_DR;
      EX1_DR: return mode ? UPD_DR : PAU_DR;
      PAU_DR: return mode ? EX2_DR : PAU_DR;
      EX2_DR: return mode ? UPD_DR : SH_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EX1_IR : SH_IR;
      SH_IR: return mode ? EX1_IR : SH_IR;
      EX1_IR: return mode ? UPD_IR : PAU_IR;
      PAU_IR: return mode ? EX2_IR : PAU_IR;
      EX2_IR: return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  always @(negedge trst_drive)
    tap_state = TLR;

  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck_drive);
    tms_drive = mode;
    tdi_drive = data_in;
    @(posedge tck_drive);
    data_out = tdo;
    tap_state = tap_next(tap_state, mode);
  endtask

  // Shift n bits through IR (ir = 1) or DR from Run-Test/Idle and return there.
  task automatic tap_scan(input bit ir, input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    if (tap_state == TLR)
      tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    if (ir)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [127:0] out;
    tap_scan(1'b1, 4, {124'h0, code}, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", out[3:0]));
  endtask

  // A two-state simulator shows an undriven tdo as a plain level, so the high-impedance
  // checks only count where x and z exist.
  bit four_state;

  task automatic tdo_released(output bit released, output bit known);
    known = four_state;
    released = (tdo === 1'bz);
  endtask

  task automatic tap_walk_states();
    // every state once, from Test-Logic-Reset and back
    bit path [$] = '{1, 1, 1, 1, 1, 0, 1, 0, 0, 1, 0, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0, 1, 0, 1, 1, 0, 1, 1, 1};
    bit released;
    bit known;
    @(negedge tck_drive);
    foreach (path[i]) begin
      // TMS changes after the check, well before the next rising edge
      tms_drive = path[i];
      tdi_drive = 1'b1;
      @(posedge tck_drive);
      tap_state = tap_next(tap_state, path[i]);
      @(negedge tck_drive);
      #10ns;
      tdo_released(released, known);
      if (known && (tap_state == SH_DR || tap_state == SH_IR) == released)
        fail($sformatf("tdo %s in TAP state %s", released ? "released" : "driven", tap_state.name()));
    end
  endtask

  task automatic tap_check_idcode(input logic [31:0] expected, input bit from_reset);
    logic [127:0] out;
    if (!from_reset)
      tap_ir(4'b0001);
    tap_scan(1'b0, 32, 128'h0, out);
    if (out[31:0] !== expected)
      fail($sformatf("IDCODE %h, expected %h", out[31:0], expected));
  endtask

  task automatic tap_check_bypass(input logic [31:0] pattern);
    logic [127:0] out;
    for (int code = 0; code < 2; code++) begin
      tap_ir(code == 0 ? 4'b1111 : 4'b0101);
      tap_scan(1'b0, 33, {96'h0, pattern}, out);
      if (out[0] !== 1'b0 || out[32:1] !== pattern)
        fail($sformatf("BYPASS returned %h for %h", out[32:0], pattern));
    end
  endtask

  logic [127:0] bist_status;
  longint       bist_start_ps;
  longint       bist_busy_ps;
  bit           bist_window_shown;

  // Busy seen at Capture-DR means the March was still running when this read began.
  task automatic tap_bist_status();
    logic [127:0] out;
    longint asked_ps;
    asked_ps = now_ps();
    tap_ir(4'b1001);
    tap_scan(1'b0, 123, 128'h0, out);
    bist_status = out;
    if (bist_status[2] === 1'b1)
      bist_busy_ps = asked_ps;
  endtask

  task automatic tap_bist_start();
    logic [127:0] out;
    tap_ir(4'b1000);
    tap_scan(1'b0, 1, 128'h1, out);
    bist_start_ps = now_ps();
  endtask

  // The first March that ends with done and not refused gives the power window: from the start
  // request to the last status read that still found it busy.
  task automatic figure_bist_window();
    if (bist_window_shown || bist_status[0] !== 1'b1 || bist_status[1] === 1'b1 || bist_busy_ps <= bist_start_ps)
      return;
    $display("FIGURE bist_start_ns %0d", (bist_start_ps + 999) / 1000);
    $display("FIGURE bist_end_ns %0d", bist_busy_ps / 1000);
    bist_window_shown = 1;
  endtask

  // The request is set on the falling tck edge in Update-DR. Pause-DR is held until that edge
  // comes at least 3 ns ahead of the next clk edge. trst_n then falls 1 ns after it, before clk
  // can sample the request, or with late set 0.2 ns after that clk edge, which has sampled it.
  task automatic tap_bist_start_cancelled(input int low_ns, input bit late);
    logic unused;
    longint update_ps;
    longint clk_phase_ps;
    tap_ir(4'b1000);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    forever begin
      update_ps = now_ps() + 2 * TCK_PERIOD_PS + TCK_PERIOD_PS / 2;
      clk_phase_ps = (update_ps - FIRST_EDGE_PS) % period_ps;
      if (clk_phase_ps >= 500 && period_ps - clk_phase_ps >= 3000)
        break;
      tap_step(1'b0, 1'b0, unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck_drive);
    if (now_ps() != update_ps)
      fail("Update-DR edge out of step");
    if (late)
      #((period_ps - clk_phase_ps + 200) * 1ps);
    else
      #1ns;
    trst_drive = 1'b0;
    #(low_ns * 1ns);
    trst_drive = 1'b1;
    tms_drive = 1'b1;
  endtask

  task automatic tap_trst(input int low_ns, input bit mid_scan);
    logic unused;
    bit released;
    bit known;
    if (mid_scan) begin
      tap_ir(4'b1111);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      repeat (5)
        tap_step(1'b0, 1'b1, unused);
    end
    @(negedge tck_drive);
    #13ns;
    trst_drive = 1'b0;
    #(low_ns * 1ns);
    tdo_released(released, known);
    if (known && !released)
      fail("tdo driven while trst_n is low");
    trst_drive = 1'b1;
    tms_drive = 1'b1;
  endtask

  // readout monitor
  typedef struct {
    logic [47:0] word;
    longint      cycle;
  } record_t;

  int           monitor_mode;
  logic [47:0]  expected [$];
  record_t      collected [$];
  int           word_index;
  logic [47:0]  word_shift;
  longint       word_cycle;
  longint       last_valid_cycle;
  int           records_seen;
  longint       rst_high_cycles;
  logic         ro_clk_last;

  always @(posedge clk_drive)
    if (rst_drive !== 1'b1)
      rst_high_cycles <= 0;
    else
      rst_high_cycles <= rst_high_cycles + 1;

  always @(negedge clk_drive) begin
    if (running && rst_high_cycles > 16) begin
      if ($isunknown({ro_clk, ro_valid, ro_data}))
        fail("readout pads unknown after reset");
      if (monitor_mode != MODE_IGNORE && ro_clk === ro_clk_last)
        fail("ro_clk did not toggle");
    end
    ro_clk_last = ro_clk;
  end

  bit show_records;
  bit keep_going;
  int mismatches;

  task automatic take_record(input logic [47:0] word, input longint cycle);
    records_seen = records_seen + 1;
    if (show_records)
      $display("NOTE record %0d %h at cycle %0d, expected %h", records_seen, word, cycle,
               expected.size() > 0 ? expected[0] : 48'h0);
    if (monitor_mode == MODE_EXACT) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected record %h", word));
      else if (expected[0] !== word) begin
        mismatches = mismatches + 1;
        if (!keep_going)
          fail($sformatf("record %0d is %h, expected %h", records_seen, word, expected[0]));
      end
      if (expected.size() > 0)
        void'(expected.pop_front());
    end
    else if (monitor_mode == MODE_COLLECT) begin
      if (collected.size() >= MAX_COLLECT)
        fail("too many records to collect");
      collected.push_back('{word, cycle});
    end
  endtask

  always @(negedge ro_clk) begin
    if (running && rst_drive === 1'b1) begin
      if (ro_valid === 1'b1) begin
        if (word_index == 0)
          word_cycle = bench_cycle;
        word_shift = {word_shift[31:0], ro_data};
        word_index = word_index + 1;
        last_valid_cycle = bench_cycle;
        if (word_index == 3) begin
          word_index = 0;
          take_record(word_shift, word_cycle);
        end
      end
      else begin
        if (word_index != 0 && monitor_mode != MODE_IGNORE)
          fail("ro_valid fell inside a record");
        word_index = 0;
        if (ro_data !== 16'h0 && monitor_mode != MODE_IGNORE)
          fail($sformatf("ro_data %h while idle", ro_data));
      end
    end
  end

  always @(negedge rst_drive)
    word_index = 0;

  task automatic drain(input longint quiet, input longint timeout);
    longint start;
    start = bench_cycle;
    while (!(expected.size() == 0 && word_index == 0 && bench_cycle - last_valid_cycle >= quiet
             && pad_queue.size() == 0)) begin
      @(posedge clk_drive);
      if (bench_cycle - start > timeout)
        fail($sformatf("readout did not drain: %0d expected records missing", expected.size()));
    end
  endtask

  // epoch boundaries for collected records
  longint bound_tb [0:63];
  int     bound_v [0:63];

  // A record that left as eligible is older than every record still upstream, so a record
  // that leaves ahead of an older one, of any slice, must be a forced exit of its own slice.
  task automatic check_collected(input int bank, input int base, input bit workload);
    longint keys [$];
    longint oldest_after;
    int per_slice [0:5];
    int ahead [0:5];
    int forced [0:5];
    int ahead_total;
    int epoch;
    bit marker_seen;
    logic [3:0] wire_no;
    logic [1:0] level;
    logic [21:0] lead;
    logic [19:0] width;
    longint coarse;
    for (int s = 0; s < 6; s++) begin
      per_slice[s] = 0;
      ahead[s] = 0;
      forced[s] = captured[bank][8'h20 + 8 * s + 4] - captured[base][8'h20 + 8 * s + 4];
    end
    marker_seen = 0;
    epoch = 0;
    foreach (collected[i]) begin
      {wire_no, level, lead, width} = collected[i].word;
      if (wire_no == 12) begin
        if (level != 0 || width[19:16] != 0)
          fail($sformatf("malformed marker %h", collected[i].word));
        epoch = width[15:0];
        if (epoch > 63 || bound_v[epoch] != lead[21:8] || lead[7:0] != 0)
          fail($sformatf("marker %h does not match its boundary", collected[i].word));
        marker_seen = 1;
      end
      else begin
        if (wire_no > 12 || level == 0)
          fail($sformatf("reserved record %h", collected[i].word));
        if (!marker_seen)
          fail("record before the first marker");
        per_slice[wire_no / 2]++;
        coarse = bound_tb[epoch] + ((longint'(lead[21:8]) - bound_v[epoch] + 16384) % 16384);
        keys.push_back((coarse * 256 + lead[7:0]) * 8 + wire_no / 2);
      end
    end

    // records with an older one behind them, from the last record back
    ahead_total = 0;
    for (int i = keys.size() - 1; i >= 0; i--) begin
      if (i < keys.size() - 1 && keys[i] > oldest_after) begin
        ahead[keys[i] % 8]++;
        ahead_total++;
      end
      else
        oldest_after = keys[i];
    end

    for (int s = 0; s < 6; s++)
      $display("NOTE slice %0d: %0d records at the pads, %0d ahead of an older one, counters %0d %0d %0d %0d %0d %0d",
               s, per_slice[s], ahead[s], captured[bank][8'h20 + 8 * s], captured[bank][8'h21 + 8 * s],
               captured[bank][8'h22 + 8 * s], captured[bank][8'h23 + 8 * s], captured[bank][8'h24 + 8 * s],
               captured[bank][8'h25 + 8 * s]);
    $display("NOTE %0d records collected, %0d ahead of an older one", keys.size(), ahead_total);
    for (int s = 0; s < 6; s++) begin
      if (per_slice[s] != captured[bank][8'h20 + 8 * s + 5] - captured[base][8'h20 + 8 * s + 5])
        fail($sformatf("slice %0d sent %0d records, RECORDS rose by %0d", s, per_slice[s],
                       captured[bank][8'h20 + 8 * s + 5] - captured[base][8'h20 + 8 * s + 5]));
      if (ahead[s] > forced[s])
        fail($sformatf("slice %0d sent %0d records ahead of an older one, ORDER_FORCED rose by %0d", s,
                       ahead[s], forced[s]));
      // every forced exit is one of the slice's records
      if (forced[s] > per_slice[s])
        fail($sformatf("slice %0d sent %0d records, ORDER_FORCED rose by %0d", s, per_slice[s], forced[s]));
    end
    if (workload)
      for (int s = 0; s < 6; s++)
        if (captured[bank][8'h20 + 8 * s] - captured[base][8'h20 + 8 * s] == 0)
          fail($sformatf("slice %0d dropped no edge in a saturating burst", s));
  endtask

  task automatic figure_edges(input int short_cycles, input int long_cycles);
    longint written_short;
    longint written_long;
    longint rate;
    longint fewest;
    fewest = 1 << 30;
    for (int s = 0; s < 6; s++) begin
      written_short = 6 * short_cycles - captured[1][8'h20 + 8 * s] - captured[1][8'h21 + 8 * s];
      written_long = 6 * long_cycles - (captured[2][8'h20 + 8 * s] - captured[1][8'h20 + 8 * s])
                     - (captured[2][8'h21 + 8 * s] - captured[1][8'h21 + 8 * s]);
      if (captured[2][8'h21 + 8 * s] != 0)
        fail($sformatf("slice %0d queue full during the rate bursts", s));
      rate = ((written_long - written_short) * 100) / (long_cycles - short_cycles);
      $display("NOTE slice %0d wrote %0d and %0d edges in bursts of %0d and %0d cycles", s, written_short,
               written_long, short_cycles, long_cycles);
      if (rate < fewest)
        fewest = rate;
    end
    $display("FIGURE slice_edges_per_100_cycles %0d", fewest);
  endtask

  task automatic figure_records();
    int fewest;
    int count;
    int first;
    int last;
    fewest = -1;
    first = 0;
    while (first < collected.size()) begin
      last = first;
      while (last + 1 < collected.size() && collected[last + 1].cycle - collected[last].cycle == 6)
        last++;
      // windows of 600 cycles inside one unbroken stretch of valid words
      for (int i = first; i <= last; i++) begin
        if (collected[i].cycle + 600 > collected[last].cycle + 6)
          break;
        count = 0;
        for (int j = i; j <= last && collected[j].cycle < collected[i].cycle + 600; j++)
          count++;
        if (fewest < 0 || count < fewest)
          fewest = count;
      end
      first = last + 1;
    end
    if (fewest < 0) begin
      $display("NOTE the readout never stayed busy for 600 cycles");
      fewest = 0;
    end
    $display("FIGURE records_per_600_cycles %0d", fewest);
    $display("FIGURE burst_start_ns %0d", (burst_first_ps + 999) / 1000);
    $display("FIGURE burst_end_ns %0d", burst_last_ps / 1000);
  endtask

  // rst_n pulse at a clk offset after the last bit of a ring write was sampled
  task automatic reset_sweep(input int offset, input logic [7:0] addr, input logic [15:0] data);
    ring_access_t access;
    longint release_cycle;
    access = '{frame: {1'b1, 1'b0, 4'h0, 1'b1, addr, data, 1'b0}, lost: 1, first: 0, store: 0, bank: 0,
               expect_data: 0, mask: 0, expect_hop: 0, expect_taken: 0, expect_ack: 0};
    ring_queue.push_back(access);
    while (ring_queue.size() > 0 || tx_bits_left > 0)
      @(posedge clk_drive);
    while (now_ps() < tx_last_bit_ps)
      @(posedge clk_drive);
    repeat (offset)
      @(posedge clk_drive);
    #1ns;
    rst_drive = 1'b0;
    release_cycle = bench_cycle + (RESET_LOW_PS + period_ps - 1) / period_ps + 1;
    pad_queue.push_back('{release_cycle, 16, 37, 1'b1});
    while (bench_cycle <= release_cycle + 2)
      @(posedge clk_drive);
  endtask

  // Two stored counters of one bank: the first at least `minimum`, the sum exactly `total`.
  // An address of 8'hFF stands for no second counter.
  task automatic check_counts(input int bank, input logic [7:0] first, input logic [7:0] second,
                              input int minimum, input int total);
    int sum;
    sum = captured[bank][first] + (second == 8'hFF ? 0 : captured[bank][second]);
    if (captured[bank][first] < minimum)
      fail($sformatf("counter %h is %0d, expected at least %0d", first, captured[bank][first], minimum));
    if (sum != total)
      fail($sformatf("counters %h and %h add up to %0d, expected %0d", first, second, sum, total));
  endtask

  // rst_n rose inside cycle `rise`. The edge that opens rise + 1 samples it high, and the clk
  // domain leaves reset at the next one with tfree at 0, so ro_clk stays low through rise + 2,
  // rises at the edge that opens rise + 3 and toggles from there, with the data pads at 0.
  task automatic check_release(input longint rise);
    while (bench_cycle < rise)
      @(posedge clk_drive);
    for (longint cycle = rise; cycle <= rise + 6; cycle++) begin
      @(negedge clk_drive);
      if (bench_cycle != cycle)
        fail($sformatf("release check out of step at cycle %0d", cycle));
      if (ro_clk !== (cycle >= rise + 3 ? 1'((cycle - rise - 3) % 2 == 0) : 1'b0)
          || ro_valid !== 1'b0 || ro_data !== 16'h0)
        fail($sformatf("readout pads %b %b %h in cycle %0d after the rst_n rise", ro_clk, ro_valid,
                       ro_data, cycle - rise));
    end
  endtask

  // interpreter
  task automatic run_ops();
    logic [7:0]  code;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    ring_access_t access;
    logic [127:0] out;
    longint start;
    for (int pc = 0; pc < MAX_OPS; pc++) begin
      {code, a, b, c} = ops[pc];
      case (code)
        OP_PAD: begin
          pad_queue.push_back('{longint'(a) + pad_base, int'(b[20:16]), int'(b[7:0]), b[8]});
        end
        // pad events after this step count from 50 cycles ahead
        OP_REBASE: begin
          pad_base = bench_cycle + 50 - longint'(a);
          burst_first_ps = -1;
        end
        OP_RING: begin
          access.frame = {1'b1, b[13], b[12:9], b[8], b[7:0], c[15:0], 1'b0};
          access.expect_ack = b[16];
          access.lost = b[17];
          access.store = b[18];
          access.first = b[19];
          access.bank = b[21:20];
          access.expect_data = c[31:16];
          access.mask = c[47:32];
          access.expect_hop = c[51:48];
          access.expect_taken = c[52];
          ring_queue.push_back(access);
        end
        OP_RING_SYNC: ring_sync();
        OP_WAIT: begin
          if (b[0] && bench_cycle > longint'(a))
            fail($sformatf("setup overran: cycle %0d reached before the step planned for cycle %0d",
                           bench_cycle, a));
          while (bench_cycle < longint'(a))
            @(posedge clk_drive);
        end
        OP_EXPECT: expected.push_back(c[47:0]);
        OP_MODE: begin
          monitor_mode = a;
          collected.delete();
        end
        OP_DRAIN: drain(a, b);
        OP_TAP: begin
          case (a[7:0])
            1: tap_check_idcode(c[31:0], tap_state == TLR);
            2: tap_check_bypass(c[31:0]);
            3: tap_walk_states();
            4: tap_bist_start();
            5: begin
              tap_bist_status();
              if (((bist_status[14:0] ^ c[14:0]) & (c[46:32] != 0 ? c[46:32] : 15'h7FFF)) !== 15'h0)
                fail($sformatf("MBIST_STATUS %h, expected done/refused/busy/fail %h", bist_status[14:0], c[14:0]));

              // a start clears the first-fail fields, and only a failing access loads one
              for (int m = 0; m < 12; m++)
                if (c[3 + m] == 1'b0 && (c[46:32] == 0 || c[35 + m] == 1'b1) && bist_status[15 + 9 * m +: 9] !== 9'h0)
                  fail($sformatf("MBIST_STATUS first failing access of passing macro %0d is %h, expected 0",
                                 m, bist_status[15 + 9 * m +: 9]));
            end
            6: begin
              start = bench_cycle;
              do begin
                tap_bist_status();
                if (bench_cycle - start > longint'(a[23:8]) * 1000000 / period_ps)
                  fail("BIST did not finish");
              end while (bist_status[2] === 1'b1 || (bist_status[0] !== 1'b1 && bist_status[1] !== 1'b1));
              figure_bist_window();
            end
            7: tap_trst(a[23:8], c[0]);
            8: tap_bist_start_cancelled(a[23:8], c[0]);
            default: fail("unknown TAP step");
          endcase
        end
        OP_CHECK: check_collected(b[1:0], c[5:4], c[0]);
        OP_BOUND: begin
          bound_tb[a[5:0]] = c;
          bound_v[a[5:0]] = b;
        end
        OP_FIGURE: begin
          if (a == 0)
            figure_edges(b, c);
          else
            figure_records();
        end
        OP_SWEEP: reset_sweep(a, b[7:0], c[15:0]);
        OP_COUNTS: check_counts(a[7:0], a[15:8], a[23:16], b[15:0], c[15:0]);
        OP_RELEASE: check_release(longint'(a));
        OP_PHASE: begin
          phase = a;
          $display("NOTE phase %0d at cycle %0d", phase, bench_cycle);
        end
        OP_END: begin
          ring_sync();
          drain(100, 100000);
          if (mismatches > 0)
            fail($sformatf("%0d records differed from the model", mismatches));
          return;
        end
        default: fail($sformatf("bad vector %h at line %0d", ops[pc], pc + 2));
      endcase
    end
    fail("vectors end without an end step");
  endtask

  initial begin
    // every pad and bench variable starts defined
    disc_drive = '0;
    rst_drive = 1'b0;
    bunch_drive = 1'b0;
    test_drive = 1'b0;
    ring_in_drive = 1'b0;
    tms_drive = 1'b1;
    tdi_drive = 1'b0;
    trst_drive = 1'b0;
    bench_cycle = -1;
    running = 0;
    finished = 0;
    failed = 0;
    phase = 0;
    rst_rise_ps = 0;
    pad_base = 0;
    ring_since_release = 0;
    ring_since_start = 1000;
    tx_bits_left = 0;
    tx_shift = '0;
    tx_last_bit_ps = 0;
    rx_count = 0;
    rx_shift = '0;
    ring_frames = 0;
    monitor_mode = MODE_IGNORE;
    word_index = 0;
    word_shift = '0;
    word_cycle = 0;
    last_valid_cycle = 0;
    records_seen = 0;
    rst_high_cycles = 0;
    ro_clk_last = 1'b0;
    ro_clk_last = 1'bx;
    four_state = (ro_clk_last === 1'bx);
    ro_clk_last = 1'b0;
    tap_state = TLR;
    bist_status = '0;
    bist_start_ps = 0;
    bist_busy_ps = 0;
    bist_window_shown = 0;
    burst_first_ps = -1;
    burst_last_ps = 0;
    for (int i = 0; i < 64; i++) begin
      bound_tb[i] = 0;
      bound_v[i] = 0;
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 256; i++)
        captured[k][i] = 0;
    for (int i = 0; i < MAX_OPS; i++)
      ops[i] = '0;

    period_ns = 8.3167;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    show_records = $test$plusargs("show_records");
    keep_going = $test$plusargs("keep_going");
    mismatches = 0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 600000;
    case_file = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_file, ops);
    if (ops[0][127:120] == 8'h00)
      fail({"no vectors in ", case_file});
    $display("NOTE %s, clk period %0d ps", case_file, period_ps);
    if (!four_state)
      $display("NOTE two-state simulator: tdo high impedance is not checked in this run");

    running = 1;
    run_ops();
    $display("NOTE %0d ring frames, %0d records, ended at cycle %0d", ring_frames, records_seen, bench_cycle);
    $display("BENCH PASS");
    finished = 1;
  end

endmodule
