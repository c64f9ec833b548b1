set stage eco
set stage_input route
source flow/backend_read.tcl
source flow/hook.tcl
run_hook eco_pre

# a threshold swap keeps the footprint and every pin shape, so the wires extracted after routing stay valid
foreach corner {slow fast} {
  read_spef -corner $corner $results/route/txd.spef
}

proc slack_line {label} {
  format "eco: %s setup WNS %.1f ps at SS, %.1f ps at FF, hold WNS %.1f ps at SS, %.1f ps at FF, TNS %.1f ps" $label \
    [worst_slack -max -scene slow] [worst_slack -max -scene fast] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast] [total_negative_slack -max]
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

puts [slack_line before]
set violations [electrical_violations]
puts "eco: $violations slew, capacitance and fanout violations before"

# no swap may lower the worst setup or hold slack, nor add negative slack, so the slack that the
# routed repair left over its margins is kept for sign-off's own extraction
set setup_floor [worst_slack -max]
set hold_floor [worst_slack -min]
set tns_floor [total_negative_slack -max]
puts [format "eco: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]

# buffers and inverters of the scan_en and scan_mode trees keep their threshold, because the timer,
# which holds both ports constant, gives their nets no slew
set scan_tree {}
set frontier [get_nets -of_objects [get_ports {scan_en scan_mode}]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {^(BUF|INV)x} [get_property $cell ref_name]] && ![dict exists $scan_tree $name]} {
        dict set scan_tree $name 1
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set frontier $next
}
puts "eco: [dict size $scan_tree] buffers and inverters on the scan_en and scan_mode trees keep their threshold"

# candidates below RVT, with the most setup slack first
# cells that drive a clock keep their threshold, because the tree was balanced with them, and so do
# cells set dont_touch
set vt_order {SL L R}
set candidates {}
foreach cell [get_cells *] {
  if {![regexp {^(\w+_ASAP7_75t_)(SL|L)$} [get_property $cell ref_name] -> base vt]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$outputs eq "" || 1 in [lmap pin $outputs { sta::is_clock $pin }]} {
    continue
  }
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [dict exists $scan_tree [get_full_name $cell]]} {
    continue
  }
  set slack 1e9
  foreach pin $outputs {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  if {$slack > $setup_floor} {
    lappend candidates [list $slack $cell $base $vt]
  }
}
puts "eco: [llength $candidates] cells below RVT with setup slack over the floor"

# highest threshold first; a swap stays only if every check still holds after it
set database [ord::get_db]
set swaps {}
set swap_list {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack cell base vt
  set inst [sta::sta_to_db_inst $cell]
  set original [$inst getMaster]
  foreach higher [lreverse [lrange $vt_order [lsearch $vt_order $vt]+1 end]] {
    set master [$database findMaster $base$higher]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      continue
    }
    if {[worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor
        && [total_negative_slack -max] >= $tns_floor && [electrical_violations] <= $violations} {
      dict incr swaps "$vt to $higher"
      lappend swap_list "[$inst getName] [$original getName] [$master getName]"
      break
    }
    $inst swapMaster $original
  }
}
set tried [llength $candidates]
set kept [llength $swap_list]
puts "eco: $kept of $tried candidates swapped, [expr {$tried - $kept}] kept their threshold"
dict for {change count} $swaps {
  puts "eco: $count cells $change"
}
puts [slack_line after]
puts "eco: [electrical_violations] slew, capacitance and fanout violations after"

set file [open $results/eco/reports/swaps.txt w]
puts $file [join $swap_list \n]
close $file

run_hook eco_post
source flow/backend_reports.tcl
write_db $results/eco/txd.odb
write_def $results/eco/txd.def
