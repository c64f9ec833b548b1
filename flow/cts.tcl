set stage cts
set stage_input place
source flow/backend_read.tcl
source flow/hook.tcl
run_hook cts_pre

# the unit and rate-table gates keep the sites that placement gave them, beside their enable flops
# and near the root, because the tree builder would move each towards its registers and lengthen
# the free-running part of the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# one tree per clock from buffers of one threshold; the buffer distance keeps the long root
# wires to the unit gates under the slew of the leaves
set tree_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -distance_between_buffers $clock_buffer_distance]
run_hook cts_tree
clock_tree_synthesis {*}$tree_args
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# first stage of each tree beside its pin
# The tree builder puts its root buffer at the centre of the sinks, about 40 um from the clk pin.
# A buffer at each pin drives that wire instead of the chip, so both pins load the chip alike.
foreach port {clk axi_clk} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set pin_xy [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
  set cell [insert_buffer -buffer_cell $clock_input_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
    -location $pin_xy -buffer_name ${port}_input -net_name ${port}_input_buffered]
  dict set input_cells $port [get_full_name $cell]
}
detailed_placement
estimate_parasitics -placement
report_cts -out_file $results/cts/reports/tree.rpt

# the chip balances clk and axi_clk at the pins, so the later tree sets the insertion delay and the
# other gets delay cells at its root, each sized to bring the mean arrivals closest at both corners
proc clock_gaps {} {
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]
  }
  return $gaps
}
proc worst_gap {} {
  tcl::mathfunc::max {*}[lmap gap [clock_gaps] { expr {abs($gap)} }]
}
set gaps [clock_gaps]
puts [format "clock tree: mean arrival of clk less axi_clk %.1f ps slow, %.1f ps fast" {*}$gaps]
set early [expr {[lindex $gaps 0] > 0 ? "axi_clk" : "clk"}]
set late [expr {$early eq "clk" ? "axi_clk" : "clk"}]

# the later tree's input buffer is sized for the shortest insertion delay, which every port budget carries
set input_cell [dict get $input_cells $late]
set choice $clock_input_buffer
set shortest [mean_clock_arrival $late slow]
foreach master $clock_input_sizes {
  replace_cell $input_cell $master
  set arrival [mean_clock_arrival $late slow]
  if {$arrival < $shortest} {
    set shortest $arrival
    set choice $master
  }
}
replace_cell $input_cell $choice
set gaps [clock_gaps]
puts [format "clock tree: %s input buffer %s, mean arrival of clk less axi_clk %.1f ps slow, %.1f ps fast" \
  $late $choice {*}$gaps]
set port_box [[lindex [[[ord::get_db_block] findBTerm $early] getBPins] 0] getBBox]
set port_xy [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]]
set best [worst_gap]
set delay_cells {}
while {$best > $balance_tolerance && [llength $delay_cells] < $balance_max_cells} {
  set net [get_full_name [get_nets -of_objects [get_ports $early]]]
  set cell [insert_buffer -buffer_cell [lindex $balance_cells 0] -net $net -location $port_xy \
    -buffer_name ${early}_balance -net_name ${early}_balanced]
  set name [get_full_name $cell]
  estimate_parasitics -placement
  set choice ""
  foreach master $balance_cells {
    replace_cell $name $master
    set gap [worst_gap]
    if {$gap < $best} {
      set best $gap
      set choice $master
    }
  }
  if {$choice eq ""} {
    remove_buffers $name
    estimate_parasitics -placement
    break
  }
  replace_cell $name $choice
  lappend delay_cells "$name $choice"
}

# the input buffer's size trims what the delay cells leave
set input_cell [dict get $input_cells $early]
set choice $clock_input_buffer
foreach master $clock_input_sizes {
  replace_cell $input_cell $master
  set gap [worst_gap]
  if {$gap < $best} {
    set best $gap
    set choice $master
  }
}
replace_cell $input_cell $choice
set gaps [clock_gaps]
puts [format "clock tree: delay cells on %s {%s}, input buffer %s, gap now %.1f ps slow, %.1f ps fast" \
  $early [join $delay_cells ", "] $choice {*}$gaps]

# port budgets count from the mean arrival of the built tree
read_sdc constraints/txd_func.sdc
source flow/hold_margin.tcl
estimate_parasitics -placement
report_clock_skew > $results/cts/reports/skew_before_repair.rpt

# setup at the slow corner and hold at both, with margins for routing and extraction
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

run_hook cts_post
source flow/backend_reports.tcl

write_db $results/cts/txd.odb
write_def $results/cts/txd.def
