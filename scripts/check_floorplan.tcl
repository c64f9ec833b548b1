# holds the placed design and the flow's settings to the floorplan and scan targets;
# run by make check-floorplan, exits 1 on any miss
source flow/config.tcl
set utilization_tolerance 0.01
set aspect_tolerance 0.01
set channel_tolerance 1.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set failures 0
set checks 0

proc check {condition text} {
  incr ::checks
  if {$condition} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
check [expr {abs($aspect - $die_aspect) <= $aspect_tolerance * $die_aspect}] \
  [format "outline %.3f x %.3f um, %.3f:1 against %.1f:1" $die_width $die_height $aspect $die_aspect]

# utilization at the start, from the floorplan database after the scan swap
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_area 0.0
set start [open $::env(START_DEF)]
set in_components 0
while {[gets $start line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $start
set utilization [expr {$start_area / $core_area}]
check [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.1f%% against %.0f%%, cells and macros over a core of %.0f um2" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] $core_area]

# macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [um [[$inst getBBox] xMin]]]
  }
}
set macros [lsort -real -index 1 $macros]
check [expr {[llength $macros] == [llength $macro_order]}] "[llength $macros] macros against [llength $macro_order]"
set previous ""
foreach entry $macros parent $macro_order orient $macro_orient {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set name [$inst getName]
  check [string match "$parent\[./\]*" $name] "macro $name in place of $parent in the row, west to east"
  check [expr {[$box yMin] == [$core yMin] && [$box yMin] == [$die yMin]}] "macro $name flush with the south edge"
  check [expr {[$inst getOrient] eq $orient}] "macro $name orientation [$inst getOrient] against $orient"
  if {$previous ne ""} {
    set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
    if {[$previous getOrient] eq "MY" && $orient eq "R0"} {
      check [expr {abs($gap - $macro_channel) <= $channel_tolerance}] \
        [format "channel of %.2f um between [$previous getName] and $name, pins facing it" $gap]
    } else {
      check [expr {abs($gap) < 0.001}] "[$previous getName] and $name back to back"
    }
  }
  set previous $inst
}

# keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $macros {
    set macro_box [[lindex $entry 0] getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders standard cells inside a macro halo of $macro_halo um"

# rows in every channel
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set left_box [[lindex $left 0] getBBox]
  set right_box [[lindex $right 0] getBBox]
  if {[$right_box xMin] - [$left_box xMax] < [ord::microns_to_dbu 1.0]} {
    continue
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$left_box xMax] && [$row_box xMax] <= [$right_box xMin] && [$row_box yMax] <= [$left_box yMax]} {
      incr rows
    }
  }
  check [expr {$rows > 0}] "$rows rows in the channel east of [[lindex $left 0] getName]"
}

# pin sides
set macro_top 0
foreach entry $macros {
  set macro_top [expr {max($macro_top, [[[lindex $entry 0] getBBox] yMax])}]
}
array set side_counts {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match in_* $name] || [string match rec_* $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] > $macro_top}]
  } elseif {[string match ec_* $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side north
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER} || !$ok} {
    lappend misplaced "$name ($side)"
  }
  incr side_counts($side)
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if {$layer < 1 || $layer > 7} {
        lappend misplaced "$name (layer [[$pin_box getTechLayer] getName])"
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] \
  "pins on their edges: west $side_counts(west), east $side_counts(east), north $side_counts(north); off: [join $misplaced {, }]"

# routing layers of the flow
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  set low_level [[[$db getTech] findLayer $low] getRoutingLevel]
  set high_level [[[$db getTech] findLayer $high] getRoutingLevel]
  check [expr {$low_level >= 1 && $high_level <= 7}] "$kind routing on $range, within M1 to M7"
}

# supply straps: rails on M1 and M2, the mesh on M8 and M9; on M3 to M7 only the pads of
# the via stacks, so that those layers keep all their tracks for signals
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set length [um [expr {max([$sbox getDX], [$sbox getDY])}]]
      if {$layer ni {M1 M2 M8 M9} && $length > 2.0} {
        lappend stray "[$net getName] $layer [format %.1f $length] um"
      }
    }
  }
}
check [expr {[llength $stray] == 0}] \
  "supply straps on M1, M2, M8 and M9 only, stack pads elsewhere; [llength $stray] others: [lrange $stray 0 4]"

# every supply shape and cell pin joined to the grid
foreach supply {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $supply} result] && $result == 1}]
  check $joined "$supply grid in one piece, every cell's $supply pin on it"
}

# scan chains
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}
proc chain_step {net} {
  # the next chain element on a net, through buffers that repair may have added
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [next_loads $current] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        return $iterm
      }
      if {[string match AND2* $master] && [string match scan_out_gate* [$inst getName]]} {
        return $iterm
      }
    }
    foreach iterm [next_loads $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
proc drives_port {net port} {
  # through output buffers to the port
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next ""
    foreach iterm [next_loads $net] {
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

set chained {}
set lengths {}
set crossing_chains 0
set chain_faults {}
set scan_mode_net [[$block findBTerm scan_mode] getNet]
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    lappend lengths 0
    continue
  }
  set net [$in_term getNet]
  set length 0
  set roots {}
  set latches 0
  set ended 0
  while {1} {
    set iterm [chain_step $net]
    if {$iterm eq ""} {
      lappend chain_faults "chain $index breaks after $length flops"
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
      set gate_input [$other getNet]
      set from_scan_mode [expr {$gate_input eq $scan_mode_net}]
      if {!$from_scan_mode && $gate_input ne "NULL"} {
        foreach driver [$gate_input getITerms] {
          if {[$driver isOutputSignal] && [is_buffer [$driver getInst]]} {
            set buffer_input [[$driver getInst] findITerm A]
            set from_scan_mode [expr {[$buffer_input getNet] eq $scan_mode_net}]
          }
        }
      }
      if {!$from_scan_mode} {
        lappend chain_faults "chain $index ends at an AND without scan_mode"
      }
      set out_net [[$inst findITerm Y] getNet]
      if {![drives_port $out_net "scan_out\[$index\]"]} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\]"
      }
      set ended 1
      break
    }
    if {[string match DLL* $master]} {
      incr latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "[$inst getName] on two chains"
      break
    }
    dict set chained [$inst getName] $index
    dict set roots [clock_root [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index: [$inst getName] drives nothing"
      break
    }
  }
  lappend lengths $length
  set domain_count [dict size $roots]
  if {$domain_count > 1} {
    incr crossing_chains
    if {$latches != 1} {
      lappend chain_faults "chain $index crosses [dict keys $roots] with $latches lock-up latches"
    }
  }
  puts "      chain $index: $length flops, [join [dict keys $roots] { and }], $latches lock-up latches"
}
check [expr {[llength $chain_faults] == 0}] "$scan_chains chains from scan_in to scan_out through an AND with scan_mode; faults: [lrange $chain_faults 0 4]"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$longest > 0 && double($longest - $shortest) / $longest <= $scan_balance}] \
  "chain lengths $shortest to $longest, within [expr {round(100 * $scan_balance)}]%"
check [expr {$crossing_chains <= 1}] "$crossing_chains chains cross between clock domains, at most one"

# every scan flop on a chain, the spare flops too
set unscanned {}
set unchained {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set sequential [expr {[$inst getMaster] ne "NULL" && [regexp {^(DFF|SDF|ASYNC_DFF)} $master]}]
  if {!$sequential} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync* $name]} {
    incr synchronizers
    if {[string match SDF* $master]} {
      lappend unscanned "$name is scanned"
    }
    continue
  }
  if {![string match SDFH* $master]} {
    lappend unscanned $name
  } elseif {![dict exists $chained $name]} {
    lappend unchained $name
  }
}
check [expr {[llength $unscanned] == 0}] "every flop but the $synchronizers synchronizer flops is a scan flop; others: [lrange $unscanned 0 4]"
check [expr {[llength $unchained] == 0}] "every scan flop on a chain, [dict size $chained] chained; off: [llength $unchained] [lrange $unchained 0 4]"

# scan_en reaches every scan enable through a buffer tree
set se_total 0
set se_reached 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set widest [expr {max($widest, [llength [next_loads $net]])}]
  foreach iterm [next_loads $net] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      incr se_reached
    } elseif {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr se_total
  }
}
check [expr {$se_reached == $se_total && $widest <= 64}] \
  "scan_en reaches $se_reached of $se_total scan enables through buffers, at most $widest loads a net"

puts "check_floorplan: $failures of $checks checks failed"
exit [expr {$failures ? 1 : 0}]
