# hold margin of the scan inputs, for repair only
# The first flop of the axi_clk scan chain checks scan_in against axi_clk in every mode, while the input
# budget counts from clk. With the budget's own hold slack, a chip skew with axi_clk late failed this port
# path before any path inside the block, so repair sees the scan inputs arrive earlier than the
# constraints say and gives them the difference as delay.
set scan_in_hold_margin 25
set_input_delay {*}[at_mean_arrival clk] -min -$scan_in_hold_margin [get_ports {scan_in[*]}]
