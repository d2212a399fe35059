// Time-ordering buffer between the pair engine and the merge tree.
// Records are kept sorted by lead: a new record is compared with every entry
// at once and goes in behind all entries that are not younger than it. The
// head is offered as eligible once its lead is older than the watermark,
// which bounds every lead still upstream, so an offered head can only leave
// by head_pop and no later record is put in front of it. When the buffer is
// full and the pair engine holds a record, the head is offered as forced.
// Each entry is clocked only when a pop or an insert changes it.
module order_buffer #(
  parameter int ORDER_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        record_valid,
  input  logic [49:0] record,
  input  logic [23:0] watermark,
  input  logic        head_sample,
  input  logic        head_pop,
  output logic        full,
  output logic        empty,
  output logic        head_valid,
  output logic        head_forced,
  output logic [49:0] head_record,
  output logic [15:0] count_order_forced,
  output logic [15:0] count_records
);

  logic [ORDER_DEPTH-1:0][49:0] entry;
  logic [ORDER_DEPTH-1:0]       entry_valid;
  logic                         head_eligible;

  logic                         accept;
  logic [ORDER_DEPTH-1:0]       ahead;
  logic [ORDER_DEPTH-1:0]       ahead_before;
  logic [ORDER_DEPTH-1:0]       ahead_after;
  logic [ORDER_DEPTH-1:0][49:0] entry_before;
  logic [ORDER_DEPTH-1:0][49:0] entry_after;
  logic [ORDER_DEPTH-1:0]       valid_before;
  logic                         eligible_head;
  logic                         eligible_second;
  logic                         eligible_record;
  logic                         next_eligible;
  logic                         sampled_forced;
  logic                         forced_pop;
  logic                         forced_enable;
  logic                         forced_clock;
  logic                         records_enable;
  logic                         records_clock;
  logic                         reset_done;

  function automatic logic older(input logic [23:0] left, input logic [23:0] right);
    logic [23:0] difference;
    difference = left - right;
    return difference[23];
  endfunction

  assign full = entry_valid[ORDER_DEPTH-1];
  assign empty = ~entry_valid[0];
  assign accept = record_valid & ~full;

  // Insert position
  // ahead[i] is set for entries that stay in front of the new record.
  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_order
    assign ahead[index] = entry_valid[index] & ~(accept & older(record[43:20], entry[index][43:20]));
  end

  // Neighbours, for the shift towards the tail and towards the head
  assign ahead_before = {ahead[ORDER_DEPTH-2:0], 1'b1};
  assign ahead_after = {1'b0, ahead[ORDER_DEPTH-1:1]};
  assign entry_before = {entry[ORDER_DEPTH-2:0], record};
  assign entry_after = {50'd0, entry[ORDER_DEPTH-1:1]};

  // Gates open in reset
  // The clock gates here stay open through reset and the cycle after it, so
  // each bank takes its reset value in two-state simulation, where an
  // asynchronous reset already low at time zero acts only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Entries
  // An entry is clocked only when it takes a new value. On a pop it moves
  // towards the head or takes the record, on an insert alone it moves towards
  // the tail or takes the record, and it holds when it stays in front of the
  // record or lies behind the first free entry. Free entries are never read.
  // The insert compare now reaches the gate enable, which needs about 0.4 to
  // 0.7 ns more than the same logic into D. The order buffer has more than
  // 1 ns of slack on these paths, so we accept that.
  assign valid_before = {entry_valid[ORDER_DEPTH-2:0], 1'b1};

  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [49:0] entry_next;
    logic [49:0] data;

    assign entry_enable = head_pop ? (ahead_after[index] | ahead[index]) : (accept & valid_before[index] & ~ahead[index]);

    always_comb begin
      if (head_pop) begin
        entry_next = ahead_after[index] ? entry_after[index] : record;
      end else begin
        entry_next = ahead_before[index] ? record : entry_before[index];
      end
    end

    // The first edge after reset loads record into entry 0 and zeros behind
    // it. The pair engine's record is itself still at its reset value then.
    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_enable | ~reset_done),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= entry_next;
      end
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (head_pop) begin
      entry_valid <= accept ? entry_valid : {1'b0, entry_valid[ORDER_DEPTH-1:1]};
    end else if (accept) begin
      entry_valid <= {entry_valid[ORDER_DEPTH-2:0], 1'b1};
    end
  end

  // Head eligibility for the next cycle
  assign eligible_head = older(entry[0][43:20], watermark);
  assign eligible_second = older(entry[1][43:20], watermark);
  assign eligible_record = older(record[43:20], watermark);

  always_comb begin
    if (head_pop) begin
      next_eligible = ahead_after[0] ? eligible_second : (accept & eligible_record);
    end else if (accept && !ahead[0]) begin
      next_eligible = eligible_record;
    end else begin
      next_eligible = entry_valid[0] & eligible_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_eligible <= 1'b0;
    end else begin
      head_eligible <= next_eligible;
    end
  end

  // Head offer
  assign head_forced = full & record_valid & ~head_eligible;
  assign head_valid = head_eligible | head_forced;
  assign head_record = entry[0];

  // Counters
  // Each counter adds its own enable, so it holds in the open cycle after
  // reset. A pop counts as forced by the head's state when its merge round
  // sampled it, because a forced head can turn eligible before the pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_forced <= 1'b0;
    end else if (head_sample) begin
      sampled_forced <= head_forced;
    end
  end

  assign forced_pop = head_pop & sampled_forced;
  assign forced_enable = forced_pop & ~&count_order_forced;
  assign records_enable = head_pop & ~&count_records;

  clock_gate u_gate_forced (
    .clk         (clk),
    .enable      (forced_enable | ~reset_done),
    .test_enable (test_mode),
    .gated_clk   (forced_clock)
  );

  always_ff @(posedge forced_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_order_forced <= '0;
    end else begin
      count_order_forced <= count_order_forced + {15'd0, forced_enable};
    end
  end

  clock_gate u_gate_records (
    .clk         (clk),
    .enable      (records_enable | ~reset_done),
    .test_enable (test_mode),
    .gated_clk   (records_clock)
  );

  always_ff @(posedge records_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_records <= '0;
    end else begin
      count_records <= count_records + {15'd0, records_enable};
    end
  end

  // A popped head was older than the watermark, and every record still
  // upstream is not, so none can be inserted in front of it.
  assert property (@(posedge clk) disable iff (!rst_n) !(head_pop && accept && !ahead[0]));

endmodule
