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

# clock pin loads and insertion delays
# The layout tool's model gives each clock pin its load and the range of its register clock arrivals as
# minimum and maximum clock tree path arcs, which OpenSTA reads without timing through them. The mean and
# the SRAM clock pins have no arc type, so they are added as attributes of the pin, after checking the
# load against the parasitics and the arcs against the arrivals measured here, both without derates.
proc spef_wire_capacitance {spef net} {
  set scale ""
  set key $net
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {![string match {[*]*} $line]} {
      continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(FF|PF)$} $line -> value unit]} {
      set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && $name eq $net} {
      set key *$index
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total] && $name eq $key} {
      close $file
      if {$scale eq ""} {
        error "views: no capacitance unit before the net $net in $spef"
      }
      return [expr {$total * $scale}]
    }
  }
  close $file
  error "views: no net $net in $spef"
}

proc first_stage_capacitance {net} {
  with_output_to_variable text [list report_net -digits 5 $net]
  if {![regexp {Pin capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> low high]} {
    error "views: no pin capacitance in the report of net $net"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc clock_arrivals {clock} {
  set found {register {} macro {}}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $::macro_masters ? "macro" : "register"}]
    dict lappend found $kind [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {![llength [dict get $found register]]} {
    error "views: no register clock pin on $clock"
  }
  set summary {}
  dict for {kind pins} $found {
    if {![llength $pins]} {
      continue
    }
    set early [lmap pin $pins { lindex $pin 0 }]
    set late [lmap pin $pins { lindex $pin 1 }]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
    dict set summary $kind [list [llength $pins] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
  return $summary
}

# first value of the rising arc of one timing type in a pin group, which must be at zero input transition
proc tree_arc {lines first last type} {
  for {set index $first} {$index < $last} {incr index} {
    if {![string match "*timing_type : ${type};*" [lindex $lines $index]]} {
      continue
    }
    for {} {$index < $last} {incr index} {
      if {[regexp {cell_rise\((\w+)\)} [lindex $lines $index] -> template]} {
        break
      }
    }
    for {} {$index < $last} {incr index} {
      if {[regexp {values\("([-0-9.e]+)[,"]} [lindex $lines $index] -> value]} {
        break
      }
    }
    if {![info exists value]} {
      error "views: no cell_rise values in the $type arc"
    }
    set at [lsearch -regexp $lines "lu_table_template\\($template\\)"]
    if {$at < 0 || ![regexp {index_1\("([-0-9.e]+)[,"]} [lindex $lines $at+2] -> slew] || $slew != 0} {
      error "views: the $type arc's table $template does not start at zero transition"
    }
    return $value
  }
  error "views: no $type arc"
}

unset_timing_derate
set model [open $views/$library.lib]
set lines [split [read -nonewline $model] \n]
close $model
if {[lsearch -exact $lines {  time_unit : "1ps";}] < 0 || [lsearch -exact $lines {  capacitive_load_unit (1,fF);}] < 0} {
  error "views: $library.lib is not in ps and fF"
}

foreach clock {clk axi_clk} {
  set first [lsearch -regexp $lines [format {^\s*pin\("?%s"?\) \{} $clock]]
  if {$first < 0} {
    error "views: no pin $clock in $library.lib"
  }
  set depth 0
  for {set last $first} {$last < [llength $lines]} {incr last} {
    incr depth [expr {[regexp -all {\{} [lindex $lines $last]] - [regexp -all {\}} [lindex $lines $last]]}]
    if {$depth == 0} {
      break
    }
  }

  # load against the parasitics
  set at [lsearch -regexp [lrange $lines $first $last] {^\s*capacitance : }]
  if {$at < 0 || ![regexp {capacitance : ([0-9.]+);} [lindex $lines $first+$at] -> model_load]} {
    error "views: no capacitance on pin $clock"
  }
  set at [expr {$first + $at}]
  set wire [spef_wire_capacitance $results/final/txd.spef $clock]
  set stage [first_stage_capacitance $clock]
  set load [expr {$wire + $stage}]
  if {abs($load - $model_load) > 0.001} {
    error [format "views: pin %s has %.4f fF in the model, against %.4f fF from the parasitics" $clock $model_load $load]
  }

  # insertion delay against the clock tree path arcs
  set arrivals [clock_arrivals $clock]
  set sinks [concat {*}[dict values $arrivals]]
  set low [tcl::mathfunc::min {*}[lmap {count early mean late} $sinks { set early }]]
  set high [tcl::mathfunc::max {*}[lmap {count early mean late} $sinks { set late }]]
  foreach {type measured} [list min_clock_tree_path $low max_clock_tree_path $high] {
    set arc [tree_arc $lines $first $last $type]
    if {abs($arc - $measured) > 0.006} {
      error [format "views: %s %s arc %.2f ps, against %.2f ps at the clock pins" $clock $type $arc $measured]
    }
  }

  lassign [dict get $arrivals register] count early mean late
  set text [format "pin load %.4f fF with %.4f fF of wire, arrival without derates from an ideal edge at %d registers %.2f to %.2f ps with mean %.2f ps" \
    $load $wire $count $early $late $mean]
  set added [list [format "      register_insertion_mean : %.2f;" $mean]]
  if {[dict exists $arrivals macro]} {
    lassign [dict get $arrivals macro] count early mean late
    append text [format ", at %d SRAMs %.2f to %.2f ps with mean %.2f ps" $count $early $late $mean]
    foreach {name value} [list min $early mean $mean max $late] {
      lappend added [format "      macro_insertion_%s : %.2f;" $name $value]
    }
  }
  puts "views: $mode $corner $clock $text"
  set lines [linsert $lines [expr {$at + 1}] "      /* $text */" {*}$added]
}

set at [lindex [lsearch -all -regexp $lines {^\s*(define \(|library \()}] end]
set lines [linsert $lines [expr {$at + 1}] \
  "  define (register_insertion_mean, pin, float);" \
  "  define (macro_insertion_min, pin, float);" \
  "  define (macro_insertion_mean, pin, float);" \
  "  define (macro_insertion_max, pin, float);"]
set model [open $views/$library.lib.new w]
puts $model [join $lines \n]
close $model
file rename -force $views/$library.lib.new $views/$library.lib
