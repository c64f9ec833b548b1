source flow/config.tcl
set mode $::env(PATH_KINDS_MODE)
set corner [string toupper $::env(PATH_KINDS_CORNER)]
set layout $::env(PATH_KINDS_LAYOUT)
set detail_count 20

foreach file [list $layout/txd.v $layout/txd.spef constraints/txd_$mode.sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "path kinds: $file is missing or empty"
  }
}

# The kit's clock gates pass the rising edge on an unconditional CLK to GCLK arc beside a falling arc
# under ENA + SE. With scan_en at 1 in shift OpenSTA drops the unconditional arc and every gated
# register loses its clock, so shift reads copies of the libraries without that condition.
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
  file mkdir $::env(PATH_KINDS_LIBS)
  set copy $::env(PATH_KINDS_LIBS)/[file tail $lib]
  set output [open $copy.new w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.new $copy
  return $copy
}

# libraries of every threshold that a layout may use
set libs [concat [corner_libs $corner {R L SL}] $macro_libs]
foreach lib $libs {
  if {![file isfile $lib]} {
    error "path kinds: library $lib is missing"
  }
}
if {$mode eq "shift"} {
  set gate_arcs 0
  set libs [lmap lib $libs { shift_library $lib }]
  if {$gate_arcs == 0} {
    error "path kinds: no clock gate arc under ENA + SE in the libraries of $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}

# design and parasitics
read_verilog $layout/txd.v
link_design txd
read_spef $layout/txd.spef

# A driver without parasitics is allowed only on a net without loads (an unused adder output), since
# it changes no delay. Any other, or a partly annotated net, means the SPEF is not this netlist's.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "path kinds: the annotation report of $layout/txd.spef cannot be read"
}
set section none
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    incr listed
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      lappend loaded $name
    }
  }
}
if {$listed != $unannotated || [llength $loaded] || $partial} {
  error "path kinds: $layout/txd.spef leaves [llength $loaded] loaded nets unannotated and $partial partly annotated\
    ([join [lrange $loaded 0 4] {, }])"
}

# constraints, with clk's period from the caller
if {[info exists ::env(PATH_KINDS_PERIOD)] && $::env(PATH_KINDS_PERIOD) ne ""} {
  set clk_period $::env(PATH_KINDS_PERIOD)
}
set ::clock_tree_built 1
read_sdc constraints/txd_$mode.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# OpenSTA crashes when a pin's arrival is read before any timing query has updated the arrivals
worst_slack -max

# every register clock pin is reached by a clock
set register_clocks [all_registers -clock_pins]
set unclocked 0
foreach pin $register_clocks {
  if {abs([get_property $pin arrival_max_rise]) >= 1e6 && abs([get_property $pin arrival_max_fall]) >= 1e6} {
    incr unclocked
  }
}
if {$unclocked} {
  error "path kinds: $unclocked of [llength $register_clocks] register clock pins without a clock in $mode at $corner"
}

proc unit_of {name} {
  if {[string first . $name] < 0} {
    return top
  }
  lindex [split $name .] 0
}

# a register bus without bit indices or the synthesis suffix, to tell paths apart
proc bus_of {name} {
  regsub {/[^/]+$} $name {} instance
  regsub {\$_.*$} $instance {} instance
  regsub -all {\[\d+\]} $instance {} instance
  return $instance
}

proc cell_of {pin} {
  get_cells -quiet -of_objects $pin
}

# pins of a path with arrival and the cell they belong to
proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [cell_of $pin]
    if {[llength $cell]} {
      lappend points [list [get_full_name $pin] [get_full_name $cell] [get_property $cell ref_name] \
        [get_property $point arrival]]
    } else {
      lappend points [list [get_full_name $pin] {} port [get_property $point arrival]]
    }
  }
  return $points
}

# One search a startpoint set gives each endpoint its worst path from that set. Path objects die at
# the next search, so every figure is copied out before it.
proc collect {check delay query from} {
  set paths [find_timing_paths -path_delay $delay {*}$from -group_path_count 100000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set worst {}
  set groups {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "path kinds: slack [get_property $path slack] cannot be read"
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$query eq "all"} {
      set kind all
    } elseif {$start_port != ($query eq "inputs")} {
      error "path kinds: $start_name to $end_name in the search from the $query"
    } elseif {$end_port} {
      set kind [expr {$start_port ? "through" : "output"}]
    } else {
      set kind [expr {$start_port ? "input" : "register"}]
    }
    if {$end_port && !$start_port} {
      set unit [unit_of $start_name]
    } elseif {$end_port} {
      set unit ports
    } else {
      set unit [unit_of $end_name]
    }
    lappend ::endpoints($check,$kind) [list $slack $unit $start_name $end_name]

    # the worst path of a kind, and the worst of each pair of register buses in setup
    if {![dict exists $worst $kind]} {
      dict set worst $kind 1
      set ::worst($check,$kind) [list $slack $start_name $end_name]
    }
    if {$check eq "setup" && $kind eq "register"} {
      set pair "[bus_of $start_name] [bus_of $end_name]"
      if {[dict exists $groups $pair]} {
        dict incr groups $pair
        if {$slack < 0} {
          incr ::failing_in_pair($pair)
        }
      } else {
        dict set groups $pair 1
        set ::failing_in_pair($pair) [expr {$slack < 0}]
        if {[llength $::detail] < $::detail_count} {
          lappend ::detail [list $pair $slack $start_name $end_name [path_points $path] \
            [expr {[$path target_clk_delay] * 1e12}]]
        }
      }
    }
  }
  if {$check eq "setup" && $query eq "registers"} {
    set ::pair_sizes $groups
  }
}

set detail {}
foreach {check delay} {setup max hold min} {
  collect $check $delay all {}
  collect $check $delay registers [list -from $register_clocks]
  collect $check $delay inputs [list -from [all_inputs -no_clocks]]
}

set out [open $::env(PATH_KINDS_OUT).new w]
puts $out "path_kinds: $mode $corner clk period [format %.1f $period] ps, layout $layout"
puts $out "path_kinds: $mode $corner parasitics $unannotated unannotated drivers, none on a loaded net, $partial partly annotated"
puts $out ""

# worst, failing endpoints and their total negative slack, by kind and by unit
proc summary {entries} {
  set failing 0
  set total 0.0
  set split {0 0 0 0}
  foreach entry $entries {
    set slack [lindex $entry 0]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
      set bin [expr {-$slack <= 25 ? 0 : -$slack <= 50 ? 1 : -$slack <= 100 ? 2 : 3}]
      lset split $bin [expr {[lindex $split $bin] + 1}]
    }
  }
  list $failing $total {*}$split
}

set kinds {register input output through all}
set empty {}
puts $out [format "%-11s %-6s %-5s %-5s %-8s %9s %9s %8s %11s %6s %6s %6s %6s  %s" "" mode check \
  corner kind worst endpoints failing tns 0-25 25-50 50-100 >100 "startpoint and endpoint"]
foreach check {setup hold} {
  foreach kind $kinds {
    if {![info exists endpoints($check,$kind)]} {
      if {$kind ne "through"} {
        lappend empty "$check $kind"
      }
      puts $out [format "path_kinds: %-6s %-5s %-5s %-8s %9s" $mode $check $corner $kind none]
      continue
    }
    lassign $worst($check,$kind) slack start end
    lassign [summary $endpoints($check,$kind)] failing total b0 b1 b2 b3
    puts $out [format "path_kinds: %-6s %-5s %-5s %-8s %9.2f %9d %8d %11.2f %6d %6d %6d %6d  %s -> %s" $mode $check \
      $corner $kind \
      $slack [llength $endpoints($check,$kind)] $failing $total $b0 $b1 $b2 $b3 $start $end]
  }
}
if {[llength $empty]} {
  close $out
  error "path kinds: no path of the kinds [join $empty {, }] in $mode at $corner"
}

puts $out ""
puts $out "by unit: the endpoint's unit, the launching unit for an output port"
puts $out [format "%-6s %-5s %-5s %-8s %-16s %9s %9s %8s %11s %6s %6s %6s %6s" mode check corner kind unit \
  worst endpoints failing tns 0-25 25-50 50-100 >100]
foreach check {setup hold} {
  foreach kind $kinds {
    if {![info exists endpoints($check,$kind)]} {
      continue
    }
    set by_unit {}
    foreach entry $endpoints($check,$kind) {
      dict lappend by_unit [lindex $entry 1] $entry
    }
    foreach unit [lsort [dict keys $by_unit]] {
      set entries [dict get $by_unit $unit]
      lassign [summary $entries] failing total b0 b1 b2 b3
      puts $out [format "%-6s %-5s %-5s %-8s %-16s %9.2f %9d %8d %11.2f %6d %6d %6d %6d" $mode $check $corner $kind \
        $unit [lindex $entries 0 0] [llength $entries] $failing $total $b0 $b1 $b2 $b3]
    }
  }
}

# The skew is the capture clock's arrival less the launch clock's, both as the path sees them, plus
# the reconvergence credit. Cell delay includes the launch clock to output, the depth and thresholds
# count the cells after the launch register.
proc delays {points launch} {
  set cell_delay 0.0
  set wire_delay 0.0
  set cells {}
  set previous {}
  set last {}
  foreach point $points {
    lassign $point pin instance master arrival
    if {$previous eq ""} {
      set cell_delay [expr {$arrival - $launch}]
      lappend cells $master
    } elseif {$instance ne "" && $instance eq [lindex $previous 1]} {
      set cell_delay [expr {$cell_delay + $arrival - [lindex $previous 3]}]
      if {$instance ne $last} {
        lappend cells $master
      }
      set last $instance
    } else {
      set wire_delay [expr {$wire_delay + $arrival - [lindex $previous 3]}]
    }
    set previous $point
  }
  list $cell_delay $wire_delay $cells
}

proc short_master {master} {
  regsub {_ASAP7_75t_} $master {_} master
  return $master
}

proc launch_arrival {start_name check} {
  set clock_pins [get_pins -quiet -of_objects [cell_of [get_pins $start_name]] -filter "is_clock"]
  if {[llength $clock_pins] != 1} {
    error "path kinds: the start $start_name has [llength $clock_pins] clock pins"
  }
  get_property $clock_pins [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
}

puts $out ""
puts $out "worst setup register paths, one for each pair of register buses (bus pairs with failing endpoints of all)"
puts $out [format "%-3s %8s %5s %6s %8s %8s %8s %8s %6s %8s %7s  %-s" rank slack depth buf/inv cell wire launch \
  capture crpr skew failing "startpoint -> endpoint; cells"]
set rank 0
foreach entry $detail {
  lassign $entry pair slack start end points capture
  set launch [launch_arrival $start setup]
  with_output_to_variable text [list report_checks -path_delay max -from [cell_of [get_pins $start]] -to [get_pins $end] \
    -format full -digits 2]
  if {![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $text -> credit]} {
    error "path kinds: no reconvergence line in the path from $start to $end"
  }
  lassign [delays $points $launch] cell_delay wire_delay masters
  set depth [expr {[llength $masters] - 1}]
  set buffers [llength [lsearch -all -regexp [lrange $masters 1 end] {^(BUF|INV|HB)}]]
  set vts {}
  foreach master [lrange $masters 1 end] {
    dict incr vts [lindex [split $master _] end]
  }
  puts $out [format "%-3d %8.2f %5d %6d %8.2f %8.2f %8.2f %8.2f %6.2f %+8.2f %3d/%-3d  %s -> %s" [incr rank] $slack \
    $depth $buffers $cell_delay $wire_delay $launch $capture $credit [expr {$capture + $credit - $launch}] \
    $failing_in_pair($pair) [dict get $pair_sizes $pair] $start $end]
  puts $out "    [join [lmap master $masters { short_master $master }] { }]"
  puts $out "    thresholds: [join [lmap {vt count} $vts { string cat $vt " " $count }] {, }]"
}

# each kind's worst path in full, for reading clock arrivals, cells and nets
close $out
set out [open $::env(PATH_KINDS_OUT).new a]
puts $out ""
puts $out "worst path of each kind"
close $out
foreach check {setup hold} {
  foreach kind {register input output through} {
    if {![info exists worst($check,$kind)]} {
      continue
    }
    lassign $worst($check,$kind) slack start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [cell_of [get_pins $start]]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text [list report_checks -path_delay $delay -from $from -to $to \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2]
    set out [open $::env(PATH_KINDS_OUT).new a]
    puts $out "\n$mode $check $corner $kind"
    puts $out $text
    close $out
  }
}
file rename -force $::env(PATH_KINDS_OUT).new $::env(PATH_KINDS_OUT)
puts "path_kinds: $mode $corner done"
