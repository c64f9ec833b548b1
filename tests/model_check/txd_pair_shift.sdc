# scan shift mode of the two-copy top, times in ps

# clocks
# the tester's 100 MHz clock replaces both divided clocks while scan_mode is high
create_clock -name test_clock -period 10000 -waveform {0 5000} [get_ports test_clock]
create_generated_clock -name clk -source [get_ports test_clock] -combinational [get_pins u_clock_select_core/Y]
create_generated_clock -name axi_clk -source [get_ports test_clock] -combinational [get_pins u_clock_select_register/Y]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the integration allows 10 ps of skew between the clk and axi_clk pins of each copy
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every scan flop takes its scan input, and the scan outputs are open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# both resets reach only their synchronizers in each copy, which have no hold relation to the clocks
set_false_path -hold -from [get_pins {launch_*_rst_n/CLK}]
