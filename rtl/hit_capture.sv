// Edge capture of one slice.
// We register the six discriminators' corner-block outputs together with the
// cycle count, then hold each edge in a two-entry pending queue per
// discriminator until the arbiter grants it. An edge that finds both entries
// taken, and no grant to free one, is dropped and counted.
module hit_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [29:0]      cb_fine,
  input  logic [5:0]       cb_pol,
  input  logic [5:0]       cb_valid,
  input  logic [15:0]      now,
  input  logic             run,
  input  logic [5:0]       grant,
  output logic [5:0]       head_valid,
  output logic [5:0][15:0] head_coarse,
  output logic [5:0][4:0]  head_fine,
  output logic [5:0]       head_pol,
  output logic             empty,
  output logic [15:0]      count_capture_drop
);

  logic [5:0]       capture_valid;
  logic [5:0][4:0]  capture_fine;
  logic [5:0]       capture_pol;
  logic [15:0]      capture_coarse;

  logic [5:0]       second_valid;
  logic [5:0][15:0] second_coarse;
  logic [5:0][4:0]  second_fine;
  logic [5:0]       second_pol;

  logic [5:0]       drop;
  logic [5:0]       drop_delayed;
  logic [2:0]       drop_count;
  logic [2:0]       drop_total;
  logic [16:0]      drop_sum;

  // Corner-block register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_fine <= '0;
      capture_pol <= '0;
      capture_coarse <= '0;
    end else begin
      capture_valid <= cb_valid & {6{run}};
      capture_fine <= cb_fine;
      capture_pol <= cb_pol;
      capture_coarse <= now;
    end
  end

  // Pending entries
  for (genvar disc = 0; disc < 6; disc++) begin : g_disc
    logic push;
    logic pop;
    logic load_head;
    logic load_second;

    assign push = capture_valid[disc];
    assign pop = grant[disc];
    assign load_head = pop | ~head_valid[disc];
    assign drop[disc] = push & second_valid[disc] & ~pop;
    assign load_second = push & ~drop[disc];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[disc] <= 1'b0;
        head_coarse[disc] <= '0;
        head_fine[disc] <= '0;
        head_pol[disc] <= 1'b0;
        second_valid[disc] <= 1'b0;
        second_coarse[disc] <= '0;
        second_fine[disc] <= '0;
        second_pol[disc] <= 1'b0;
      end else begin
        head_valid[disc] <= (head_valid[disc] & ~pop) | second_valid[disc] | push;
        second_valid[disc] <= pop ? (second_valid[disc] & push) : (second_valid[disc] | (head_valid[disc] & push));

        if (pop & second_valid[disc]) begin
          head_coarse[disc] <= second_coarse[disc];
          head_fine[disc] <= second_fine[disc];
          head_pol[disc] <= second_pol[disc];
        end else if (load_head) begin
          head_coarse[disc] <= capture_coarse;
          head_fine[disc] <= capture_fine[disc];
          head_pol[disc] <= capture_pol[disc];
        end

        if (load_second) begin
          second_coarse[disc] <= capture_coarse;
          second_fine[disc] <= capture_fine[disc];
          second_pol[disc] <= capture_pol[disc];
        end
      end
    end
  end

  assign empty = ~|capture_valid & ~|head_valid;

  // Drop counter
  // Drops are registered, then summed, then added, one step per cycle.
  always_comb begin
    drop_count = '0;
    for (int disc = 0; disc < 6; disc++) begin
      drop_count = drop_count + 3'(drop_delayed[disc]);
    end
  end

  assign drop_sum = {1'b0, count_capture_drop} + 17'(drop_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_delayed <= '0;
      drop_total <= '0;
      count_capture_drop <= '0;
    end else begin
      drop_delayed <= drop;
      drop_total <= drop_count;
      count_capture_drop <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

endmodule
