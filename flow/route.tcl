set stage route
set stage_input cts
source flow/backend_read.tcl
source flow/hold_margin.tcl
source flow/hook.tcl
run_hook route_pre
estimate_parasitics -placement

# global route, judged before any detailed routing
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/route/reports/congestion.rpt -verbose

# repair on global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
# the scan_en and scan_mode trees are constant in both modes, so the timer gives their nets no
# slew; the repair sees them with the case analysis lifted
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route: after global route setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
write_db $results/route/global.odb

# detailed routing only starts on a layout that nearly meets timing
if {[worst_slack -max] < -$route_setup_limit || [worst_slack -min] < -$route_hold_limit} {
  error "route: timing is too far from met for detailed routing"
}

# antennas on the global routes, repaired by metal bridges because the kit has no diode cell
set antennas [check_antennas -report_file $results/route/reports/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $results/route/reports/drc.rpt -verbose 1
write_db $results/route/detailed.odb

# markers left, told apart by net, since the grid's own show up here too
set report [open $results/route/reports/drc.rpt]
set markers [lsearch -all -inline [split [read $report] \n] "*srcs:*"]
close $report
set supply_markers [llength [lsearch -all -regexp $markers {srcs:( net:(VDD|VSS))+\s*$}]]
set signal_markers [expr {[llength $markers] - $supply_markers}]
puts "route: $signal_markers router markers on signal nets, $supply_markers on supply nets"

# repair on extracted wires stands in the hooks, since OpenROAD has no command for it
run_hook route_repair
set antennas [check_antennas -report_file $results/route/reports/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  error "route: antenna violations are left"
}

run_hook route_post
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route/txd.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/route/txd.spef
}
source flow/backend_reports.tcl
source flow/spares_check.tcl
write_db $results/route/txd.odb
write_def $results/route/txd.def
