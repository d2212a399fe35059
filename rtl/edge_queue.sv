// Per-wire edge queues of one slice, 128 edges per wire in one two-port macro.
// Port A writes calibrated edges at {wire, write pointer}. Port B reads wire 0
// on even cycles and wire 1 on odd ones, and the pair engine then either takes
// the edge or asks for it again. A read moves the read pointer ahead at once,
// so a retry rewinds it to the done pointer and cancels the read issued in the
// same cycle. Fullness and the wire floor follow the done pointer, which only
// moves when the pair engine takes an edge.
module edge_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     now,
  input  logic [13:0]     age_limit,
  input  logic            queue_reset,
  input  logic            add_valid,
  input  logic            add_wire,
  input  logic [1:0]      add_threshold,
  input  logic            add_pol,
  input  logic [23:0]     add_time,
  output logic            queue_write,
  output logic [7:0]      queue_write_address,
  output logic [31:0]     queue_write_data,
  output logic            queue_read,
  output logic [7:0]      queue_read_address,
  input  logic [26:0]     queue_data,
  output logic            edge_valid,
  output logic            edge_wire,
  output logic            edge_pol,
  output logic [1:0]      edge_threshold,
  output logic [23:0]     edge_time,
  output logic            edge_old,
  input  logic            edge_done,
  input  logic            edge_retry,
  output logic [1:0]      queue_busy,
  output logic [1:0][23:0] queue_floor,
  output logic [15:0]     count_queue_drop,
  output logic [15:0]     count_age_drop
);

  // A queue's floor lies this far below its last edge, because calibration
  // can move edges of one wire past each other by up to 256 cycles.
  localparam logic [23:0] QUEUE_MARGIN = 24'h010000;

  logic [1:0][7:0] write_pointer;
  logic [1:0][7:0] read_pointer;
  logic [1:0][7:0] done_pointer;
  logic [1:0]      full;
  logic [1:0]      pending;

  logic            read_wire;
  logic            queue_drop;
  logic            issued_valid;
  logic            issued_wire;

  logic [15:0]     age_offset;
  logic [15:0]     age_floor;
  logic [15:0]     age_difference;
  logic            age_drop;

  // Queue state
  for (genvar w = 0; w < 2; w++) begin : g_state
    assign full[w] = (write_pointer[w] ^ done_pointer[w]) == 8'h80;
    assign pending[w] = write_pointer[w] != read_pointer[w];
    assign queue_busy[w] = write_pointer[w] != done_pointer[w];
  end

  // Enqueue
  assign queue_write = add_valid & ~full[add_wire];
  assign queue_drop = add_valid & full[add_wire];
  assign queue_write_address = {add_wire, write_pointer[add_wire][6:0]};
  assign queue_write_data = {5'b00000, add_pol, add_threshold, add_time};

  // Dequeue slot
  assign read_wire = now[0];
  assign queue_read = pending[read_wire];
  assign queue_read_address = {read_wire, read_pointer[read_wire][6:0]};

  // Pointers and floors
  for (genvar w = 0; w < 2; w++) begin : g_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[w] <= '0;
        read_pointer[w] <= '0;
        done_pointer[w] <= '0;
        queue_floor[w] <= '0;
      end else begin
        if (queue_reset) begin
          write_pointer[w] <= '0;
        end else if (queue_write & (add_wire == w)) begin
          write_pointer[w] <= write_pointer[w] + 8'd1;
        end

        if (queue_reset) begin
          read_pointer[w] <= '0;
        end else if (edge_retry & (edge_wire == w)) begin
          read_pointer[w] <= done_pointer[w];
        end else if (queue_read & (read_wire == w)) begin
          read_pointer[w] <= read_pointer[w] + 8'd1;
        end

        if (queue_reset) begin
          done_pointer[w] <= '0;
        end else if (edge_done & (edge_wire == w)) begin
          done_pointer[w] <= done_pointer[w] + 8'd1;
        end

        if (edge_done & (edge_wire == w)) begin
          queue_floor[w] <= edge_time - QUEUE_MARGIN;
        end else if (queue_write & (add_wire == w) & ~queue_busy[w]) begin
          queue_floor[w] <= add_time - QUEUE_MARGIN;
        end
      end
    end
  end

  // Read in flight, then the registered word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_wire <= 1'b0;
      edge_valid <= 1'b0;
      edge_wire <= 1'b0;
    end else begin
      issued_valid <= queue_read & ~edge_retry;
      issued_wire <= read_wire;
      edge_valid <= issued_valid;
      edge_wire <= issued_wire;
    end
  end

  assign edge_time = queue_data[23:0];
  assign edge_threshold = queue_data[25:24];
  assign edge_pol = queue_data[26];

  // Age limit
  // The floor is registered one cycle ahead, so it is formed from now + 1,
  // and the limit's share of it is registered first to keep one adder per
  // stage. The limit is static while edges flow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_offset <= '0;
      age_floor <= '0;
    end else begin
      age_offset <= 16'd1 - {2'b00, age_limit};
      age_floor <= now + age_offset;
    end
  end

  assign age_difference = edge_time[23:8] - age_floor;
  assign edge_old = age_difference[15];
  assign age_drop = edge_done & edge_old;

  // Drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_queue_drop <= '0;
      count_age_drop <= '0;
    end else begin
      if (queue_drop & ~&count_queue_drop) begin
        count_queue_drop <= count_queue_drop + 16'd1;
      end
      if (age_drop & ~&count_age_drop) begin
        count_age_drop <= count_age_drop + 16'd1;
      end
    end
  end

endmodule
