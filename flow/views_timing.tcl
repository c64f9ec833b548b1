source flow/config.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner a session, because with several loaded every model takes the slow clock-to-output
foreach lib [concat [corner_libs [string toupper $corner] $layout_vts] $macro_libs] {
  read_liberty $lib
}
read_db $results/final/txd.odb
read_spef $results/final/txd.spef

# the mode's constraints without set_driving_cell, which would add the driver's delay to every arc
set ::clock_tree_built 1
read_sdc $views/txd_${mode}_model.sdc
set_propagated_clock [all_clocks]
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# the functional models keep their released names, and the shift models carry the mode in theirs
if {$mode eq "func"} {
  set library txd_$corner
} else {
  set library txd_${mode}_$corner
}
write_timing_model -library_name $library -cell_name txd $views/$library.lib
