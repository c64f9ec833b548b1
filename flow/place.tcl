source flow/config.tcl
source flow/read_libs.tcl
read_db $results/floorplan/txd.odb
read_sdc constraints/txd_func.sdc
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
source flow/hook.tcl
file mkdir $results/place/reports
run_hook place_pre

# The ties and buffer of each version bit are kept as built: timing-driven placement would
# otherwise remove the buffers and share the tie nets, and a metal-only stepping would then need
# more than one pin move for some bits.
set version_cells [get_cells {u_regs.g_version*}]
set_dont_touch $version_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $version_cells]]

# first placement, from the guides
source flow/guides.tcl
global_placement -timing_driven -skip_initial_place -density $place_density

# spare cells near the cells of each unit, before stitching so that the spare flops join the chains
source flow/spares.tcl

# scan chains by location
source flow/scan_stitch.tcl
write_db $results/place/global.odb
write_def $results/place/global.def

# port buffers, the scan_en tree and the rest of the electrical repair
# Each reset pin drives only the first stage of its synchronizer, and its buffer's delay comes off
# the reset's 1 ns budget, which counts from the mean clock arrival, so the reset pins get a faster
# port buffer beside the pin, kept from repair and threshold swaps.
set reset_nets [get_nets -of_objects [get_ports {rst_n axi_rst_n}]]
set_dont_touch $reset_nets
buffer_ports -inputs -outputs
unset_dont_touch $reset_nets
foreach port {rst_n axi_rst_n} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set pin_xy [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
  set cell [insert_buffer -buffer_cell $reset_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -location $pin_xy -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
  set_dont_touch $cell
}
foreach port {scan_en scan_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell $scan_buffer -net [get_full_name $net] -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# the port buffers skip the scan outputs, which stitching drove from their AND gates
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [get_nets -of_objects [get_ports "scan_out\[$index\]"]]
  insert_buffer -buffer_cell $scan_buffer -net [get_full_name $net] -buffer_name scan_out_port_buffer_$index -net_name scan_out_driven_$index
}
estimate_parasitics -placement
set repair_args {}
run_hook place_repair
repair_design {*}$repair_args
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
run_hook place_post
source flow/place_reports.tcl

write_db $results/place/txd.odb
write_def $results/place/txd.def
write_verilog $results/place/txd.v

# netlist for the equivalence check, without the scan outputs that the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $results/place/txd_eq.v

# congestion estimate of the placed design, for the run table; the database is already written
file delete $results/place/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $results/place/reports/congestion.rpt
set overflow 0
if {[file exists $results/place/reports/congestion.rpt]} {
  set report [open $results/place/reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
set figures [open $results/place/figures.txt a]
puts $figures "overflow_edges $overflow"
close $figures
puts "place: global route estimate, $overflow congested gcell edges"
