# enable paths of the root and SRAM clock gates at SS, from the final layout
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
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# the root gates of the units and the rate tables, then the SRAM gates in their wrappers
set groups {
  root {u_gate_*.u_icg u_rate_*.u_gate.u_icg} 10
  SRAM {u_inbuf*.u_gate.u_icg u_lvl_*.u_gate.u_icg u_rec_*.u_gate.u_icg} 7
}
set worst {}
set checked {}
puts "gate_enables: gate                     kind  setup slack at SS, from                                   enable flop D"
foreach {kind patterns expected} $groups {
  set gates [get_cells -quiet $patterns]
  if {[llength $gates] != $expected} {
    error "gate_enables: [llength $gates] $kind clock gates found, $expected expected"
  }
  foreach gate [lsort [lmap cell $gates { get_full_name $cell }]] {
    set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      error "gate_enables: no timed path to $gate/ENA"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]

    # a root gate's enable is a flop of its own, set a cycle ahead, whose D input is timed too
    set ahead -
    if {$kind eq "root"} {
      set flop [get_cells -of_objects [get_pins $start]]
      set flop_paths [find_timing_paths -to [get_pins -of_objects $flop -filter "name == D"] -path_delay max -group_path_count 1]
      if {![llength $flop_paths]} {
        error "gate_enables: no timed path to the D input of [get_full_name $flop]"
      }
      set ahead_slack [expr {[get_property [lindex $flop_paths 0] slack] * 1.0}]
      set ahead [format %+.1f $ahead_slack]
      lappend checked [list $ahead_slack [get_full_name $flop]/D]
    }
    lappend checked [list $slack $gate/ENA]
    puts [format "gate_enables: %-24s %-4s  %+8.1f ps   %-36s %8s ps" $gate $kind $slack $start $ahead]
    lappend worst [list $slack $gate]
  }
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

# every gate's enable and every root gate's enable flop must meet setup
set under {}
foreach item $checked {
  if {[lindex $item 0] < 0} {
    lappend under [lindex $item 1]
  }
}
lassign [lindex [lsort -real -index 0 $checked] 0] worst_slack worst_pin
if {[llength $checked] != 27} {
  puts "gate_enables: FAIL, [llength $checked] enable slacks read, 27 expected"
  exit 1
}
if {[llength $under]} {
  puts "gate_enables: FAIL, [llength $under] of 27 under 0 ps, the worst [format %+.1f $worst_slack] ps at $worst_pin: [join $under {, }]"
  exit 1
}
puts [format "gate_enables: pass, all 27 at least 0 ps, the worst %+.1f ps at %s" $worst_slack $worst_pin]
