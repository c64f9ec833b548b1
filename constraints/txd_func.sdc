# functional mode, times in ps and loads in fF

# clocks
# clk_period is the period of clk: 833 ps for the 1,200 MHz grade, which the layout is built for, unless
# the caller sets it first (sign-off's configuration of the 1,000 MHz bin sets 1000)
if {![info exists clk_period]} {
  set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk comes from the chip's divide-by-two of clk and rises with every other clk edge, so it is
# defined on its own pin with edges aligned to clk, and paths between the two are timed at one clk period.
create_clock -name axi_clk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports axi_clk]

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

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# scan_mode low holds scan_out at 0 and selects functional paths
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# sample stream from the predictor
set stream_inputs [get_ports {in_valid in_first in_data[*] in_desc[*]}]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# reconstruction to the predictor
set reconstruction [get_ports {rec_valid rec_data[*] rec_first rec_ctx[*]}]
set_output_delay {*}$core_clock -max 500 $reconstruction
set_output_delay {*}$core_clock -min 0 $reconstruction

# levels to the entropy coder
set levels [get_ports {ec_valid ec_data[*] ec_type[*] ec_ctx[*] ec_first ec_last}]
set_output_delay {*}$core_clock -max 400 $levels
set_output_delay {*}$core_clock -min 0 $levels
set_input_delay {*}$core_clock -max 450 [get_ports ec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ec_ready]

# register interface
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$register_clock -max 700 $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max 700 $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs

# scan pins
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 300 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 0 [get_ports axi_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports axi_rst_n]

# rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer, which takes
# either edge a cycle late at worst, so the path is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# an asynchronous pin has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise reaches only its own synchronizer, bounded to one axi_clk period
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports axi_rst_n]

# an asynchronous pin has no hold relation to axi_clk
set_false_path -hold -from [get_ports axi_rst_n]
