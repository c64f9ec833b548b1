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
set entries [split [string trim [read $list_file]] \n]
close $list_file
if {![llength $entries]} {
  error "spares: $list_path lists no spares"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the clock gate in front of a clock net, through the tree's buffers and inverters
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set faults {}
set counts {}
foreach entry $entries {
  if {[llength $entry] != 5} {
    error "spares: cannot read \"$entry\" in $list_path"
  }
  lassign $entry name master unit kind gate
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  if {$name in $spares_used} {
    dict incr counts "$kind used"
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $kind eq "tie"} {
      if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] < 2} {
        lappend faults "$name/$pin drives no dont_touch tie net"
      }
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is floating"
      continue
    }
    set driver [net_driver $net]
    if {$pin eq "CLK"} {
      if {[clock_gate_of $net] ne $gate} {
        lappend faults "$name/$pin is on [$net getName], not behind $gate"
      }
      continue
    }
    if {$driver eq "NULL" || ![string match spare_* [$driver getName]] || ![string match TIE* [[$driver getMaster] getName]]} {
      lappend faults "$name/$pin is on [$net getName], not on a spare tie net"
    }
  }
  dict incr counts $kind
}

set summary [join [lmap {kind count} $counts { string cat "$count $kind" }] ", "]
foreach fault [lrange $faults 0 19] {
  puts "spares: $fault"
}
if {[llength $faults]} {
  error "spares: $stage, [llength $faults] faults among the [llength $entries] listed spare cells"
}
puts "spares: $stage, all [llength $entries] listed spare cells present, placed and tied ($summary),\
  counted in the cell and threshold figures"
