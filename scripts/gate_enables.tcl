# enable paths of the SRAM clock gates at SS, from the final layout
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

set gates [get_cells -quiet {u_inbuf*.u_gate.u_icg u_lvl_*.u_gate.u_icg u_rec_*.u_gate.u_icg}]
if {[llength $gates] != 7} {
  error "gate_enables: [llength $gates] SRAM clock gates found, 7 expected"
}
set worst {}
puts "gate_enables: gate                     setup slack at SS, from"
foreach gate [lsort [lmap cell $gates { get_full_name $cell }]] {
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "gate_enables: no timed path to $gate/ENA"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "gate_enables: %-24s %+8.1f ps   %s" $gate $slack $start]
  lappend worst [list $slack $gate]
}

# the worst of them in full
set gate [lindex [lsort -real -index 0 $worst] 0 1]
set report $::env(REPORT_DIR)/gate_enables_path.rpt
report_checks -to [get_pins $gate/ENA] -path_delay max -format full_clock_expanded -digits 1 > $report
set file [open $report]
set text [read $file]
close $file
foreach line [split $text \n] {
  puts "gate_enables: $line"
}
