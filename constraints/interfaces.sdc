# Loads, drivers, port budgets and crossings; sourced after the mode's case analysis

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The corner block's views carry its budget (40% out, 35% setup) at every corner, which is a typical
# view in effect, so its arcs get the wider derate of a block timed without corner data.
set_timing_derate -early -cell_delay 0.90 [get_cells u_corner]
set_timing_derate -late -cell_delay 1.10 [get_cells u_corner]

# Board
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set tap_inputs [get_ports {tms tdi}]

# Port budgets count from the clock's edge at its pad, so each one holds the clock tree's latency.

# TAP, 45% of tck outside in every mode
set outside [list -clock tck]
set_input_delay {*}$outside -max [expr {0.45 * $tck_period}] $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max [expr {0.45 * $tck_period}] [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# TAP reset, timed from tck so that its endpoints are constrained; the bound below governs it
set_input_delay {*}$outside 0.0 [get_ports trst_n]
# trst_n resets the TAP at any time; its release is bounded at the flops.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10.0
# trst_n is asynchronous, so it has no hold relation to tck.
set_false_path -hold -from [get_ports trst_n]

# BIST start and results cross between tck and clk through synchronizers held stable by handshake.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 8.3
# The tck to clk crossing ends on a synchronizer, which has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST results are held stable before their synchronized done reaches tck.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 8.3
# The clk to tck crossing ends on a synchronizer or on held data, so it has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

if {$mode eq "shift"} {
    # Scan shift, every other port at 45% of the shift period outside
    set outside [list -clock clk]
    set scan_inputs [get_ports {disc[*] rst_n test_mode ring_in}]
    set scan_outputs [get_ports {ro_data[*] ro_valid ro_clk ring_out}]
    set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
    # bunch_rst is no scan input. It enters its synchronizer in shift too, timed from clk so that its
    # endpoint is constrained; one core period of the functional mode bounds its wire.
    set_input_delay {*}$outside 0.0 [get_ports bunch_rst]
    set_max_delay -ignore_clock_latency -from [get_ports bunch_rst] 8.3
    # bunch_rst is asynchronous in shift as well, so it has no hold relation to clk.
    set_false_path -hold -from [get_ports bunch_rst]
    return
}

# Scan pads outside shift
# disc[16:9] also feed the heads of the scan chains and disc[17] the scan enable, each through a
# gate that test_mode opens, so case analysis holds those paths off here.
set outside [list -clock clk]
set scan_pads [get_ports {disc[9] disc[10] disc[11] disc[12] disc[13] disc[14] disc[15] disc[16] disc[17]}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $scan_pads
set_input_delay {*}$outside -min 0.0 $scan_pads

# Readout, data and valid within 1.2 ns of the forwarded clock's rising edge at the pads
set readout [get_ports {ro_data[*] ro_valid}]
set_output_delay -clock ro_clk -max -1.2 $readout
set_output_delay -clock ro_clk -min 1.2 $readout
# Data launches on the clk edge at which ro_clk rises, so setup is checked on that same edge. The
# testbench takes every word on the falling edge of ro_clk, half a cycle later, and checks it.
set_multicycle_path 0 -setup -start -from [get_clocks clk] -to $readout
# Hold is checked on the same edge as setup, which keeps data from moving before the window opens.
set_multicycle_path -1 -hold -start -from [get_clocks clk] -to $readout

# Ring, 45% of the ring period outside
set outside [list -clock ring_clk]
set_input_delay {*}$outside -max [expr {0.45 * $ring_period}] [get_ports ring_in]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in]
set_output_delay {*}$outside -max [expr {0.45 * $ring_period}] [get_ports ring_out]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out]

# Static test input, held by case analysis
set outside [list -clock clk]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]

# Asynchronous inputs, timed from clk so that their endpoints are constrained; the bounds below govern them
set_input_delay {*}$outside 0.0 [get_ports {rst_n bunch_rst}]
# rst_n asserts at any time and is released through a synchronizer in each domain, whose release is timed as
# recovery. The bound covers assertion alone: two core periods put every flop in reset early in the 500 ns
# minimum pulse, and a tighter bound only lengthens the reset tree that spans the die.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {2.0 * $core_period}]
# rst_n is asynchronous, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# bunch_rst is an asynchronous event that enters a synchronizer; one core period bounds its wire.
set_max_delay -ignore_clock_latency -from [get_ports bunch_rst] 8.3
# bunch_rst is asynchronous, so it has no hold relation to clk.
set_false_path -hold -from [get_ports bunch_rst]

# Ring registers and the clk domain exchange data through a level handshake with synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 8.3
# The ring to clk crossing ends on a synchronizer or on data held by the handshake, so it has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clk domain answers the ring through the same handshake.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 8.3
# The clk to ring crossing ends on a synchronizer or on held data, so it has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
