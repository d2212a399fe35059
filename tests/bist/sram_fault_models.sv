// Kit SRAM macros on the kit's behavioural cores, with an optional stuck-at read bit

module sram_read_fault #(
  parameter int WIDTH = 16
) (
  input  logic             active,
  input  logic [7:0]       fault_address,
  input  int               fault_bit,
  input  logic             fault_value,
  input  logic             clk,
  input  logic             enable,
  input  logic             read,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] core_data,
  output logic [WIDTH-1:0] data
);

  logic [7:0] read_address;

  always @(posedge clk) begin
    if (enable && read) begin
      read_address <= address;
    end
  end

  always_comb begin
    data = core_data;
    if (active && read_address == fault_address) begin
      data[fault_bit] = fault_value;
    end
  end

endmodule

// Fault settings of one macro instance, from +fault_instance (u_core.u_slice_3.u_sram_queue.u_macro),
// +fault_address, +fault_bit, +fault_value and +fault_ports. With fault_ports AB the bit is
// stuck in the array, so both ports read it. With B alone only port B's read path is faulty.
module sram_fault_select (
  output logic       port_a,
  output logic       port_b,
  output logic [7:0] fault_address,
  output int         fault_bit,
  output logic       fault_value
);

  string instance_path;
  string wanted;
  string ports;
  int    number;

  initial begin
    port_a = 1'b0;
    port_b = 1'b0;
    fault_address = '0;
    fault_bit = 0;
    fault_value = 1'b1;
    instance_path = $sformatf("%m");
    if ($value$plusargs("fault_instance=%s", wanted)) begin
      // %m names this select block inside the macro
      wanted = {".", wanted, ".u_fault_select"};
      if (instance_path.len() >= wanted.len()
          && instance_path.substr(instance_path.len() - wanted.len(), instance_path.len() - 1) == wanted) begin
        ports = "AB";
        void'($value$plusargs("fault_ports=%s", ports));
        port_a = (ports == "AB" || ports == "A");
        port_b = (ports == "AB" || ports == "B");
        if ($value$plusargs("fault_address=%d", number)) begin
          fault_address = number[7:0];
        end
        void'($value$plusargs("fault_bit=%d", fault_bit));
        if ($value$plusargs("fault_value=%d", number)) begin
          fault_value = number[0];
        end
        $display("fault: %s, address 0x%02h bit %0d stuck at %0d, ports %s",
                 instance_path.substr(0, instance_path.len() - 16), fault_address, fault_bit, fault_value, ports);
      end
    end
  end

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  logic       port_a;
  logic       port_b;
  logic [7:0] fault_address;
  int         fault_bit;
  logic       fault_value;
  wire [15:0] a_core;

  sram_fault_select u_fault_select (.*);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (a_core),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_read_fault #(.WIDTH(16)) u_fault_a (
    .active        (port_a),
    .fault_address (fault_address),
    .fault_bit     (fault_bit),
    .fault_value   (fault_value),
    .clk           (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable        (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .read          (A_BIST_EN ? A_BIST_REN : A_REN),
    .address       (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_data     (a_core),
    .data          (A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic       port_a;
  logic       port_b;
  logic [7:0] fault_address;
  int         fault_bit;
  logic       fault_value;
  wire [31:0] a_core;
  wire [31:0] b_core;

  sram_fault_select u_fault_select (.*);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (a_core),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (b_core),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  sram_read_fault #(.WIDTH(32)) u_fault_a (
    .active        (port_a),
    .fault_address (fault_address),
    .fault_bit     (fault_bit),
    .fault_value   (fault_value),
    .clk           (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable        (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .read          (A_BIST_EN ? A_BIST_REN : A_REN),
    .address       (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_data     (a_core),
    .data          (A_DOUT)
  );

  sram_read_fault #(.WIDTH(32)) u_fault_b (
    .active        (port_b),
    .fault_address (fault_address),
    .fault_bit     (fault_bit),
    .fault_value   (fault_value),
    .clk           (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .enable        (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .read          (B_BIST_EN ? B_BIST_REN : B_REN),
    .address       (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .core_data     (b_core),
    .data          (B_DOUT)
  );

endmodule
