source flow/config.tcl
read_db $::env(RESULTS)/final/txd.odb
set block [ord::get_db_block]
set lef_file $::env(VIEWS)/txd.lef

# clock ports keep the kind of their net
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
  }
}

# every layer that the block uses is blocked over its whole area, so the top routes nothing across it
write_abstract_lef -bloat_occupied_layers $lef_file

# An opening of the layer's spacing is cut around every signal pin, so that the top can route to
# the pin along its own track from the block edge. Nothing of another net lies that close to a
# pin in a clean layout.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set openings [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend openings [$layer getName] [list \
        [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {max([$box yMin] - $spacing, [$die yMin])}] \
        [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {min([$box yMax] + $spacing, [$die yMax])}]]
    }
  }
}

proc subtract {rects hole} {
  lassign $hole hole_left hole_bottom hole_right hole_top
  set pieces {}
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
      lappend pieces $rect
      continue
    }
    if {$hole_bottom > $bottom} {
      lappend pieces [list $left $bottom $right $hole_bottom]
    }
    if {$hole_top < $top} {
      lappend pieces [list $left $hole_top $right $top]
    }
    set low [expr {max($bottom, $hole_bottom)}]
    set high [expr {min($top, $hole_top)}]
    if {$hole_left > $left} {
      lappend pieces [list $left $low $hole_left $high]
    }
    if {$hole_right < $right} {
      lappend pieces [list $hole_right $low $right $high]
    }
  }
  return $pieces
}

# obstructions as written, layer by layer, with the openings taken out
set input [open $lef_file]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output {}
set section none
set layers {}
set cut 0
foreach line $lines {
  if {$section eq "none" && [regexp {^\s*OBS\s*$} $line]} {
    set section obs
    lappend output $line
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    dict set layers $layer {}
  } elseif {$section eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
    dict lappend layers $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    dict for {layer rects} $layers {
      if {[dict exists $openings $layer]} {
        foreach hole [dict get $openings $layer] {
          set rects [subtract $rects $hole]
          incr cut
        }
      }
      lappend output "    LAYER $layer ;"
      foreach rect $rects {
        set microns [lmap value $rect { string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] . }]
        lappend output "     RECT  [join $microns] ;"
      }
    }
    lappend output $line
    set section done
  } elseif {$section eq "obs"} {
    error "abstract: unexpected line in the obstructions of $lef_file: $line"
  } else {
    lappend output $line
  }
}
if {$section ne "done"} {
  error "abstract: $lef_file has no obstructions"
}
set result [open $lef_file w]
puts $result [join $output \n]
close $result
puts "abstract: $cut openings around signal pins on [join [dict keys $openings] { and }]"
