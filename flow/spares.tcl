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

set gates_per_group 0
foreach {kind master count tie} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
  incr gates_per_group $count
}
foreach master [list $spare_tie_low $spare_tie_high] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
}

# one group at each centre, legalized by the detailed placement that follows; the cells and tie nets
# are dont_touch so that repair and the leakage swaps leave them, but the flops are not, because the
# tree builder stops on a dont_touch sink that it must reconnect
set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set list_file [open $results/place/spares.txt w]
set gate_total 0
set tie_total 0
set group_total 0
foreach {unit gate} $spare_units {
  if {![dict exists $points $unit]} {
    error "spares: no cells of $unit"
  }
  set locations [dict get $points $unit]
  set groups [expr {max(1, round([llength $locations] * $spare_share / $gates_per_group))}]
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL" || [set clock_net [[$gate_inst findITerm GCLK] getNet]] eq "NULL"} {
    error "spares: no gated clock from $gate for $unit"
  }
  set short [regsub {^u_} $unit {}]
  set numbers {}
  set group 0
  set places {}
  foreach centre [cluster_centres $locations $groups] {
    lassign [nearest_location $locations $centre] x y
    set ties {}
    set tie_cells {}
    foreach {level master} [list low $spare_tie_low high $spare_tie_high] {
      set tie [odb::dbInst_create $block [$db findMaster $master] spare_${short}_tie${level}_$group]
      set net [odb::dbNet_create $block spare_${short}_${level}_$group]
      [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]] connect $net
      $tie setDoNotTouch 1
      dict set ties $level $net
      lappend tie_cells $tie
      puts $list_file "[$tie getName] $master $unit tie $gate"
      incr tie_total
    }
    set spares {}
    foreach {kind master count tie} $spare_mix {
      for {set i 0} {$i < $count} {incr i} {
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${short}_${kind}_$number]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect [dict get $ties $tie]
          }
        }
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        lappend spares $inst
        puts $list_file "[$inst getName] $master $unit $kind $gate"
        incr gate_total
      }
    }
    dict for {level net} $ties {
      $net setDoNotTouch 1
    }
    set half [expr {[llength $spares] / 2}]
    set members [concat [lrange $spares 0 $half-1] $tie_cells [lrange $spares $half end]]

    # one row, centred on the chosen cell and kept inside the core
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
    lappend places [format "(%.1f, %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
    incr group
  }
  incr group_total $groups
  puts "spares: $unit, [llength $locations] cells, groups at [join $places {, }] um, clocked by $gate"
}
close $list_file
set cell_total [llength $cells]
puts [format "spares: %d groups, %d spare gates (%.2f%% of %d cells) and %d tie cells, listed in %s" \
  $group_total $gate_total [expr {100.0 * $gate_total / $cell_total}] $cell_total $tie_total $results/place/spares.txt]
puts "spares: [llength $unassigned] cells joined no unit"
