# hold at the SRAM macros' inputs at FF, from the final layout
source flow/config.tcl
set_thread_count $::env(THREADS)
foreach lib $fast_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 7} {
  error "macro_hold: [llength $macros] SRAM macros found, 7 expected"
}

# The kit gives the macros a typical view only, read here beside the FF cells, so their hold
# constraints and clock-to-output are typical and every figure is an estimate.
puts "macro_hold: estimate, FF cells with the macros' typical-only Liberty, final DEF and SPEF"
puts "macro_hold: macro                master            inputs  hold slack  pin                  from"
set slacks {}
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
  set inputs [get_pins -quiet -filter "direction == input" $macro/*]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */clk]
  if {![llength $inputs]} {
    error "macro_hold: $macro has no input pins besides its clock"
  }
  set paths [find_timing_paths -to [get_pins $inputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "macro_hold: no timed hold path to the inputs of $macro"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "macro_hold: hold slack of $macro cannot be read ($slack)"
  }
  set master [get_property [get_cells $macro] ref_name]
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "macro_hold: %-20s %-17s %6d  %+7.1f ps  %-20s %s" $macro $master [llength $inputs] $slack \
    [string range $pin [string length $macro/] end] $start]
  lappend slacks [list $slack $macro]
}
set slacks [lsort -real -index 0 $slacks]
puts [format "macro_hold: worst hold slack at the SRAM inputs at FF %+.1f ps (%s), estimate" {*}[lindex $slacks 0]]

# hold at every macro's inputs must be at least 0
set under {}
foreach item $slacks {
  if {[lindex $item 0] < 0} {
    lappend under [lindex $item 1]
  }
}
if {[llength $under]} {
  puts "macro_hold: FAIL, hold under 0 ps at the inputs of [join $under {, }]"
  exit 1
}
puts "macro_hold: pass, hold at least 0 ps at the inputs of all seven macros"
