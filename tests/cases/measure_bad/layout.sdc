# Bad case of the layout measurements: one readout register clocked late
create_clock -name clk -period 8.3167 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
