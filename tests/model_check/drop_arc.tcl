proc braces {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

proc shift_row {amount row} {
  if {![regexp {^([^"]*")([^"]*)(".*)$} $row -> head numbers tail]} {
    error "drop_arc: no table row in '$row'"
  }
  set shifted [lmap value [split $numbers ,] { format %.2f [expr {$value + $amount}] }]
  return "$head[join $shifted ,]$tail"
}

lassign $argv action pin source target amount
if {$action ni {drop shift} || $target eq "" || ($action eq "shift" && ![string is double -strict $amount])} {
  puts stderr "usage: drop_arc.tcl drop PIN MODEL.lib DAMAGED.lib"
  puts stderr "       drop_arc.tcl shift PIN MODEL.lib DAMAGED.lib PS"
  exit 2
}

set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

# copy the model, taking the timing groups of one pin apart
set out {}
set changed 0
set in_pin 0
set group {}
foreach line $lines {
  if {!$in_pin} {
    lappend out $line
    if {[string first "pin(\"$pin\") \{" $line] >= 0} {
      set in_pin 1
      set depth 1
    }
    continue
  }

  if {$group eq "" && [string first "timing() \{" $line] >= 0} {
    set group [list $line]
    set group_depth [braces $line]
    continue
  }

  if {$group ne ""} {
    lappend group $line
    incr group_depth [braces $line]
    if {$group_depth > 0} {
      continue
    }
    set text [join $group "\n"]
    set group {}

    # setup arc of an input
    if {$action eq "drop" && [string match "*timing_type : setup_rising;*" $text]} {
      incr changed
      continue
    }

    # early and late clock-to-output arcs, every delay row of both
    if {$action eq "shift" && [string match "*timing_type : rising_edge;*" $text]} {
      set shifted {}
      set in_delay 0
      foreach entry [split $text "\n"] {
        if {[regexp {^\s*cell_(rise|fall)\(} $entry]} {
          set in_delay 1
        } elseif {[regexp {^\s*\}} $entry]} {
          set in_delay 0
        } elseif {$in_delay} {
          set entry [shift_row $amount $entry]
          incr changed
        }
        lappend shifted $entry
      }
      set text [join $shifted "\n"]
    }
    lappend out $text
    continue
  }

  lappend out $line
  incr depth [braces $line]
  if {$depth <= 0} {
    set in_pin 0
  }
}

if {$changed == 0} {
  set kind [expr {$action eq "drop" ? "setup arc" : "clock-to-output arc"}]
  puts stderr "drop_arc: no $kind on pin $pin in $source"
  exit 1
}

set handle [open $target.new w]
puts -nonewline $handle [join $out "\n"]
close $handle
file rename -force $target.new $target
if {$action eq "drop"} {
  puts "drop_arc: removed the setup arc of $pin, written to $target"
} else {
  puts "drop_arc: moved $changed delay rows of the clock-to-output arcs of $pin by $amount ps, written to $target"
}
