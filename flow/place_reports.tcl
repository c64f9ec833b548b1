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
