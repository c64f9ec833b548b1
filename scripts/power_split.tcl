source scripts/idle_power.tcl

# cells with a Liberty view by part of the design
# a cell that drives a clock is part of the clock network, and its switching power is that of the clock net
set scene [sta::cmd_scene]
set parts {sram clock_gate clock_buffer clock_other register other}
foreach part $parts {
  set power($part) {0.0 0.0 0.0}
  set count($part) 0
}
set masters [dict create]
foreach inst [sta::network_leaf_instances] {
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    continue
  }
  set drives_clock 0
  # an output that drives no load, such as a spare clock gate's, does not count, as in the timer's groups
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[sta::is_clock $pin] && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      set drives_clock 1
    }
  }
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    set part sram
    dict incr masters [get_property $inst ref_name]
  } elseif {$drives_clock && [get_property $lib_cell is_clock_gate]} {
    set part clock_gate
  } elseif {$drives_clock && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    set part clock_buffer
  } elseif {$drives_clock} {
    set part clock_other
  } elseif {[get_property $lib_cell is_sequential]} {
    set part register
  } else {
    set part other
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  lassign $power($part) sum_internal sum_switching sum_leakage
  set power($part) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
  incr count($part)
}

puts "power_split: parts"
foreach part $parts {
  puts [format "%s %d %.6e %.6e %.6e" $part $count($part) {*}$power($part)]
}
puts "power_split: masters"
dict for {master number} $masters {
  puts "$master $number"
}
puts "power_split: done"
