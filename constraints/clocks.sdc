# Clocks of every mode; the mode file sets mode before sourcing this

# Core clock
if {$mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 8.3167
}
create_clock -name clk -period $core_period [get_ports clk]

# Forwarded readout clock, core/2 from the readout phase register, seen at its pad
if {$mode ne "shift"} {
    create_generated_clock -name ro_clk -source [get_ports clk] -divide_by 2 [get_ports ro_clk]
}

# Ring clock. In shift the ring domain runs on clk through its test clock mux.
if {$mode ne "shift"} {
    set ring_period 100.0
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

# TAP clock
set tck_period 100.0
create_clock -name tck -period $tck_period [get_ports tck]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
