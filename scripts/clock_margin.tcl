source flow/config.tcl
set mode $::env(CLOCK_MARGIN_MODE)
set corner $::env(CLOCK_MARGIN_CORNER)
set layout $::env(CLOCK_MARGIN_LAYOUT)
set out [open $::env(CLOCK_MARGIN_OUT) w]
puts $out "session $mode $corner"

# libraries
set libs [concat [corner_libs [string toupper $corner] $layout_vts] $macro_libs]

# The kit's clock gates pass the rising edge on an unconditional CLK to GCLK arc and the falling edge on
# an arc under the condition (ENA) + (!ENA * SE). With scan_en at 1 in shift, OpenSTA disables the
# unconditional arc, so shift reads copies of the sequential libraries without that condition.
if {$mode eq "shift"} {
  set gate_arcs 0
  file mkdir $::env(CLOCK_MARGIN_LIBS)
  set copies {}
  foreach lib $libs {
    if {![string match *_SEQ_* $lib]} {
      lappend copies $lib
      continue
    }
    set input [open $lib]
    set text [read $input]
    close $input
    incr gate_arcs [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
      $text {\1} text]
    set copy $::env(CLOCK_MARGIN_LIBS)/[file tail $lib]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    lappend copies $copy
  }
  set libs $copies
  if {$gate_arcs == 0} {
    error "clock margin: no clock gate arc under the condition ENA + SE in the $corner libraries"
  }
}
foreach lib $libs {
  read_liberty $lib
}

# design
read_verilog $layout/txd.v
link_design txd
read_spef $layout/txd.spef

# constraints, with clk's period from the caller in the functional mode
set clk_period $::env(CLOCK_MARGIN_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_MARGIN_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {$mode eq "func" && abs($period - $clk_period) > 0.01} {
  error "clock margin: clk has a period of $period ps in the constraints, $clk_period ps expected"
}
puts $out [format "period clk %.1f" $period]

# without the 10 ps of pin skew that the constraints allow between the clocks
foreach check {setup hold} {
  unset_clock_uncertainty -$check -from [get_clocks clk] -to [get_clocks axi_clk]
  unset_clock_uncertainty -$check -from [get_clocks axi_clk] -to [get_clocks clk]
}
group_path -name clk_to_axi_clk -from [get_clocks clk] -to [get_clocks axi_clk]
group_path -name axi_clk_to_clk -from [get_clocks axi_clk] -to [get_clocks clk]

# OpenSTA crashes when a pin's arrival is read before any timing query has updated the arrivals
worst_slack -max

# every register clock pin sees the edge that triggers it
set registers [all_registers -clock_pins]
set clocked 0
foreach {option property} {-rise_clock arrival_max_rise -fall_clock arrival_max_fall} {
  foreach pin [all_registers -clock_pins $option [all_clocks]] {
    if {abs([get_property $pin $property]) < 1e6} {
      incr clocked
    }
  }
}
puts $out "registers [llength $registers] clocked $clocked"
if {$clocked != [llength $registers]} {
  error "clock margin: [expr {[llength $registers] - $clocked}] of [llength $registers] register clock pins without a clock"
}

# Pin skew is taken at the input of the buffer that each clock pin drives, after the constraints'
# driver. A path that fails as the moved clock comes later sees that pin late and the other early.
foreach clock {clk axi_clk} {
  set buffer_input [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  if {[llength $buffer_input] != 1} {
    error "clock margin: the $clock pin drives [llength $buffer_input] pins, not one buffer"
  }
  set early($clock) [get_property $buffer_input arrival_min_rise]
  set late($clock) [get_property $buffer_input arrival_max_rise]
  puts $out [format "pin %s %s %.3f %.3f" $clock [get_full_name $buffer_input] $early($clock) $late($clock)]
}
set other(clk) axi_clk
set other(axi_clk) clk

# worst path between the clocks, both ways, setup and hold
proc worst_path {} {
  set worst {}
  foreach group {clk_to_axi_clk axi_clk_to_clk} {
    foreach {side check} {max setup min hold} {
      set path [find_timing_paths -path_group $group -path_delay $side -group_path_count 1]
      if {[llength $path] != 1} {
        error "clock margin: no $check path in $group"
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set endpoint [get_property $path endpoint]
        set worst [list $slack $check [get_full_name [get_property $path startpoint]] [get_full_name $endpoint] \
          [get_property $endpoint is_port]]
      }
    }
  }
  return $worst
}

# The sweep steps the skew that register paths see, in tenths of a ps, and the moved clock takes it
# as source latency. OpenSTA times an output budget that names a register clock pin from the late
# arrival there, so a setup path to a port sees the other pin late too, and its skew is given apart.
proc passes {scope moved tenths} {
  set skew [expr {$tenths / 10.0}]
  set offset [expr {$skew - $::late($moved) + $::early($::other($moved))}]
  set_clock_latency -source $offset [get_clocks $moved]
  lassign [worst_path] slack check startpoint endpoint to_port
  set seen $skew
  if {$check eq "setup" && $to_port} {
    set seen [expr {$offset + $::late($moved) - $::late($::other($moved))}]
  }
  puts $::out [format "at %s %s %.1f %.3f %.3f %.3f %s %s %s" $scope $moved $skew $offset $slack $seen $check \
    $startpoint $endpoint]
  set ::seen($scope,$moved,$tenths) $seen
  return [expr {$slack >= 0}]
}

# skews between a passing and a failing one, in steps, up to the first that fails
proc narrow {scope moved passing failing step} {
  for {set tenths [expr {$passing + $step}]} {$tenths < $failing} {incr tenths $step} {
    if {![passes $scope $moved $tenths]} {
      return [list [expr {$tenths - $step}] $tenths]
    }
  }
  return [list [expr {$failing - $step}] $failing]
}

# Register skew 0 ps must pass and 200 ps fail, then the bracket narrows by 5, 0.5 and 0.1 ps. The
# margin is the largest passing skew as the first path to fail sees it.
proc margin {scope moved} {
  if {![passes $scope $moved 0]} {
    error "clock margin: a path between the clocks fails at 0 ps ($scope, $moved late)"
  }
  if {[passes $scope $moved 2000]} {
    error "clock margin: every path between the clocks passes at 200 ps ($scope, $moved late)"
  }
  set bracket {0 2000}
  foreach step {50 5 1} {
    set bracket [narrow $scope $moved {*}$bracket $step]
  }
  unset_clock_latency -source [get_clocks $moved]
  lassign $bracket passing failing
  puts $::out [format "margin %s %s %.1f %.1f %.3f" $scope $moved [expr {$passing / 10.0}] [expr {$failing / 10.0}] \
    [expr {$::seen($scope,$moved,$failing) - 0.1}]]
}

# all paths, then only those inside the block, with the port paths false
foreach moved {axi_clk clk} {
  margin all $moved
}
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach moved {axi_clk clk} {
  margin inside $moved
}
puts $out end
close $out
