set reports $results/place/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_worst_slack -max -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
  puts [format "place: worst setup slack %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# figures for the run table
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set figures [open $results/place/figures.txt w]
puts $figures [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $figures "cells $cell_count"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts [format "place: %d cells, %.0f um2, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $cell_count $cell_area [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
