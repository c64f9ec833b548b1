source flow/config.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/final/txd.odb
read_spef $results/final/txd.spef

# another clk period gives a view of its own, named after the period
set name txd_$mode
if {[info exists ::env(VIEW_CLK_PERIOD)] && $::env(VIEW_CLK_PERIOD) ne ""} {
  set clk_period $::env(VIEW_CLK_PERIOD)
  set name ${name}_$clk_period
}

# the port budgets are written against this layout's clock arrivals, so the written file stands alone
set ::clock_tree_built 1
read_sdc constraints/txd_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists clk_period] && abs([get_property [get_clocks clk] period] - $clk_period) > 0.01} {
  error "views: clk has a period of [get_property [get_clocks clk] period] ps, $clk_period ps expected"
}
write_sdc -no_timestamp $views/$name.sdc

# figures that the views must give again when they are read back
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set figures [open $views/$name.figures w]
puts $figures [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $figures "unconstrained_endpoints [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S+/\S+}]]"
puts $figures "unannotated_drivers $unannotated"
close $figures
