// Output FIFO of 16 records in flops, each entry written through its own clock gate
module out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [47:0] write_data,
  input  logic        read,
  output logic [47:0] read_data,
  output logic        empty,
  output logic [4:0]  count
);

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [15:0] entry_enable;
  logic [15:0] entry_clock;
  logic [47:0] entry [16];

  // Entries
  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign entry_enable[e] = write & (write_pointer == 4'(e));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[e])
    );

    logic [47:0] data;

    always_ff @(posedge entry_clock[e] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= write_data;
      end
    end

    assign entry[e] = data;
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write};
      read_pointer <= read_pointer + {3'd0, read};
      count <= count + {4'd0, write} - {4'd0, read};
    end
  end

  assign empty = (count == 5'd0);
  assign read_data = entry[read_pointer];

endmodule
