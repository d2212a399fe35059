create_clock -name clk -period 10 [get_ports clk]
set_input_delay 2 -clock clk [get_ports {data_in rst_n}]
set_input_delay 2 -clock clk [get_ports enable]
