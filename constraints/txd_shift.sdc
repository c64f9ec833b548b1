# scan shift mode, times in ps and loads in fF

# clocks
# the tester drives both clock pins with the same 100 MHz clock in shift
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the integration allows 10 ps of skew between the two clock pins, added on top of the uncertainty
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so their own delays take the wider 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x64 fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x64 fakeram7_256x32}]

# every scan flop takes its scan input in shift
set_case_analysis 1 [get_ports scan_en]

# scan_mode high opens the scan outputs
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port takes 30% of the shift period
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

set core_inputs [get_ports {in_valid in_first in_data[*] in_desc[*] ec_ready scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {in_ready rec_* ec_valid ec_data[*] ec_type[*] ec_ctx[*] ec_first ec_last scan_out[*]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$register_clock -max 3000 $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max 3000 $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs

# resets
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 0 [get_ports axi_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports axi_rst_n]

# rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# an asynchronous pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise reaches only its own synchronizer
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]

# an asynchronous pin has no hold relation to axi_clk
set_false_path -hold -from [get_ports axi_rst_n]
