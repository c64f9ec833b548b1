set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]

foreach master [concat [lmap {kind master count tie} $spare_mix { set master }] \
  [list $spare_tie_low $spare_tie_high $spare_reset_gate $spare_reset_inverter $spare_clock_gate]] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spares: no instance $name"
  }
  return $inst
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $port"
  }
  return [$bterm getNet]
}

# cells in one row, centred on a point and kept inside the core; legalization follows
proc place_row {members x y} {
  global core site_dbu row_dbu
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set start [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set start [expr {[$core xMin] + (($start - [$core xMin]) / $site_dbu) * $site_dbu}]
  foreach inst $members {
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    incr start [[$inst getMaster] getWidth]
  }
  return $row_y
}

set list_file [open $results/place/spares.txt w]
puts $list_file "mix [join [lmap {kind master count tie} $spare_mix { list $kind $count }]]"
set counts {}

proc add_spare {name master unit kind clock connections} {
  global block db list_file counts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$kind ni {flop clock_gate}} {
    $inst setDoNotTouch 1
  }
  puts $list_file "$name $master $unit $kind $clock"
  dict incr counts $kind
  return $inst
}

proc add_tie {prefix group level unit clock} {
  global block spare_tie_low spare_tie_high
  set net [odb::dbNet_create $block ${prefix}_${level}_$group]
  set master [expr {$level eq "low" ? $spare_tie_low : $spare_tie_high}]
  set inst [add_spare ${prefix}_tie${level}_$group $master $unit tie $clock [list [expr {$level eq "low" ? "L" : "H"}] $net]]
  return [list $inst $net]
}

# clock, reset and test enable of each domain, with an inverter beside the synchronizer that gives
# the spares' reset gates a reset of their own, low in reset
set domains {}
dict for {clock nets} $spare_clocks {
  lassign [dict get $nets reset] reset_name reset_pin
  set synchronizer [find_inst $reset_name]
  set reset_high [[$synchronizer findITerm $reset_pin] getNet]
  if {$reset_high eq "NULL"} {
    error "spares: $reset_name/$reset_pin is not connected"
  }
  set reset_net [odb::dbNet_create $block spare_${clock}_reset_n]
  set inverter [add_spare spare_${clock}_reset_inverter $spare_reset_inverter root reset_inverter $clock \
    [list A $reset_high Y $reset_net]]
  place_row [list $inverter] {*}[$synchronizer getLocation]
  dict set domains $clock [list [port_net $clock] $reset_net [dict get $nets scan_enable]]
}

# Timing-driven global placement has already buffered the test enable, and a spare's SE joins the
# net of the scan flop nearest its group, so that no net of that tree takes more loads than the
# placer gave it. The net must come from the port that the settings name.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [concat [$inst getLocation] [[$inst findITerm SE] getNet]]
  }
}
proc scan_enable_near {x y port} {
  global scan_flops
  set best_distance Inf
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set root $best
  while {![llength [$root getBTerms]]} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "spares: [$best getName] does not reach $port through buffers"
    }
    set root [[$driver findITerm A] getNet]
  }
  if {[[lindex [$root getBTerms] 0] getName] ne $port} {
    error "spares: [$best getName] comes from [[lindex [$root getBTerms] 0] getName], not from $port"
  }
  return $best
}

# Groups sit at the middles of equal slices of the unit's named cells, cut along the longer side
# of their spread. The flops take the domain's free-running clock, so that a change in a gate
# enable or on the AXI side has a flop that is always clocked, and the stitcher puts them on the
# chains. A metal change moves the tied input of a flop's reset gate to new logic.
foreach {unit groups clock} $spare_units {
  set locations {}
  foreach inst [$block getInsts] {
    if {[string first $unit. [$inst getName]] == 0} {
      lappend locations [$inst getLocation]
    }
  }
  if {[llength $locations] < $groups} {
    error "spares: [llength $locations] named cells in $unit"
  }
  lassign [dict get $domains $clock] clock_net reset_net scan_enable
  puts $list_file "unit $unit $groups $clock"
  set short [regsub {^u_} $unit {}]

  set xs [lsort -integer [lmap location $locations { lindex $location 0 }]]
  set ys [lsort -integer [lmap location $locations { lindex $location 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $locations]

  set numbers {}
  set places {}
  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $sorted [expr {$group * [llength $sorted] / $groups}] [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach location $slice {
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
    }
    set middle_x [expr {$sum_x / [llength $slice]}]
    set middle_y [expr {$sum_y / [llength $slice]}]

    # the cell of the slice nearest its middle, so that a group never starts on a macro
    set best_distance Inf
    foreach location $slice {
      lassign $location x y
      set distance [expr {double($x - $middle_x) ** 2 + double($y - $middle_y) ** 2}]
      if {$distance < $best_distance} {
        set best_distance $distance
        lassign $location group_x group_y
      }
    }

    set scan_enable_net [scan_enable_near $group_x $group_y $scan_enable]
    lassign [add_tie spare_$short $group low $unit $clock] low_cell low_net
    lassign [add_tie spare_$short $group high $unit $clock] high_cell high_net
    set spares {}
    foreach {kind master count tie} $spare_mix {
      set tie_net [expr {$tie eq "low" ? $low_net : $high_net}]
      for {set i 0} {$i < $count} {incr i} {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        if {$kind eq "flop"} {
          set data_net [odb::dbNet_create $block spare_${short}_data_$number]
          lappend spares [add_spare spare_${short}_reset_$number $spare_reset_gate $unit reset $clock \
            [list A $reset_net B $tie_net Y $data_net]]
          lappend spares [add_spare $unit.spare_flop_$number $master $unit flop $clock \
            [list CLK $clock_net D $data_net SE $scan_enable_net]]
          continue
        }
        set connections {}
        foreach mterm [[$db findMaster $master] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend connections [$mterm getName] $tie_net
          }
        }
        lappend spares [add_spare spare_${short}_${kind}_$number $master $unit $kind $clock $connections]
      }
    }

    # the unit's spare clock gate, in its middle group
    if {$group == $groups / 2} {
      lappend spares [add_spare spare_${short}_clock_gate $spare_clock_gate $unit clock_gate $clock \
        [list CLK $clock_net SE $scan_enable_net ENA $low_net]]
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    set half [expr {[llength $spares] / 2}]
    set row_y [place_row [concat [lrange $spares 0 $half-1] $low_cell $high_cell [lrange $spares $half end]] $group_x $group_y]
    lappend places [format "(%.1f, %.1f)" [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $row_y]]
  }
  puts "spares: $unit, groups at [join $places {, }] um, on $clock"
}

# a clock gate on each free-running clock, beside its pin where the tree starts
dict for {clock nets} $domains {
  lassign $nets clock_net reset_net scan_enable
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [$pin_box xCenter]
  set y [expr {min([$pin_box yCenter], [$core yMax] - $row_dbu)}]
  lassign [add_tie spare_$clock 0 low root $clock] low_cell low_net
  set gate [add_spare spare_${clock}_clock_gate $spare_clock_gate root clock_gate $clock \
    [list CLK $clock_net SE [scan_enable_near $x $y $scan_enable] ENA $low_net]]
  $low_net setDoNotTouch 1
  place_row [list $low_cell $gate] $x $y
}

# Each version bit's TIELO and TIEHI go beside its buffer, in that order west of it, where both
# outputs lie within a few tracks of the buffer's input. The three are held firm, because a tie
# that the buffer does not read has no pull on placement and would drift away from it.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [ord::microns_to_dbu $macro_halo] : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]

puts $list_file "reach $version_tie_reach"
for {set bit 0} {$bit < $version_bits} {incr bit} {
  set prefix [format $version_tie $bit]
  set members [list [find_inst $prefix.u_low] [find_inst $prefix.u_high] [find_inst $prefix.u_buffer]]
  set width [tcl::mathop::+ {*}[lmap inst $members { [$inst getMaster] getWidth }]]
  lassign [[lindex $members 2] getLocation] buffer_x buffer_y
  set goal_x [expr {$buffer_x - $width + [[[lindex $members 2] getMaster] getWidth]}]

  # the free stretch of a row nearest the buffer
  set best ""
  set best_distance Inf
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 orient
    set row_distance [expr {abs($row_y0 - $buffer_y)}]
    if {$row_distance > 4 * $row_dbu || $row_distance >= $best_distance} {
      continue
    }
    set blocked {}
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_y1 && $y1 > $row_y0 && $x1 > $row_x0 && $x0 < $row_x1} {
        lappend blocked [list $x0 $x1]
      }
    }
    set start [expr {$row_x0 + round(double($goal_x - $row_x0) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_dbu}]
      if {$x < $row_x0 || $x + $width > $row_x1} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
      if {$free} {
        if {$row_distance + abs($x - $goal_x) < $best_distance} {
          set best [list $x $row_y0 $orient]
          set best_distance [expr {$row_distance + abs($x - $goal_x)}]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row beside $prefix.u_buffer"
  }
  lassign $best x y orient
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend obstacles [list [lindex $best 0] $y $x [expr {$y + $row_dbu}]]
  puts $list_file "version [join [lmap inst $members { $inst getName }]]"
}
close $list_file

puts [format "spares: %d spare cells: %s; %d version bits placed beside their buffers; listed in %s" \
  [tcl::mathop::+ {*}[dict values $counts]] [join [lmap {kind count} $counts { string cat "$count $kind" }] ", "] \
  $version_bits $results/place/spares.txt]
