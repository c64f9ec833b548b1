source flow/config.tcl
set corner $::env(CLOCK_MARGIN_CORNER)
set layout $::env(CLOCK_MARGIN_LAYOUT)
set out [open $::env(CLOCK_MARGIN_OUT).new w]
set start [clock milliseconds]

foreach lib [concat [corner_libs [string toupper $corner] $layout_vts] $macro_libs] {
  read_liberty $lib
}
read_verilog $layout/txd.v
link_design txd
read_spef $layout/txd.spef

set ::clock_tree_built 1
read_sdc $::env(CLOCK_MARGIN_SDC)
set_propagated_clock [all_clocks]
puts $out "corner $corner"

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

proc path_row {path launch capture check} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "clock margin: no slack on the path to [get_full_name [get_property $path endpoint]]"
  }
  return [list [format %.3f $slack] $launch $capture $check [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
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
  set registers {}
  foreach pin [all_registers -clock [get_clocks $launch] -clock_pins] {
    dict set registers [get_full_name $pin] 1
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
      if {[dict exists $registers [get_full_name $source]]} {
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
# so that the paths keep the clocks' own uncertainty and the skew that makes one fail is read off its slack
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

# arrival at both pins after the constraints' drivers, early and late, from paths inside the block,
# which show both clock trees
proc pin_times {path} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  with_output_to_variable text [list sta::report_path_end $path]
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock]} {
      set edge $time
    } elseif {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+[\^v]\s+(clk|axi_clk) \(in\)$} $line -> time pin]} {
      dict set times $pin [expr {$time - $edge}]
    }
  }
  if {[dict size $times] != 2} {
    error "clock margin: the path to [get_full_name [get_property $path endpoint]] does not show both clock pins"
  }
  return $times
}

set pins {}
foreach {launch capture check} $cross_checks {
  dict for {pin time} [pin_times [lindex [cross_paths $launch $capture $check inside] 0]] {
    set kind [expr {($pin eq $launch) == ($check eq "setup") ? "late" : "early"}]
    if {[dict exists $pins $pin $kind] && abs([dict get $pins $pin $kind] - $time) > 0.01} {
      error "clock margin: $kind arrival at $pin differs between paths"
    }
    dict set pins $pin $kind $time
  }
}
foreach pin {clk axi_clk} {
  puts $out [format "pin %s %.3f %.3f" $pin [dict get $pins $pin early] [dict get $pins $pin late]]
}

# the first path to fail as axi_clk comes later (source latency on axi_clk) or earlier (on clk), found
# from the slacks, then confirmed at that offset rounded up and down to 0.1 ps
foreach scope {all inside} {
  foreach {direction moved} {late axi_clk early clk} {
    set first {}
    foreach row $removed($scope) {
      lassign $row slack launch capture check
      set late [expr {$check eq "setup" ? $launch : $capture}]
      if {($late eq "axi_clk") == ($direction eq "late") && ($first eq "" || $slack < [lindex $first 0])} {
        set first $row
      }
    }
    set slack [lindex $first 0]
    set passes [expr {floor($slack * 10.0) / 10.0}]
    set fails [expr {$passes + 0.1}]

    set_clock_latency -source $fails [get_clocks $moved]
    set failing [lindex [lsort -real -index 0 [worst_cross $scope]] 0]
    set_clock_latency -source $passes [get_clocks $moved]
    set passing [lindex [lsort -real -index 0 [worst_cross $scope]] 0]
    unset_clock_latency -source [get_clocks $moved]

    if {[lindex $failing 0] >= 0} {
      error "clock margin: no path fails ($scope) with $moved $fails ps late"
    }
    if {[lrange $failing 1 end] ne [lrange $first 1 end]} {
      error "clock margin: with $moved $fails ps late, $failing fails, not the path found from the slacks"
    }
    if {abs([lindex $failing 0] - ($slack - $fails)) > 0.01} {
      error "clock margin: the slack at $fails ps is [lindex $failing 0], not [expr {$slack - $fails}]"
    }
    if {[lindex $passing 0] < 0} {
      error "clock margin: $passing fails already with $moved $passes ps late"
    }
    puts $out [format "margin %s %s %.1f %.1f %.3f %.3f %s" $scope $direction $fails $passes \
      [lindex $failing 0] [lindex $passing 0] [join $first]]
  }
}

puts $out [format "seconds %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $out
file rename -force $::env(CLOCK_MARGIN_OUT).new $::env(CLOCK_MARGIN_OUT)
