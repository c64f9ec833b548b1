lassign $argv out_dir threads
set sources [lrange $argv 2 end]
source flow/config.tcl

set_thread_count $threads
read_liberty -dont_use $synth_dont_use {*}$synth_libs

# registers pair by name with the RTL, and none is merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/txd_func.sdc

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/txd.v

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

set registers [llength [all_registers -cells]]
puts [format "synth: %d cells, %d registers, worst slack %.1f ps" [llength [get_cells *]] $registers [worst_slack -max]]
