source flow/config.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner a session, because with several loaded every model takes the slow clock-to-output
foreach lib [concat [corner_libs [string toupper $corner] $layout_vts] $macro_libs] {
  read_liberty $lib
}
read_db $results/final/txd.odb
read_spef $results/final/txd.spef

# the functional constraints without set_driving_cell, which would add the driver's delay to every arc
set ::clock_tree_built 1
read_sdc $views/txd_model.sdc
set_propagated_clock [all_clocks]
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name txd_$corner -cell_name txd $views/txd_$corner.lib
