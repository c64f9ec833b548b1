set block [ord::get_db_block]
set db [ord::get_db]

# standard cells of each unit, named cells by their top instance
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  lappend cells $inst
}
array set unit_of {}
set unassigned {}
foreach inst $cells {
  set top [lindex [split [$inst getName] .] 0]
  if {[dict exists $spare_units $top]} {
    set unit_of([$inst getName]) $top
  } else {
    lappend unassigned $inst
  }
}

# unnamed logic takes the unit of most cells that it connects to, in rounds outwards from the named
# cells; high-fanout nets such as clocks, resets and enables carry no vote
for {set round 0} {$round < 32 && [llength $unassigned]} {incr round} {
  set decided {}
  set left {}
  foreach inst $unassigned {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists unit_of($other_name)]} {
          dict incr votes $unit_of($other_name)
        }
      }
    }
    if {[dict size $votes]} {
      lappend decided [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  if {![llength $decided]} {
    break
  }
  foreach {name unit} $decided {
    set unit_of($name) $unit
  }
  set unassigned $left
}

# cell locations by unit
set points {}
foreach inst $cells {
  set name [$inst getName]
  if {[info exists unit_of($name)]} {
    dict lappend points $unit_of($name) [$inst getLocation]
  }
}

# k-means over a unit's cells, started from the middles of k slices by x
proc cluster_centres {locations count} {
  set stride [expr {max(1, [llength $locations] / 4000)}]
  set sample {}
  for {set i 0} {$i < [llength $locations]} {incr i $stride} {
    lappend sample [lindex $locations $i]
  }
  set by_x [lsort -integer -index 0 $sample]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $by_x [expr {([llength $by_x] * (2 * $k + 1)) / (2 * $count)}]]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $sample {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy n
      if {$n} {
        lappend moved [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
      } else {
        lappend moved $centre
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lsort -integer -index 0 $centres]
}

# a cell of the unit nearest a centre, so that a group never starts on a macro or outside the rows
proc nearest_location {locations centre} {
  lassign $centre cx cy
  set best_distance Inf
  foreach location $locations {
    lassign $location x y
    set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $location
    }
  }
  return $best
}

# masters of the mix, the tie cells and the reset gate of each spare flop
set spare_reset_master AND2x2_ASAP7_75t_R
set gates_per_group 0
foreach {kind master count tie} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
  incr gates_per_group $count
}
foreach master [list $spare_tie_low $spare_tie_high $spare_reset_master] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
}

# a unit gets at least two groups, so that even the smallest has its spares in two places
set spare_minimum_groups 2

proc driving_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port at the root of a net, through buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driving_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# the synchronized reset of a clock, active low like its pin: the synchronizer flops on the clock
# are traced back to the pin, and the tree after the last stage forward through buffers and
# inverters; its active-low net with the most loads is taken
proc synchronized_reset {block port} {
  set last ""
  set last_depth 0
  foreach inst [$block getInsts] {
    if {![string match *sync* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} {
      continue
    }
    set depth 0
    set inversions 0
    set pin_port ""
    set stage $inst
    while {$depth < 8} {
      incr depth
      if {[$stage findITerm QN] ne "NULL"} {
        incr inversions
      }
      set net [[$stage findITerm D] getNet]
      while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driving_iterm $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
          incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq "NULL"} {
        break
      }
      if {[llength [$net getBTerms]]} {
        set pin_port [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [driving_iterm $net]
      if {$driver eq "NULL" || ![string match *sync* [[$driver getInst] getName]]} {
        break
      }
      set stage [$driver getInst]
    }
    if {$pin_port ne "" && $depth > $last_depth} {
      set last $inst
      set last_depth $depth
      set last_inversions $inversions
    }
  }
  if {$last eq ""} {
    error "spares: no reset synchronizer on $port"
  }
  set best NULL
  set best_loads 0
  set output [expr {[$last findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set pending [list [list [[$last findITerm $output] getNet] $last_inversions]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $cell]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inversions + [string match INV* $cell]}]]
        }
      } else {
        incr loads
      }
    }
    if {$inversions % 2 == 0 && $loads > $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  if {$best eq "NULL"} {
    error "spares: the reset of $port has no active-low net"
  }
  return $best
}

# the scan_en net of the scan flop nearest a point; the placer has already built a tree for
# scan_en, and a spare takes the leaf of its neighbours
set scan_enables {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_enables [concat [$inst getLocation] [[$inst findITerm SE] getNet]]
  }
}
if {![llength $scan_enables]} {
  error "spares: no scan flops"
}
proc nearest_scan_enable {x y} {
  global scan_enables
  set best_distance Inf
  foreach item $scan_enables {
    lassign $item fx fy net
    set distance [expr {double($fx - $x) ** 2 + double($fy - $y) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# clock, reset and clock gate cell of each unit, from the unit's gate
set clocks {}
foreach {unit gate} $spare_units {
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    error "spares: no clock gate $gate for $unit"
  }
  set port [clock_port [[$gate_inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "spares: the clock of $gate reaches no port"
  }
  dict set unit_clock $unit $port
  dict set unit_gate_master $unit [[$gate_inst getMaster] getName]
  if {![dict exists $clocks $port]} {
    dict set clocks $port [list [[$gate_inst findITerm CLK] getNet] [synchronized_reset $block $port] [[$gate_inst getMaster] getName]]
  }
}

set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set list_file [open $results/place/spares.txt w]
puts $list_file "rule $spare_share $spare_minimum_groups [join [lmap {kind master count tie} $spare_mix { list $kind $count }]]"
set counts {}

# cells in one row, centred on a point and kept inside the core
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

# a spare cell with its inputs on the nets given by pin, dont_touch unless a clock reaches it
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

# tie cells of a group and their nets
proc add_ties {short group unit clock levels} {
  global block spare_tie_low spare_tie_high
  set ties {}
  set cells {}
  foreach level $levels {
    set net [odb::dbNet_create $block spare_${short}_${level}_$group]
    set master [expr {$level eq "low" ? $spare_tie_low : $spare_tie_high}]
    lappend cells [add_spare spare_${short}_tie${level}_$group $master $unit tie $clock \
      [list [expr {$level eq "low" ? "L" : "H"}] $net]]
    dict set ties $level $net
  }
  return [list $ties $cells]
}

# groups at the centres of each unit's cells. The flops take the unit's free-running clock, so
# that a change in the gate enables or on the AXI side has a flop that is always clocked. Each
# flop is scanned and its D is an AND of the synchronized reset with a tied input: a metal change
# moves that input to new logic and gets a flop that resets to 0. Scan stitching follows, and
# puts the flops on the chains. Legalization follows too.
set group_total 0
foreach {unit gate} $spare_units {
  if {![dict exists $points $unit]} {
    error "spares: no cells of $unit"
  }
  set locations [dict get $points $unit]
  set groups [expr {max($spare_minimum_groups, round([llength $locations] * $spare_share / $gates_per_group))}]
  set clock [dict get $unit_clock $unit]
  lassign [dict get $clocks $clock] clock_net reset_net
  puts $list_file "unit $unit [llength $locations] $groups $clock"
  set short [regsub {^u_} $unit {}]

  # the unit's spare clock gate goes into the group nearest the middle of its cells
  set sum_x 0
  set sum_y 0
  foreach location $locations {
    lassign $location x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $locations]}] [expr {$sum_y / [llength $locations]}]]
  set centres [cluster_centres $locations $groups]
  set gate_group 0
  set best_distance Inf
  for {set k 0} {$k < [llength $centres]} {incr k} {
    lassign [lindex $centres $k] x y
    set distance [expr {double($x - [lindex $middle 0]) ** 2 + double($y - [lindex $middle 1]) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set gate_group $k
    }
  }

  set numbers {}
  set places {}
  set group 0
  foreach centre $centres {
    lassign [nearest_location $locations $centre] x y
    lassign [add_ties $short $group $unit $clock {low high}] ties tie_cells
    set scan_enable_net [nearest_scan_enable $x $y]
    set spares {}
    foreach {kind master count tie} $spare_mix {
      for {set i 0} {$i < $count} {incr i} {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set tie_net [dict get $ties $tie]
        if {$kind eq "flop"} {
          set d_net [odb::dbNet_create $block spare_${short}_data_$number]
          lappend spares [add_spare spare_${short}_reset_$number $spare_reset_master $unit reset $clock \
            [list A $reset_net B $tie_net Y $d_net]]
          lappend spares [add_spare $unit.spare_flop_$number $master $unit flop $clock \
            [list CLK $clock_net D $d_net SE $scan_enable_net]]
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
    if {$group == $gate_group} {
      lappend spares [add_spare spare_${short}_clock_gate [dict get $unit_gate_master $unit] $unit clock_gate $clock \
        [list CLK $clock_net SE $scan_enable_net ENA [dict get $ties low]]]
    }
    dict for {level net} $ties {
      $net setDoNotTouch 1
    }
    set half [expr {[llength $spares] / 2}]
    set row_y [place_row [concat [lrange $spares 0 $half-1] $tie_cells [lrange $spares $half end]] $x $y]
    lappend places [format "(%.1f, %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
    incr group
  }
  incr group_total $groups
  puts "spares: $unit, [llength $locations] cells, groups at [join $places {, }] um, on $clock"
}

# a clock gate on each free-running clock, beside its pin where the tree starts
dict for {clock item} $clocks {
  lassign $item clock_net reset_net master
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set y [expr {min([$pin_box yCenter], [$core yMax] - $row_dbu)}]
  lassign [add_ties $clock 0 root $clock low] ties tie_cells
  set inst [add_spare spare_${clock}_clock_gate $master root clock_gate $clock \
    [list CLK $clock_net SE [nearest_scan_enable [$pin_box xCenter] $y] ENA [dict get $ties low]]]
  [dict get $ties low] setDoNotTouch 1
  place_row [concat $tie_cells $inst] [$pin_box xCenter] $y
  puts "spares: clock gate on $clock, reset from net [$reset_net getName]"
}
close $list_file

set cell_total [llength $cells]
set spare_total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "spares: %d groups, %d spare cells (%.2f%% of %d cells): %s; listed in %s" \
  $group_total $spare_total [expr {100.0 * $spare_total / $cell_total}] $cell_total \
  [join [lmap {kind count} $counts { string cat "$count $kind" }] ", "] $results/place/spares.txt]
puts "spares: [llength $unassigned] cells joined no unit"
