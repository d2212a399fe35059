// Unit testbench of one TDC slice, with a stand-in for the merge tree
`timescale 1ns / 1ps

module tdc_slice_tb;

  localparam int SLICE = 2;
  localparam int ORDER_DEPTH = 4;
  localparam logic [3:0] WIRE_LOW = 4'd4;
  localparam logic [3:0] WIRE_HIGH = 4'd5;
  localparam logic [19:0] WIDTH_CUT = 20'hFFFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [29:0] cb_fine = '0;
  logic [5:0]  cb_pol = '0;
  logic [5:0]  cb_valid = '0;
  logic [15:0] now = '0;
  logic        run = 1'b0;
  logic [13:0] age_limit = 14'd4096;
  logic [23:0] watermark = '0;
  logic [23:0] floor_time;
  logic        head_valid;
  logic        head_forced;
  logic [49:0] head_record;
  logic        head_pop = 1'b0;
  logic        idle;
  logic        cal_we = 1'b0;
  logic        cal_re = 1'b0;
  logic [7:0]  cal_addr = '0;
  logic [15:0] cal_wdata = '0;
  logic [15:0] cal_rdata;
  logic [15:0] count_capture_drop;
  logic [15:0] count_queue_drop;
  logic [15:0] count_age_drop;
  logic [15:0] count_pair_error;
  logic [15:0] count_order_forced;
  logic [15:0] count_records;
  logic        bist_en = 1'b0;
  logic        bist_port = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        queue_reset = 1'b0;
  logic [1:0]  bist_fail;
  logic [8:0]  bist_fail_cal;
  logic [8:0]  bist_fail_queue;

  tdc_slice #(
    .SLICE       (SLICE),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cb_fine            (cb_fine),
    .cb_pol             (cb_pol),
    .cb_valid           (cb_valid),
    .now                (now),
    .run                (run),
    .age_limit          (age_limit),
    .watermark          (watermark),
    .floor_time         (floor_time),
    .head_valid         (head_valid),
    .head_forced        (head_forced),
    .head_record        (head_record),
    .head_sample        (round == 2'd0),
    .head_pop           (head_pop),
    .idle               (idle),
    .cal_we             (cal_we),
    .cal_re             (cal_re),
    .cal_addr           (cal_addr),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata),
    .count_capture_drop (count_capture_drop),
    .count_queue_drop   (count_queue_drop),
    .count_age_drop     (count_age_drop),
    .count_pair_error   (count_pair_error),
    .count_order_forced (count_order_forced),
    .count_records      (count_records),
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
    .bist_fail          (bist_fail),
    .bist_fail_cal      (bist_fail_cal),
    .bist_fail_queue    (bist_fail_queue)
  );

  always #4.15835 clk = ~clk;

  // Cycle counter, as the coarse counter's tfree
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Merge tree stand-in
  // A round is four cycles: the head is sampled in cycle 0 and popped in
  // cycle 3, and the watermark is the floor delayed by two registers.
  logic [1:0]  round = '0;
  logic        sampled_valid = 1'b0;
  logic        sampled_forced = 1'b0;
  logic [49:0] sampled_record = '0;
  logic [23:0] watermark_stage = '0;
  logic        pop_enable = 1'b1;
  logic        watermark_hold = 1'b0;
  logic        last_valid = 1'b0;
  logic [23:0] last_lead = '0;
  logic [49:0] received[$];
  int          forced_seen = 0;
  int          errors = 0;

  always @(posedge clk) begin
    round <= round + 2'd1;
    watermark_stage <= floor_time;
    if (!watermark_hold) begin
      watermark <= watermark_stage;
    end

    if (round == 2'd0) begin
      sampled_valid <= head_valid & pop_enable;
      sampled_forced <= head_forced;
      sampled_record <= head_record;
    end

    head_pop <= (round == 2'd2) & sampled_valid;

    if (round == 2'd3 && head_pop) begin
      if (head_record != sampled_record) begin
        $display("FAIL head changed between sample and pop: %h then %h", sampled_record, head_record);
        errors++;
      end
      if (sampled_forced) begin
        forced_seen++;
      end else begin
        if (last_valid && (((sampled_record[43:20] - last_lead) & 24'h800000) != 0)) begin
          $display("FAIL record out of lead order: %h after lead %h", sampled_record, last_lead);
          errors++;
        end
        last_valid <= 1'b1;
        last_lead <= sampled_record[43:20];
      end
      received.push_back(sampled_record);
    end
  end

  // Age decision of every edge that the pair engine takes
  always @(posedge clk) begin
    if (dut.edge_valid && dut.edge_done) begin
      if (dut.edge_old != (((dut.edge_time[23:8] - (now - {2'b00, age_limit})) & 16'h8000) != 0)) begin
        $display("FAIL age decision of edge %h at cycle %0d", dut.edge_time, now);
        errors++;
      end
    end
  end

  // Checks
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end else begin
      $display("pass %s", what);
    end
  endtask

  // Calibration word: bin centre one cycle back, plus the disc number
  function automatic logic [15:0] cal_word(input int disc, input int fine);
    return 16'(-256 + 8 * fine + 4 + disc);
  endfunction

  // Drive one edge into the current cycle and return its calibrated time
  function automatic logic [23:0] put(input int disc, input bit polarity, input int fine);
    logic [15:0] word;
    word = cal_word(disc, fine);
    cb_valid[disc] = 1'b1;
    cb_pol[disc] = polarity;
    cb_fine[5 * disc +: 5] = 5'(fine);
    return {now, 8'h00} + {{8{word[15]}}, word};
  endfunction

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cb_valid = '0;
    end
  endtask

  function automatic logic [49:0] make_record(input logic [3:0] wire_number, input logic [1:0] level,
                                              input logic [23:0] lead, input logic [19:0] width);
    return {wire_number, level, lead, width};
  endfunction

  // Wait for the records to drain, then compare them with the expected list
  logic [49:0] expected[$];

  task automatic compare_records(input string what, input int cycles);
    step(cycles);
    if (received.size() != expected.size()) begin
      $display("FAIL %s: %0d records, %0d expected", what, received.size(), expected.size());
      foreach (received[i]) $display("  got %h", received[i]);
      foreach (expected[i]) $display("  exp %h", expected[i]);
      errors++;
    end else begin
      for (int i = 0; i < expected.size(); i++) begin
        if (received[i] != expected[i]) begin
          $display("FAIL %s: record %0d is %h, expected %h", what, i, received[i], expected[i]);
          errors++;
        end
      end
      $display("pass %s (%0d records)", what, expected.size());
    end
    received.delete();
    expected.delete();
  endtask

  // Calibration table through the ring port
  task automatic load_table();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      cal_we = 1'b1;
      cal_addr = 8'(address);
      cal_wdata = (address < 192) ? cal_word(address / 32, address % 32) : 16'h0000;
    end
    @(negedge clk);
    cal_we = 1'b0;
  endtask

  task automatic read_table(input int address);
    @(negedge clk);
    cal_re = 1'b1;
    cal_addr = 8'(address);
    @(negedge clk);
    cal_re = 1'b0;
    @(negedge clk);
    check(cal_rdata == cal_word(address / 32, address % 32), $sformatf("table word %0d reads back", address));
  endtask

  // March element over every address of the selected port
  task automatic march(input bit port, input bit down, input bit read_first, input bit read_value,
                       input bit write_second, input bit write_value, input int fault_address);
    for (int step_index = 0; step_index < 256; step_index++) begin
      automatic int address = down ? 255 - step_index : step_index;
      if (read_first) begin
        @(negedge clk);
        bist_port = port;
        bist_re = 1'b1;
        bist_we = 1'b0;
        bist_addr = 8'(address);
        bist_check = 1'b1;
        bist_expect = read_value;
        if (address == fault_address) begin
          fork
            begin
              @(posedge clk);
              @(posedge clk);
              #1;
              force dut.u_sram_cal.macro_data[3] = 1'b1;
              @(posedge clk);
              #1;
              release dut.u_sram_cal.macro_data[3];
            end
          join_none
        end
      end
      if (write_second) begin
        @(negedge clk);
        bist_port = port;
        bist_re = 1'b0;
        bist_we = 1'b1;
        bist_addr = 8'(address);
        bist_data = write_value;
        bist_check = 1'b0;
      end
    end
    @(negedge clk);
    bist_re = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
  endtask

  // March C- on one port. A fault address makes bit 3 of the calibration
  // macro read 1 at that address in the closing r0 element, where reads of
  // neighbouring addresses follow each other.
  task automatic march_phase(input bit port, input int fault_address);
    march(port, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, -1);
    march(port, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, -1);
    march(port, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, -1);
    march(port, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, -1);
    march(port, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, -1);
    march(port, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, fault_address);
  endtask

  task automatic bist_enable(input bit value);
    @(negedge clk);
    bist_en = value;
    step(2);
  endtask

  logic [23:0] time_a;
  logic [23:0] time_b;
  logic [23:0] time_c;
  logic [23:0] time_d;
  logic [23:0] time_e;
  logic [23:0] time_f;
  logic [15:0] count_before;

  initial begin
    step(3);
    rst_n = 1'b1;
    step(3);

    // Calibration write and read back
    load_table();
    read_table(0);
    read_table(77);
    read_table(191);
    step(4);
    check(idle == 1'b1, "stopped slice is idle");

    run = 1'b1;
    step(4);

    // Ordinary pulses on each threshold
    time_a = put(0, 1'b1, 3);
    step(5);
    time_b = put(0, 1'b0, 17);
    step(20);
    expected.push_back(make_record(WIRE_LOW, 2'd1, time_a, 20'(time_b - time_a)));

    time_a = put(3, 1'b1, 9);
    step(1);
    time_c = put(4, 1'b1, 30);
    step(4);
    time_d = put(4, 1'b0, 1);
    step(2);
    time_b = put(3, 1'b0, 12);
    step(20);
    expected.push_back(make_record(WIRE_HIGH, 2'd2, time_a, 20'(time_b - time_a)));

    time_a = put(0, 1'b1, 0);
    time_c = put(1, 1'b1, 20);
    step(1);
    time_c = put(2, 1'b1, 31);
    step(3);
    time_d = put(2, 1'b0, 4);
    step(1);
    time_d = put(1, 1'b0, 14);
    step(1);
    time_b = put(0, 1'b0, 28);
    step(20);
    expected.push_back(make_record(WIRE_LOW, 2'd3, time_a, 20'(time_b - time_a)));

    // R2, threshold 2 crossed before threshold 1
    time_a = put(0, 1'b1, 1);
    step(1);
    time_c = put(2, 1'b1, 10);
    step(1);
    time_c = put(1, 1'b1, 20);
    step(3);
    time_d = put(2, 1'b0, 2);
    step(1);
    time_d = put(1, 1'b0, 2);
    step(1);
    time_b = put(0, 1'b0, 2);
    step(20);
    expected.push_back(make_record(WIRE_LOW, 2'd3, time_a, 20'(time_b - time_a)));

    // Both wires in one cycle
    time_a = put(0, 1'b1, 5);
    time_c = put(3, 1'b1, 5);
    step(3);
    time_b = put(0, 1'b0, 6);
    time_d = put(3, 1'b0, 6);
    step(1);
    expected.push_back(make_record(WIRE_LOW, 2'd1, time_a, 20'(time_b - time_a)));
    expected.push_back(make_record(WIRE_HIGH, 2'd1, time_c, 20'(time_d - time_c)));
    compare_records("ordinary pulses on each threshold", 400);

    // R3, pile-up on threshold 1
    time_a = put(0, 1'b1, 2);
    step(2);
    time_c = put(1, 1'b1, 2);
    step(2);
    time_d = put(1, 1'b0, 2);
    step(2);
    time_e = put(1, 1'b1, 2);
    step(2);
    time_d = put(1, 1'b0, 2);
    step(2);
    time_b = put(0, 1'b0, 2);
    step(1);
    expected.push_back(make_record(WIRE_LOW, 2'd2, time_a, 20'(time_e - time_a)));
    expected.push_back(make_record(WIRE_LOW, 2'd2, time_e, 20'(time_b - time_e)));
    compare_records("R3 pile-up", 400);
    check(count_pair_error == 16'd0, "no pairing error so far");

    // R4, lost trailing edge on threshold 0 and on threshold 1
    time_a = put(3, 1'b1, 11);
    step(4);
    time_c = put(3, 1'b1, 13);
    step(3);
    time_b = put(3, 1'b0, 15);
    step(10);
    time_d = put(3, 1'b1, 1);
    step(1);
    time_e = put(4, 1'b1, 1);
    step(2);
    time_e = put(4, 1'b1, 7);
    step(2);
    time_e = put(4, 1'b0, 7);
    step(2);
    time_f = put(3, 1'b0, 7);
    step(1);
    expected.push_back(make_record(WIRE_HIGH, 2'd1, time_a, 20'(time_c - time_a)));
    expected.push_back(make_record(WIRE_HIGH, 2'd1, time_c, 20'(time_b - time_c)));
    expected.push_back(make_record(WIRE_HIGH, 2'd2, time_d, 20'(time_f - time_d)));
    compare_records("R4 lost trailing edge", 400);
    check(count_pair_error == 16'd2, "R4 counts two pairing errors");

    // R7, trailing edges without leading edges
    time_a = put(5, 1'b0, 4);
    step(3);
    time_a = put(0, 1'b0, 4);
    step(1);
    compare_records("R7 trailing edge alone", 300);
    check(count_pair_error == 16'd4, "R7 counts two pairing errors");

    // R0, cut at the maximum width, by an edge (wire 4) and on an empty queue (wire 5)
    time_a = put(0, 1'b1, 8);
    step(1);
    time_c = put(3, 1'b1, 8);
    step(4100);
    time_b = put(0, 1'b0, 8);
    step(300);
    time_d = put(3, 1'b0, 8);
    step(1);
    expected.push_back(make_record(WIRE_LOW, 2'd1, time_a, WIDTH_CUT));
    expected.push_back(make_record(WIRE_HIGH, 2'd1, time_c, WIDTH_CUT));
    expected.push_back(make_record(WIRE_LOW, 2'd1, time_a + 24'h0FFFFF, 20'(time_b - time_a - 24'h0FFFFF)));
    expected.push_back(make_record(WIRE_HIGH, 2'd1, time_c + 24'h0FFFFF, 20'(time_d - time_c - 24'h0FFFFF)));
    compare_records("R0 cut at the maximum width", 400);

    // Capture drop: all six discriminators on every cycle for four cycles
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int disc = 0; disc < 6; disc++) begin
        time_a = put(disc, cycle[0] == 1'b0, 2 * disc);
      end
      step(1);
    end
    step(400);
    check(count_capture_drop == 16'd9, $sformatf("capture drops counted (%0d)", count_capture_drop));
    received.delete();

    // Order buffer held: no pops and a frozen watermark
    pop_enable = 1'b0;
    watermark_hold = 1'b1;
    age_limit = 14'd200;
    step(8);
    for (int pulse = 0; pulse < ORDER_DEPTH + 2; pulse++) begin
      time_a = put(0, 1'b1, 1);
      step(1);
      time_a = put(0, 1'b0, 9);
      step(3);
    end
    step(20);
    check(head_forced == 1'b1, "full order buffer offers its head as forced");

    // Queue full: one wire at one edge per cycle while the pair engine is held
    for (int cycle = 0; cycle < 200; cycle++) begin
      time_a = put(cycle % 2, cycle % 4 < 2, 3);
      step(1);
    end
    step(10);
    // The buffer and the output register fill up, the last two pulses wait in
    // the queue, and 124 of the 200 edges still fit.
    check(count_queue_drop == 16'd76, $sformatf("queue drops counted (%0d)", count_queue_drop));

    // Forced exits, then ageing edges
    count_before = count_order_forced;
    pop_enable = 1'b1;
    step(40);
    check(count_order_forced > count_before, $sformatf("forced exits counted (%0d)", count_order_forced));
    check(forced_seen > 0, "forced heads reached the merge tree");
    step(300);
    watermark_hold = 1'b0;
    step(3000);
    check(count_age_drop > 16'd0, $sformatf("aged edges dropped (%0d)", count_age_drop));

    // Ageing at the limit: one wire fed at one edge per cycle, so the queue
    // grows and the age at dequeue sweeps across the limit.
    age_limit = 14'd64;
    count_before = count_age_drop;
    step(4);
    for (int cycle = 0; cycle < 300; cycle++) begin
      time_a = put(3 + cycle % 2, cycle % 4 < 2, 5);
      step(1);
    end
    step(600);
    check(count_age_drop > count_before, $sformatf("edges past the age limit dropped (%0d)", count_age_drop - count_before));
    age_limit = 14'd4096;
    step(4);
    received.delete();
    last_valid = 1'b0;

    // Stop right behind a pulse, which must still come out
    time_a = put(3, 1'b1, 6);
    step(6);
    time_b = put(3, 1'b0, 9);
    step(1);
    run = 1'b0;
    expected.push_back(make_record(WIRE_HIGH, 2'd1, time_a, 20'(time_b - time_a)));
    compare_records("pulse in flight at stop", 400);
    check(idle == 1'b1, "slice idle after stop");
    check(count_records > 16'd0, $sformatf("records counted (%0d)", count_records));

    // Memory test, with a read fault forced on the calibration macro at address 37
    bist_enable(1'b1);
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    march_phase(1'b0, 37);
    step(2);
    force dut.u_sram_queue.macro_b_data[7] = 1'b1;
    march_phase(1'b1, -1);
    step(4);
    release dut.u_sram_queue.macro_b_data[7];
    check(bist_fail == 2'b11, "memory test finds both faults");
    check(bist_fail_cal == 9'h025, $sformatf("calibration fault at port 0 address 37 (%h)", bist_fail_cal));
    check(bist_fail_queue == 9'h100, $sformatf("queue fault at port B address 0 (%h)", bist_fail_queue));

    // Clean run
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    march_phase(1'b0, -1);
    march_phase(1'b1, -1);
    step(4);
    check(bist_fail == 2'b00, "memory test passes without faults");
    bist_enable(1'b0);
    @(negedge clk);
    queue_reset = 1'b1;
    @(negedge clk);
    queue_reset = 1'b0;

    // Reload and run after the memory test
    load_table();
    read_table(100);
    run = 1'b1;
    step(4);
    time_a = put(3, 1'b1, 21);
    time_c = put(4, 1'b1, 22);
    time_d = put(5, 1'b1, 23);
    step(2);
    time_d = put(5, 1'b0, 6);
    step(1);
    time_d = put(4, 1'b0, 6);
    step(1);
    time_b = put(3, 1'b0, 6);
    step(1);
    expected.push_back(make_record(WIRE_HIGH, 2'd3, time_a, 20'(time_b - time_a)));
    compare_records("pulse after the memory test", 400);

    if (errors == 0) begin
      $display("PASS tdc_slice_tb");
    end else begin
      $display("FAIL tdc_slice_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
