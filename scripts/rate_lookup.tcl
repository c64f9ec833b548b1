# lookup paths from the rate tables (axi_clk) into the lanes (clk), at SS from the final layout
source flow/config.tcl
set_thread_count $::env(THREADS)
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc constraints/txd_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

set block [ord::get_db_block]
proc centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $xs]} {
    error "rate_lookup: no instance matches $pattern"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set lane_registers [all_registers -clock clk -edge_triggered]
puts "rate_lookup: table       lane      table centre (um)   lane centre (um)   distance  paths  worst setup slack at SS, from the table; from the lane's index"
foreach lane {dct idtx wht} {
  set table_registers [all_registers -cells -clock axi_clk -edge_triggered]
  set from [lsearch -all -inline -glob [lmap cell $table_registers { get_full_name $cell }] u_rate_$lane.*]
  if {![llength $from]} {
    error "rate_lookup: no axi_clk register of u_rate_$lane"
  }
  set paths [find_timing_paths -from [get_cells $from] -to $lane_registers -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "rate_lookup: no timed path from u_rate_$lane into the clk registers"
  }
  # path objects live only until the next search, so their figures are taken now
  set worst [lindex $paths 0]
  set slack [expr {[get_property $worst slack] * 1.0}]
  set table_path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"

  # the same cost registers through the table's select logic from the lane's own registers
  set endpoints [lmap path $paths { get_property $path endpoint }]
  set path_count [llength $paths]
  set round_trips [find_timing_paths -from $lane_registers -to $endpoints -path_delay max -group_path_count 1]
  if {![llength $round_trips]} {
    error "rate_lookup: no clk path into the cost registers of u_$lane"
  }
  set index_slack [expr {[get_property [lindex $round_trips 0] slack] * 1.0}]
  set index_path "[get_full_name [get_property [lindex $round_trips 0] startpoint]] to [get_full_name [get_property [lindex $round_trips 0] endpoint]]"
  lassign [centre u_rate_$lane.*] tx ty
  lassign [centre u_$lane.*] lx ly
  puts [format "rate_lookup: u_rate_%-5s u_%-6s  %6.1f %6.1f       %6.1f %6.1f     %6.1f  %5d  %+.1f ps; %+.1f ps" \
    $lane $lane $tx $ty $lx $ly [expr {abs($tx - $lx) + abs($ty - $ly)}] $path_count $slack $index_slack]
  puts "rate_lookup:   worst from the table $table_path"
  puts "rate_lookup:   worst from the lane $index_path"
}
