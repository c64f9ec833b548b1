source flow/config.tcl
set mode $::env(CLOCK_MARGIN_MODE)
set corner $::env(CLOCK_MARGIN_CORNER)
set layout $::env(CLOCK_MARGIN_LAYOUT)
set out [open $::env(CLOCK_MARGIN_OUT).new w]
set start [clock milliseconds]

# The kit's clock gates carry the rising edge on an unconditional CLK to GCLK arc, beside a falling arc
# under the condition ENA + SE. With scan_en held at 1 in shift, OpenSTA then disables the unconditional
# arc and every gated register loses its rising clock, so shift reads copies without that condition.
proc shift_library {lib} {
  if {[file extension $lib] eq ".gz"} {
    return $lib
  }
  set input [open $lib]
  set text [read $input]
  close $input
  set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  incr ::gate_arcs $count
  file mkdir $::env(CLOCK_MARGIN_LIBS)
  set copy $::env(CLOCK_MARGIN_LIBS)/[file tail $lib]
  set output [open $copy.new w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.new $copy
  return $copy
}

set libs [concat [corner_libs [string toupper $corner] $layout_vts] $macro_libs]
if {$mode eq "shift"} {
  set gate_arcs 0
  set libs [lmap lib $libs { shift_library $lib }]
  if {$gate_arcs == 0} {
    error "clock margin: no clock gate arc under the condition ENA + SE in the libraries of $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $layout/txd.v
link_design txd
read_spef $layout/txd.spef

set ::clock_tree_built 1
read_sdc $::env(CLOCK_MARGIN_SDC)
set_propagated_clock [all_clocks]
puts $out "session $mode $corner"

# every register must see the edge that triggers it, or its paths would silently drop out
set registers [all_registers -clock_pins]
set sensed {}
set unclocked 0
foreach {option edge} {-rise_clock r -fall_clock f} {
  foreach pin [all_registers -clock_pins $option [all_clocks]] {
    dict set sensed [get_full_name $pin] 1
    with_output_to_variable arrival [list report_arrival $pin]
    if {![regexp "\\) $edge -?\\d" $arrival]} {
      incr unclocked
    }
  }
}
foreach pin $registers {
  if {![dict exists $sensed [get_full_name $pin]]} {
    incr unclocked
  }
}
if {![llength $registers] || $unclocked} {
  error "clock margin: $unclocked of [llength $registers] register clock pins without a clock"
}
puts $out "registers [llength $registers]"

# a setup check fails as its launch pin comes later, and a hold check as its capture pin does
set cross_checks {
  clk axi_clk setup
  clk axi_clk hold
  axi_clk clk setup
  axi_clk clk hold
}

proc side {check} {
  return [expr {$check eq "setup" ? "max" : "min"}]
}

proc late_clock {launch capture check} {
  return [expr {$check eq "setup" ? $launch : $capture}]
}

# Paths inside the block start at a register or SRAM and end at one or at a clock gate. A path through a
# port is also in the timing models, so the chip times it with its own skew, and it counts only in "all".
proc cross_paths {launch capture check scope} {
  if {$scope eq "inside"} {
    set from [all_registers -clock [get_clocks $launch] -clock_pins]
  } else {
    set from [get_clocks $launch]
  }
  set found {}
  foreach path [find_timing_paths -from $from -to [get_clocks $capture] -path_delay [side $check] \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {$scope eq "all" || ![get_property [get_property $path endpoint] is_port]} {
      lappend found $path
    }
  }
  if {![llength $found]} {
    error "clock margin: no $check path from $launch to $capture ($scope)"
  }
  return $found
}

# Arrival at both clock pins after the edge, as the path sees them: source latency plus the delay of the
# constraints' driver. A port budget names a register clock pin, so port paths show both pins too. The
# sums are taken from the increments, because the report restarts the times of a budget's reference
# pin at zero while its edge line gives the launch edge.
proc pin_times {path} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  with_output_to_variable text [list sta::report_path_end $path]
  set times {}
  set latency {}
  foreach line [split $text \n] {
    if {[regexp {clock \S+ \((rise|fall) edge\)$} $line]} {
      set latency {}
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock source latency$} $line -> delay]} {
      set latency $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(clk|axi_clk) \(in\)$} $line -> delay pin]} {
      if {$latency eq ""} {
        error "clock margin: no source latency ahead of $pin on the path to [get_full_name [get_property $path endpoint]]"
      }
      dict set times $pin [expr {$latency + $delay}]
    }
  }
  if {[dict size $times] != 2} {
    error "clock margin: the path to [get_full_name [get_property $path endpoint]] does not show both clock pins"
  }
  return $times
}

# slack, check, ends and pin arrivals of a path, read before the next search frees it
proc path_row {path launch capture check} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "clock margin: no slack on the path to [get_full_name [get_property $path endpoint]]"
  }
  set times [pin_times $path]
  return [list [format %.3f $slack] $launch $capture $check [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [format %.3f [dict get $times clk]] \
    [format %.3f [dict get $times axi_clk]]]
}

proc worst_cross {scope} {
  set rows {}
  foreach {launch capture check} $::cross_checks {
    lappend rows [path_row [lindex [cross_paths $launch $capture $check $scope] 0] $launch $capture $check]
  }
  return $rows
}

# register pairs between the clocks, counted from each endpoint inside the block back to its startpoints
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set sources {}
  foreach pin [all_registers -clock [get_clocks $launch] -clock_pins] {
    dict set sources [get_full_name $pin] 1
  }
  set endpoints {}
  foreach check {setup hold} {
    foreach path [cross_paths $launch $capture $check inside] {
      dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  set pairs 0
  dict for {name pin} $endpoints {
    foreach source [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      if {[dict exists $sources [get_full_name $source]]} {
        incr pairs
      }
    }
  }
  if {$pairs == 0} {
    error "clock margin: no register pair from $launch to $capture"
  }
  puts $out "cross $launch $capture $pairs [dict size $endpoints]"
}

# with the constraints as written, then without the 10 ps of pin skew that they add between the clocks,
# so that the paths keep the clocks' own uncertainty
foreach scope {all inside} {
  set written($scope) [worst_cross $scope]
}
foreach check {setup hold} {
  unset_clock_uncertainty -$check -from [get_clocks clk] -to [get_clocks axi_clk]
  unset_clock_uncertainty -$check -from [get_clocks axi_clk] -to [get_clocks clk]
}
foreach scope {all inside} {
  set removed($scope) [worst_cross $scope]
  foreach before $written($scope) after $removed($scope) {
    puts $out "written $scope [join $before]"
    puts $out "removed $scope [join $after]"
    lappend raised [format %.2f [expr {[lindex $after 0] - [lindex $before 0]}]]
  }
}
set raised [lsort -unique $raised]
if {[llength $raised] != 1 || $raised <= 0} {
  error "clock margin: unsetting the uncertainty between the clocks raised the worst slacks by $raised ps"
}

# early and late arrival at each pin, from the paths inside the block, which show both clock trees
set pins {}
foreach row $removed(inside) {
  lassign $row slack launch capture check startpoint endpoint clk_time axi_time
  foreach pin {clk axi_clk} time [list $clk_time $axi_time] {
    set kind [expr {$pin eq [late_clock $launch $capture $check] ? "late" : "early"}]
    if {[dict exists $pins $pin $kind] && abs([dict get $pins $pin $kind] - $time) > 0.01} {
      error "clock margin: $kind arrival at $pin differs between paths"
    }
    dict set pins $pin $kind $time
  }
}
foreach pin {clk axi_clk} {
  puts $out [format "pin %s %.3f %.3f" $pin [dict get $pins $pin early] [dict get $pins $pin late]]
}

proc skew_of {row direction} {
  set skew [expr {[lindex $row 7] - [lindex $row 6]}]
  return [expr {$direction eq "late" ? $skew : -$skew}]
}

# the worst path of the scope with the moved clock's source latency at the offset
proc worst_at {scope moved offset} {
  set_clock_latency -source $offset [get_clocks $moved]
  set rows [lsort -real -index 0 [worst_cross $scope]]
  set failing 0
  foreach {launch capture check} $::cross_checks {
    foreach path [cross_paths $launch $capture $check $scope] {
      if {[get_property $path slack] >= 0} {
        break
      }
      incr failing
    }
  }
  unset_clock_latency -source [get_clocks $moved]
  return [list [lindex $rows 0] $failing]
}

# Pin skew is the arrival at the moved clock's pin less that at the other, as the path sees them. The
# first path to fail is predicted from the slacks, and the largest passing skew on a 0.1 ps grid is then
# confirmed by a run at that skew, which passes, and at 0.1 ps more, which fails.
foreach scope {inside all} {
  foreach {direction moved} {late axi_clk early clk} {
    set first {}
    foreach row $removed($scope) {
      lassign $row slack launch capture check
      if {([late_clock $launch $capture $check] eq "axi_clk") == ($direction eq "late")
          && ($first eq "" || $slack < [lindex $first 0])} {
        set first $row
      }
    }
    set base [skew_of $first $direction]
    set passes [expr {floor(([lindex $first 0] + $base) * 10.0 + 1e-6) / 10.0}]

    set confirmed 0
    for {set step 0} {$step < 5 && !$confirmed} {incr step} {
      lassign [worst_at $scope $moved [expr {$passes - $base}]] passing
      if {[lindex $passing 0] < 0} {
        set passes [expr {$passes - 0.1}]
        continue
      }
      lassign [worst_at $scope $moved [expr {$passes + 0.1 - $base}]] failing count
      if {[lindex $failing 0] >= 0} {
        set passes [expr {$passes + 0.1}]
        continue
      }
      set confirmed 1
    }
    if {!$confirmed} {
      error "clock margin: no passing and failing skew 0.1 ps apart near [format %.1f $passes] ps ($scope, axi_clk $direction)"
    }
    if {abs([skew_of $failing $direction] - ($passes + 0.1)) > 0.002} {
      error "clock margin: the failing path sees the pins [skew_of $failing $direction] ps apart, not [format %.1f [expr {$passes + 0.1}]] ps"
    }
    puts $out [format "margin %s %s %.1f %.3f %.3f %.3f %d %s" $scope $direction $passes [expr {$passes - $base}] \
      [lindex $passing 0] [lindex $failing 0] $count [join [lrange $failing 1 5]]]
  }
}

puts $out [format "seconds %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $out
file rename -force $::env(CLOCK_MARGIN_OUT).new $::env(CLOCK_MARGIN_OUT)
