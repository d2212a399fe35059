// Orders the six slices' head records by lead and computes the global watermark.
// A round samples every head, passes them through three registered levels of merge nodes and
// pops the winner at the end of its fourth cycle, so every slice sees the same number of stages
// and equal-age records always meet. A round starts only when the epoch table will be free and
// the output FIFO has room for a record and a marker. The samples are clocked only at a round's
// start, each level's record and source only while a valid record arrives at it, and the output
// record only when the root has a winner, so an idle tree clocks none of its data.
module merge_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  head_valid,
  input  logic [49:0] head_record [6],
  output logic        head_sample,
  output logic [5:0]  head_pop,
  output logic        heads_idle,
  input  logic [23:0] floor_time [6],
  output logic [23:0] watermark,
  input  logic [4:0]  fifo_count,
  input  logic        fifo_write,
  output logic        record_valid,
  output logic [49:0] record,
  input  logic        record_taken
);

  logic        start;
  logic        stage1;
  logic        stage2;
  logic        stage3;
  logic [5:0]  sample_valid;
  logic [49:0] sample_record [6];
  logic [2:0]  level1_valid_next;
  logic [49:0] level1_record_next [3];
  logic [5:0]  level1_source_next [3];
  logic [2:0]  level1_valid;
  logic [49:0] level1_record [3];
  logic [5:0]  level1_source [3];
  logic        level2_valid_next;
  logic [49:0] level2_record_next;
  logic [5:0]  level2_source_next;
  logic [1:0]  level2_valid;
  logic [1:0]  level2_enable;
  logic [49:0] level2_record_in [2];
  logic [5:0]  level2_source_in [2];
  logic [49:0] level2_record [2];
  logic [5:0]  level2_source [2];
  logic        sample_clock;
  logic        record_enable;
  logic        record_clock;
  logic        root_valid;
  logic [49:0] root_record;
  logic [5:0]  root_source;
  logic [5:0]  fifo_room_count;
  logic [23:0] floor_q [6];
  logic [23:0] floor_difference;
  logic [5:0]  beaten [6];
  logic [5:0]  minimum;
  logic [23:0] watermark_next;

  // Round control
  assign fifo_room_count = {1'b0, fifo_count} + {5'd0, fifo_write};
  assign start = ~stage1 & ~stage2 & ~stage3 & (~record_valid | record_taken) & (fifo_room_count <= 6'd14);
  assign head_sample = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= start;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Head samples
  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      for (int s = 0; s < 6; s++) begin
        sample_record[s] <= '0;
      end
    end else begin
      sample_valid <= head_valid;
      for (int s = 0; s < 6; s++) begin
        sample_record[s] <= head_record[s];
      end
    end
  end

  // First level, slice pairs
  // A node's record and source are read only while its valid is set, so they load only when
  // a valid record arrives and otherwise keep the last one.
  for (genvar n = 0; n < 3; n++) begin : g_level1
    logic        level1_clock;
    logic [49:0] record_q;
    logic [5:0]  source_q;

    merge_node u_node (
      .a_valid    (sample_valid[2*n]),
      .a_record   (sample_record[2*n]),
      .a_source   (6'(1) << (2*n)),
      .b_valid    (sample_valid[2*n+1]),
      .b_record   (sample_record[2*n+1]),
      .b_source   (6'(2) << (2*n)),
      .out_valid  (level1_valid_next[n]),
      .out_record (level1_record_next[n]),
      .out_source (level1_source_next[n])
    );

    clock_gate u_gate_level1 (
      .clk         (clk),
      .enable      (level1_valid_next[n]),
      .test_enable (test_mode),
      .gated_clk   (level1_clock)
    );

    always_ff @(posedge level1_clock or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
        source_q <= '0;
      end else begin
        record_q <= level1_record_next[n];
        source_q <= level1_source_next[n];
      end
    end

    assign level1_record[n] = record_q;
    assign level1_source[n] = source_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= '0;
    end else begin
      level1_valid <= level1_valid_next;
    end
  end

  // Second level, slices 0 to 3 merged and slices 4 and 5 delayed
  merge_node u_level2_node (
    .a_valid    (level1_valid[0]),
    .a_record   (level1_record[0]),
    .a_source   (level1_source[0]),
    .b_valid    (level1_valid[1]),
    .b_record   (level1_record[1]),
    .b_source   (level1_source[1]),
    .out_valid  (level2_valid_next),
    .out_record (level2_record_next),
    .out_source (level2_source_next)
  );

  assign level2_enable = {level1_valid[2], level2_valid_next};
  assign level2_record_in[0] = level2_record_next;
  assign level2_record_in[1] = level1_record[2];
  assign level2_source_in[0] = level2_source_next;
  assign level2_source_in[1] = level1_source[2];

  for (genvar k = 0; k < 2; k++) begin : g_level2
    logic        level2_clock;
    logic [49:0] record_q;
    logic [5:0]  source_q;

    clock_gate u_gate_level2 (
      .clk         (clk),
      .enable      (level2_enable[k]),
      .test_enable (test_mode),
      .gated_clk   (level2_clock)
    );

    always_ff @(posedge level2_clock or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
        source_q <= '0;
      end else begin
        record_q <= level2_record_in[k];
        source_q <= level2_source_in[k];
      end
    end

    assign level2_record[k] = record_q;
    assign level2_source[k] = source_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_valid <= '0;
    end else begin
      level2_valid <= level2_enable;
    end
  end

  // Root and pop
  merge_node u_root_node (
    .a_valid    (level2_valid[0]),
    .a_record   (level2_record[0]),
    .a_source   (level2_source[0]),
    .b_valid    (level2_valid[1]),
    .b_record   (level2_record[1]),
    .b_source   (level2_source[1]),
    .out_valid  (root_valid),
    .out_record (root_record),
    .out_source (root_source)
  );

  assign head_pop = root_source & {6{stage3 & root_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (stage3 && root_valid) begin
      record_valid <= 1'b1;
    end else if (record_taken) begin
      record_valid <= 1'b0;
    end
  end

  assign record_enable = stage3 & root_valid;

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (test_mode),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= root_record;
    end
  end

  // No slice offering a head, for the epoch table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heads_idle <= 1'b1;
    end else begin
      heads_idle <= ~|head_valid;
    end
  end

  // Floors registered on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        floor_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 6; s++) begin
        floor_q[s] <= floor_time[s];
      end
    end
  end

  // Watermark, modular minimum by all-pairs compare, ties to the lower slice
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      beaten[i][i] = 1'b0;
      for (int j = i + 1; j < 6; j++) begin
        floor_difference = floor_q[j] - floor_q[i];
        beaten[i][j] = floor_difference[23];
        beaten[j][i] = ~floor_difference[23];
      end
    end
  end

  always_comb begin
    watermark_next = '0;
    for (int i = 0; i < 6; i++) begin
      minimum[i] = ~|beaten[i];
      watermark_next = watermark_next | (floor_q[i] & {24{minimum[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= '0;
    end else begin
      watermark <= watermark_next;
    end
  end

endmodule
