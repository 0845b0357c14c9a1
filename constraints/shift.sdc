# kamacite_ssw scan shift mode

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The functional clocks reach only the functional side of the root muxes here
create_clock -name clk_sample -period 7.518 [get_ports clk_sample]
set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name clk_write -period 8.0 [get_ports clk_write]
set_clock_uncertainty -setup 0.25 [get_clocks clk_write]
set_clock_uncertainty -hold 0.05 [get_clocks clk_write]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift mode: test_mode and scan_en are high for the whole shift, so both
# roots select scan_clk and every scan flop takes SCD.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Root muxes
# With test_mode high the functional side of each root mux is released and
# its enable flop stays set (enable low). Holding that flop's outputs stops
# the functional clock at the mux, which the timer cannot see through the
# flop by itself.
foreach root {u_clock_mux_sample u_clock_mux_write} {
    set_case_analysis 1 [get_pins $root.u_a_second/Q]
    set_case_analysis 0 [get_pins $root.u_a_second/Q_N]
}

# The tester owns reset in test mode and holds both resets released while
# it shifts, so no reset path is timed here.
set_case_analysis 1 [get_ports {rst_sample_n rst_write_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against scan_clk, a quarter of the period
set scan_edge [at_mean_arrival scan_clk]
set scan_inputs [get_ports {smp_valid smp_data[*] cmd_valid cmd_first cmd_data[*] scan_in_sample[*] scan_in_write}]
set_input_delay {*}$scan_edge -max 10.0 $scan_inputs
set_input_delay {*}$scan_edge -min 0.0 $scan_inputs

set scan_outputs [all_outputs]
set_output_delay {*}$scan_edge -max 10.0 $scan_outputs
set_output_delay {*}$scan_edge -min 0.0 $scan_outputs

# Asynchronous input
# bist_start is asynchronous in every mode. It carries the same nominal
# budget as in func mode so that its synchronizers count as constrained, the
# set_max_delay is the real bound, and the route has no hold check. The
# scan ports' 10 ns budget would count inside the set_max_delay.
set_input_delay {*}$scan_edge -max 1.880 [get_ports bist_start]
set_input_delay {*}$scan_edge -min 0.0 [get_ports bist_start]
set_max_delay 7.518 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]
