# spares of the placement's list
set block [ord::get_db_block]
# a metal-only change reads the list of its base and names the spares that its patch used
set list_path [expr {[info exists spares_list] ? $spares_list : "$results/place/spares.txt"}]
if {![info exists spares_used]} {
  set spares_used {}
}
if {![file exists $list_path]} {
  error "spares: $list_path is missing"
}
set list_file [open $list_path]
set lines [split [string trim [read $list_file]] \n]
close $list_file

# the mix, the units with their groups and clock, the tie reach, one line for each spare and one
# for each version bit
set mix {}
set units {}
set entries {}
set versions {}
set reach ""
foreach line $lines {
  set key [lindex $line 0]
  if {$key eq "mix" && [llength $line] % 2 == 1} {
    set mix [lrange $line 1 end]
  } elseif {$key eq "unit" && [llength $line] == 4} {
    lappend units [lrange $line 1 end]
  } elseif {$key eq "reach" && [llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
    set reach [lindex $line 1]
  } elseif {$key eq "version" && [llength $line] == 4} {
    lappend versions [lrange $line 1 end]
  } elseif {[llength $line] == 5 && $key ni {mix unit reach version}} {
    lappend entries $line
  } else {
    error "spares: cannot read \"$line\" in $list_path"
  }
}
if {![llength $entries] || ![llength $mix] || ![llength $units] || ![llength $versions] || $reach eq ""} {
  error "spares: $list_path lacks spares, the mix, the units, the version bits or the tie reach"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# what drives a net through buffers and inverters: the port or cell, and the inversions on the way
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
      return [list cell $driver $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# a synchronized reset: back through buffers, inverters and flops to an input pin; gives the pin,
# the inversions and the clocks of the flops passed
proc reset_origin {net} {
  set inversions 0
  set clocks {}
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [net_source $net] kind source passed
    incr inversions $passed
    if {$kind ne "cell"} {
      return [list $source $inversions $clocks]
    }
    if {![string match DFF* [[$source getMaster] getName]]} {
      return [list "" $inversions $clocks]
    }
    lassign [net_source [[$source findITerm CLK] getNet]] clock_kind clock
    lappend clocks $clock
    if {[$source findITerm QN] ne "NULL"} {
      incr inversions
    }
    set net [[$source findITerm D] getNet]
  }
  return [list "" $inversions $clocks]
}

proc synchronized {net clock high} {
  lassign [reset_origin $net] origin inversions clocks
  return [expr {$origin ne "" && [llength $clocks] >= 2 && [lsort -unique $clocks] eq [list $clock]
                && $inversions % 2 == $high}]
}

# the next element of a chain after a flop's output, through buffers and inverters
proc chain_continues {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB\d|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
                || [string match scan_out_gate* [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc tied {net} {
  lassign [net_source $net] kind source
  return [expr {$kind eq "cell" && [string match spare_* [$source getName]] && [string match TIE* [[$source getMaster] getName]]}]
}

# each listed spare against the rules of its kind
set faults {}
set counts {}
set faulty_kinds {}
foreach entry $entries {
  lassign $entry name master unit kind clock
  set inst [$block findInst $name]
  set found [llength $faults]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    dict set faulty_kinds $kind 1
    continue
  }
  set cell [[$inst getMaster] getName]
  if {$kind eq "reset_inverter" ? ![string match INV* $cell] : $cell ne $master} {
    lappend faults "$name is a $cell, not a $master"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {$kind ni {flop clock_gate reset_inverter} && ![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  if {$name in $spares_used} {
    dict incr counts "$unit $kind used"
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$kind eq "tie" && ($net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] < 2)} {
        lappend faults "$name/$pin drives no dont_touch tie net"
      }
      if {$kind eq "reset" && ($net eq "NULL" || [llength [$net getITerms]] != 2)} {
        lappend faults "$name/$pin does not drive exactly one flop"
      }
      if {$kind eq "reset_inverter" && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
        lappend faults "$name/$pin drives nothing"
      }
      if {$kind eq "clock_gate" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend faults "$name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
      if {$kind eq "flop" && ![chain_continues $net]} {
        lappend faults "$name/$pin does not continue a scan chain"
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is floating"
      continue
    }
    lassign [net_source $net] source_kind source
    set source_name [expr {$source_kind eq "cell" ? [$source getName] : $source}]
    if {$pin eq "CLK"} {
      if {$source_name ne $clock} {
        lappend faults "$name/$pin is on [$net getName] from $source_name, not on $clock"
      }
    } elseif {$kind ni {flop clock_gate reset reset_inverter}} {
      if {![tied $net]} {
        lappend faults "$name/$pin is on [$net getName], not on a spare tie net"
      }
    } elseif {$pin eq "SE"} {
      if {$source_name ne "scan_en"} {
        lappend faults "$name/$pin is on [$net getName] from $source_name, not on scan_en"
      }
    } elseif {$kind eq "flop" && $pin eq "SI"} {
      set chained [expr {$source_kind eq "port" && [string match scan_in* $source]}]
      if {$source_kind eq "cell" && [regexp {^(SDFH|DLL)} [[$source getMaster] getName]]} {
        set chained 1
      }
      if {!$chained} {
        lappend faults "$name/$pin is on [$net getName] from $source_name, not on a scan chain"
      }
    } elseif {$kind eq "flop" && $pin eq "D"} {
      if {$source_kind ne "cell" || ![string match spare_*_reset_* $source_name]} {
        lappend faults "$name/$pin is on [$net getName] from $source_name, not from a spare reset gate"
      }
    } elseif {$kind eq "reset" && $pin eq "A"} {
      if {![synchronized $net $clock 0]} {
        lappend faults "$name/$pin is on [$net getName], not on the synchronized reset of $clock, low in reset"
      }
    } elseif {$kind eq "reset_inverter"} {
      if {![synchronized $net $clock 1]} {
        lappend faults "$name/$pin is on [$net getName], not on the synchronized reset of $clock, high in reset"
      }
    } elseif {![tied $net]} {
      lappend faults "$name/$pin is on [$net getName], not on a spare tie net"
    }
  }
  if {[llength $faults] > $found} {
    dict set faulty_kinds $kind 1
  } else {
    dict incr counts "$unit $kind"
  }
}

# sound spares of each unit and kind against its groups, and one clock gate, tie cell and reset
# inverter on each clock
set expected {}
set clocks {}
foreach item $units {
  lassign $item unit groups clock
  dict for {kind count} $mix {
    dict set expected $unit $kind [expr {$count * $groups}]
  }
  dict set expected $unit reset [expr {[dict get $mix flop] * $groups}]
  dict set expected $unit tie [expr {2 * $groups}]
  dict set expected $unit clock_gate 1
  dict set clocks $clock 1
}
foreach kind {clock_gate tie reset_inverter} {
  dict set expected root $kind [dict size $clocks]
}
dict for {unit kinds} $expected {
  dict for {kind count} $kinds {
    set sound [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
    if {[dict exists $counts "$unit $kind used"]} {
      incr sound [dict get $counts "$unit $kind used"]
    }
    if {$sound != $count} {
      lappend faults "$unit has $sound sound $kind spares, the list gives $count"
      dict set faulty_kinds $kind 1
    }
  }
}

# each version bit's ties: the buffer reads one of them, and both outputs lie within the reach of
# its input
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
foreach version $versions {
  lassign $version low_name high_name buffer_name
  set low [$block findInst $low_name]
  set high [$block findInst $high_name]
  set buffer [$block findInst $buffer_name]
  if {$low eq "NULL" || $high eq "NULL" || $buffer eq "NULL"} {
    lappend faults "version bit of $buffer_name is missing a cell"
    dict set faulty_kinds version 1
    continue
  }
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL" || [net_driver $input] ni [list $low $high]} {
    lappend faults "$buffer_name/A is on neither tie of its bit"
    dict set faulty_kinds version 1
  }
  lassign [pin_centre $buffer A] input_x input_y
  foreach {tie pin} [list $low L $high H] {
    lassign [pin_centre $tie $pin] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $input_x) + abs($y - $input_y)}]]
    if {$distance > $reach} {
      lappend faults [format "%s/%s is %.2f um from %s/A, over %s um" [$tie getName] $pin $distance $buffer_name $reach]
      dict set faulty_kinds version 1
    }
  }
}

set totals {}
dict for {key count} $counts {
  dict incr totals [lrange $key 1 end] $count
}
set summary [join [lmap {kind count} $totals { string cat "$count $kind" }] ", "]
foreach fault [lrange $faults 0 19] {
  puts "spares: $fault"
}
if {[llength $faults]} {
  set kinds_named [expr {[dict size $faulty_kinds] ? ", in the kinds [join [lsort [dict keys $faulty_kinds]] {, }]" : ""}]
  error "spares: $stage, [llength $faults] faults among the [llength $entries] listed spare cells and [llength $versions] version bits$kinds_named"
}
puts "spares: $stage, all [llength $entries] listed spare cells present, placed and connected ($summary),\
  the counts of [llength $units] units and [dict size $clocks] clocks as listed, and the ties of\
  [llength $versions] version bits within $reach um of their buffers"
