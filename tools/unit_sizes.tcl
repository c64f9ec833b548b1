lassign $argv out_dir threads top
set sources [lrange $argv 3 end]
source flow/config.tcl

set_thread_count $threads
read_liberty -dont_use $synth_dont_use {*}$synth_libs

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
synthesize
puts [format "unit: %s %d cells, %d registers" $top [llength [get_cells *]] [llength [all_registers -cells]]]
