set reports $results/$stage/reports
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
}
report_tns -digits 1 > $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_worst_slack -max -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt

# clock arrival at the registers, as the port budgets count it
set clock_lines {}
foreach clock {clk axi_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
    lappend clock_lines [format "%s %s registers %d mean %.1f ps min %.1f max %.1f largest offset %.1f" $clock $corner \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
  }
}

# clock pins of the macros and unit gates, midway between early and late as for the registers
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [get_pins [$inst getName]/clk]
  } elseif {[string match ICG* [$master getName]]} {
    set pin [get_pins [$inst getName]/CLK]
  } else {
    continue
  }
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
      lappend clock_lines [format "%s %s %s pin %.1f ps" [$inst getName] $corner $clock [expr {($early + $late) / 2}]]
    }
  }
}

# slew at clock pins of registers and gates, slow corner
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend clock_lines [format "largest clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
set file [open $reports/clock_arrival.rpt w]
puts $file [join $clock_lines \n]
close $file

# figures for the run table
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
set vt_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set figures [open $results/$stage/figures.txt w]
foreach corner {slow fast} {
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts $figures [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
}
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $figures "cells $cell_count"
puts $figures "buffers $buffers"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
dict for {vt count} $vt_count {
  puts $figures [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cell_count}]]
}
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [join $clock_lines \n]
close $figures
puts [format "%s: %d cells, %.0f um2, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
  $cell_count $cell_area [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
foreach line $clock_lines {
  puts "$stage: $line"
}
