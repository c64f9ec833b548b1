# functional mode of the two-copy top, times in ps

# clocks
# both block clocks are divided from one source at twice clk's rate, and axi_clk rises with every other
# rise of clk; clk_period is the block's, 833 ps unless set first
if {![info exists clk_period]} {
  set clk_period 833
}
create_clock -name clk_source -period [expr {$clk_period / 2.0}] [get_ports clk_source]
create_generated_clock -name clk -source [get_ports clk_source] -divide_by 2 [get_pins u_clock_divide_core/QN]
create_generated_clock -name axi_clk -source [get_ports clk_source] -divide_by 4 [get_pins u_clock_divide_register/QN]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the integration allows 10 ps of skew between the clk and axi_clk pins of each copy, added on top
# of the uncertainty as the block does
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# both resets reach only their synchronizers in each copy, which have no hold relation to the clocks
set_false_path -hold -from [get_pins {launch_*_rst_n/CLK}]
