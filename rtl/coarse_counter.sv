// Free-running time base and bunch counter.
// tfree counts every core cycle. bunch_count rolls over at MODULUS and is loaded with OFFSET on
// a synchronized rising edge of bunch_rst. Each rollover or load is a boundary that moves the
// epoch number on and is passed to the epoch table as {time, new bunch count, new epoch}.
module coarse_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bunch_rst,
  input  logic [13:0] modulus,
  input  logic [13:0] offset,
  input  logic        table_nearly_full,
  output logic [15:0] tfree,
  output logic [15:0] epoch,
  output logic [15:0] bunch_ignored,
  output logic        boundary_valid,
  output logic [15:0] boundary_time,
  output logic [13:0] boundary_value,
  output logic [15:0] boundary_epoch
);

  logic        bunch_sync;
  logic        bunch_previous;
  logic        bunch_rise;
  logic        load;
  logic        ignore;
  logic [13:0] bunch_count;
  logic [13:0] bunch_next;
  logic        rollover;
  logic        boundary;

  // Bunch reset edge
  sync_2ff u_bunch_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bunch_rst),
    .q     (bunch_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_previous <= 1'b0;
    end else begin
      bunch_previous <= bunch_sync;
    end
  end

  assign bunch_rise = bunch_sync & ~bunch_previous;
  assign load = bunch_rise & ~table_nearly_full;
  assign ignore = bunch_rise & table_nearly_full;

  // Counters
  assign bunch_next = bunch_count + 14'd1;
  assign rollover = (bunch_next == modulus);
  assign boundary = load | rollover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tfree <= '0;
    end else begin
      tfree <= tfree + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_count <= '0;
    end else if (load) begin
      bunch_count <= offset;
    end else if (rollover) begin
      bunch_count <= '0;
    end else begin
      bunch_count <= bunch_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (boundary) begin
      epoch <= epoch + 16'd1;
    end
  end

  // Boundary to the epoch table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= boundary;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_time <= '0;
      boundary_value <= '0;
      boundary_epoch <= '0;
    end else if (boundary) begin
      boundary_time <= tfree + 16'd1;
      boundary_value <= load ? offset : 14'd0;
      boundary_epoch <= epoch + 16'd1;
    end
  end

  // Ignored bunch resets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_ignored <= '0;
    end else if (ignore && (bunch_ignored != 16'hFFFF)) begin
      bunch_ignored <= bunch_ignored + 16'd1;
    end
  end

endmodule
