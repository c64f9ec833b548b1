set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "supply: no block is loaded"
}
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  error "supply: the database has $dbu units per micron, the sizes below are in nanometres"
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# grid sizes, in nm
set strap_width 660
set strap_gap 500
set clearance 40
set piece_width [expr {$strap_gap - 2 * $clearance}]
set rail_pitch 1620
set overhang 87
set step 50
set cut 40
set cut_pitch 98
set cut_space 57
set enclosure 20

foreach via [$block getVias] {
  if {[string match supply_v8_* [$via getName]]} {
    error "supply: the block already holds [$via getName], so this script has run on it"
  }
}

# Signals end at M7, so nothing but the grid may lie on M8 or M9.
set signal_shapes 0
set wire_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_codes} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level >= 8} {
      incr signal_shapes
    }
  }
}
if {$signal_shapes} {
  error "supply: $signal_shapes signal wires or vias reach M8 or M9"
}

# M9 straps and M8 straps of each net
set straps {}
set m8_shapes [dict create VDD {} VSS {}]
set rail_centres [dict create VDD {} VSS {}]
set m9_other {}
set rail_heights {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "supply: no special net $name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {$layer eq $m9} {
        if {[$sbox getWireShapeType] eq "STRIPE" && [$sbox getDX] == $strap_width && [$sbox getDY] > 0.95 * [$die dy]} {
          lappend straps [list {*}$box $name]
        } else {
          lappend m9_other $box
        }
      } elseif {$layer eq $m8 && [$sbox getWireShapeType] eq "STRIPE"} {
        dict lappend m8_shapes $name $box
        if {[$sbox getDX] > [$die dx] / 2} {
          dict lappend rail_centres $name [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          lappend rail_heights [$sbox getDY]
        }
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set m8_strap_height [lindex $rail_heights 0]
if {[llength [lsort -unique $rail_heights]] != 1} {
  error "supply: the M8 straps across the die are of heights [lsort -unique $rail_heights] nm"
}
foreach name {VDD VSS} {
  dict set rail_centres $name [lsort -integer -unique [dict get $rail_centres $name]]
  set centres [dict get $rail_centres $name]
  if {[llength $centres] < 2} {
    error "supply: $name has [llength $centres] M8 straps across the die"
  }
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    if {$high - $low != $rail_pitch} {
      error "supply: M8 straps of $name at y [um $low] and [um $high] are not [um $rail_pitch] um apart"
    }
  }
}
if {[llength $straps] < 2} {
  error "supply: the grid has [llength $straps] M9 straps"
}

# extent of the M9 and the V8 cuts of each via of the grid that reaches M9
set via_extents [dict create]
set v8_cuts {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] < 8} {
        continue
      }
      if {![dict exists $via_extents $via]} {
        set extents [dict create]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne $m9 && $layer ne $v8} {
            continue
          }
          set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[dict exists $extents $layer]} {
            lassign [dict get $extents $layer] ex0 ey0 ex1 ey1
            set extent [list [expr {min($ex0, [$box xMin])}] [expr {min($ey0, [$box yMin])}] \
              [expr {max($ex1, [$box xMax])}] [expr {max($ey1, [$box yMax])}]]
          }
          dict set extents $layer $extent
        }
        dict set via_extents $via $extents
      }
      lassign [$sbox getViaXY] x y
      dict for {layer extent} [dict get $via_extents $via] {
        lassign $extent ex0 ey0 ex1 ey1
        set shape [list [expr {$ex0 + $x}] [expr {$ey0 + $y}] [expr {$ex1 + $x}] [expr {$ey1 + $y}]]
        if {$layer eq $m9} {
          lappend m9_other $shape
        } else {
          lappend v8_cuts $shape
        }
      }
    }
  }
}

# M8 of each net by the centre of its strap
set m8_by_rail [dict create]
foreach name {VDD VSS} {
  foreach box [dict get $m8_shapes $name] {
    lassign $box x0 y0 x1 y1
    dict lappend m8_by_rail "$name [expr {($y0 + $y1) / 2}]" $box
  }
}

# The cuts of a landing stand in rows 114 nm apart, from the end of the piece into the strap. A row
# lies within one M8 shape of the net at the strap with 20 nm above and below, and within the piece
# with 20 nm on every side, where the piece is narrower towards its end.
proc landing {net centre x0 x1 rows} {
  global m8_by_rail cut cut_pitch enclosure
  set placed {}
  if {![dict exists $m8_by_rail "$net $centre"]} {
    return $placed
  }
  foreach row $rows {
    lassign $row bottom inset
    set best {}
    set most 0
    foreach box [dict get $m8_by_rail "$net $centre"] {
      lassign $box bx0 by0 bx1 by1
      if {$bottom < $by0 + $enclosure || $bottom + $cut > $by1 - $enclosure} {
        continue
      }
      set wx0 [expr {max($x0 + $inset + $enclosure, $bx0)}]
      set wx1 [expr {min($x1 - $inset - $enclosure, $bx1)}]
      if {$wx1 - $wx0 < $cut} {
        continue
      }
      set columns [expr {($wx1 - $wx0 - $cut) / $cut_pitch + 1}]
      if {$columns > $most} {
        set most $columns
        set best [list [expr {($wx0 + $wx1) / 2}] [expr {$bottom + $cut / 2}] 1 $columns]
      }
    }
    if {[llength $best]} {
      lappend placed $best
    }
  }

  # rows of the same columns over each other make one array
  set arrays {}
  foreach row [lsort -integer -index 1 $placed] {
    lassign $row x y rows columns
    if {[llength $arrays]} {
      lassign [lindex $arrays end] last_x last_y last_rows last_columns
      if {$last_x == $x && $last_columns == $columns && $y - $last_y == $last_rows * $cut_pitch} {
        lset arrays end 2 [expr {$last_rows + 1}]
        continue
      }
    }
    lappend arrays $row
  }
  return [lmap array $arrays {
    lassign $array x y rows columns
    list $x [expr {$y + ($rows - 1) * $cut_pitch / 2}] $rows $columns
  }]
}

# one via per array size, cut arrays without enclosure of their own, since the strap below and
# the piece above enclose them
set rule [$tech findViaGenerateRule M9_M8]
proc cut_array {rows columns} {
  global block m8 v8 m9 cut cut_pitch rule
  set name supply_v8_${rows}x${columns}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $m8
  $params setCutLayer $v8
  $params setTopLayer $m9
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$cut_pitch - $cut}]
  $params setYCutSpacing [expr {$cut_pitch - $cut}]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  if {$rule ne "NULL"} {
    $via setViaGenerateRule $rule
  }
  $via setViaParams $params
  return $via
}

# shapes of the grid that reach into a gap: other M9, or a V8 cut too close to a new cut
set west_edges [lmap strap $straps { lindex $strap 2 }]
set intruders [dict create]
foreach kind {M9 V8} shapes [list $m9_other $v8_cuts] reach [list 0 [expr {$cut_space - $clearance - $enclosure}]] {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    for {set index [lsearch -bisect -integer $west_edges [expr {$sx1 + $reach - 1}]]} {$index >= 0} {incr index -1} {
      set west_edge [lindex $west_edges $index]
      if {$west_edge + $strap_gap <= $sx0 - $reach} {
        break
      }
      if {$sx1 + $reach > $west_edge && $sx0 - $reach < $west_edge + $strap_gap} {
        dict set intruders $west_edge [list $kind $sx0 $sy0]
      }
    }
  }
}
# A piece of M9 stands in each gap between two straps and belongs to the net of the strap west of
# it. It joins two M8 straps of its net, 1.62 um apart, with a cut array at each end that takes the
# strap's whole height, and the gaps of a net take the pairs of M8 straps in turn, so that each M8
# strap of the net is joined up and down through neighbouring gaps. A piece under 0.5 um wide and
# under 1.8 um long needs only 40 nm to the straps (tech LEF spacing table).
#
# The deck asks 120 nm next to an M9 edge of 120 to 500 nm, and counts the end of a piece as next to
# the 40 nm gap along its side. Each end therefore narrows in two steps of 50 nm, and the pieces of a
# gap lie 1.45 um apart, so that every edge of a piece near other M9 is under 60 nm or over 1 um long.
#
# The pieces carry no shape type, so that the bump feed points, which are taken from the M9
# stripes, stay on the straps.
set piece_shape NONE
set outline [list [list [expr {2 * $step}] 0] [list $step $step] [list 0 [expr {2 * $step}]]]
set low_rows {}
set high_rows {}
for {set bottom [expr {$enclosure - $overhang}]} {$bottom < $rail_pitch / 2} {incr bottom $cut_pitch} {
  set inset [expr {$bottom < $step - $overhang ? 2 * $step : $bottom < 2 * $step - $overhang ? $step : 0}]
  lappend low_rows [list $bottom $inset]
  lappend high_rows [list [expr {-$bottom - $cut}] $inset]
}
set added [dict create]
set columns [dict create VDD 0 VSS 0]
foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
  lassign $west - - west_edge - name
  lassign $east east_edge
  if {$east_edge - $west_edge != $strap_gap} {
    error "supply: M9 straps at x [um $west_edge] and [um $east_edge] are not [um $strap_gap] um apart"
  }
  if {[dict exists $intruders $west_edge]} {
    lassign [dict get $intruders $west_edge] kind sx0 sy0
    error "supply: $kind at x [um $sx0], y [um $sy0] lies in the gap east of the strap at x [um $west_edge], or\
      too close to it"
  }
  set x0 [expr {$west_edge + $clearance}]
  set x1 [expr {$x0 + $piece_width}]
  set column [dict get $columns $name]
  dict incr columns $name
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set centres [dict get $rail_centres $name]
  for {set index [expr {$column % 2}]} {$index + 1 < [llength $centres]} {incr index 2} {
    set low [lindex $centres $index]
    set high [lindex $centres [expr {$index + 1}]]
    set y0 [expr {$low - $overhang}]
    set y1 [expr {$high + $overhang}]
    set south [landing $name $low $x0 $x1 [lmap row $low_rows { list [expr {$low + [lindex $row 0]}] [lindex $row 1] }]]
    set north [landing $name $high $x0 $x1 [lmap row $high_rows { list [expr {$high + [lindex $row 0]}] [lindex $row 1] }]]
    if {![llength $south] || ![llength $north]} {
      dict incr added "$name skipped"
      continue
    }
    foreach part $outline {
      lassign $part inset reach
      odb::dbSBox_create $swire $m9 [expr {$x0 + $inset}] [expr {$y0 + $reach}] [expr {$x1 - $inset}] [expr {$y1 - $reach}] \
        $piece_shape
    }
    dict incr added "$name pieces"
    foreach array [concat $south $north] {
      lassign $array x y rows columns_here
      odb::dbSBox_create $swire [cut_array $rows $columns_here] $x $y $piece_shape
      dict incr added "$name arrays"
      dict incr added "$name cuts" [expr {$rows * $columns_here}]
      dict incr added "$name array ${rows}x$columns_here"
    }
  }
}

# Beyond the outer straps the die has 1.87 um of M9 and, beyond the core, 2.16 um of M8 that the
# grid leaves empty. The technology LEF asks 1 um beside M9 of 1 um and wider over a run of 1.8 um,
# and 0.5 um below that width, so the outer strap widens into the margin to just under 1 um and a
# second strap of its net, also just under 1 um wide, runs at the die edge 0.5 um beyond it. Each M8
# strap carries on to the die edge, with a cut array wherever it crosses new M9 of its own net.
set core [$block getCoreArea]
set widest 990
set margin_gap 500
set narrow 1000
set shapes_m9 [dict create]
set shapes_m8 [dict create]
foreach side {west east} {
  if {$side eq "west"} {
    lassign [lindex $straps 0] strap_x0 strap_y0 strap_x1 strap_y1 strap_net
    set thin_x0 [$die xMin]
    set thin_x1 [expr {$thin_x0 + $narrow - 10}]
    set wide_x0 [expr {max($thin_x1 + $margin_gap, $strap_x1 - $widest)}]
    set wide_x1 $strap_x0
    set rail_x0 [$die xMin]
    set rail_x1 [$core xMin]
    set free_x0 [$die xMin]
    set free_x1 $strap_x0
  } else {
    lassign [lindex $straps end] strap_x0 strap_y0 strap_x1 strap_y1 strap_net
    set thin_x1 [$die xMax]
    set thin_x0 [expr {$thin_x1 - $narrow + 10}]
    set wide_x0 $strap_x1
    set wide_x1 [expr {min($thin_x0 - $margin_gap, $strap_x0 + $widest)}]
    set rail_x0 [$core xMax]
    set rail_x1 [$die xMax]
    set free_x0 $strap_x1
    set free_x1 [$die xMax]
  }
  set other_net $strap_net
  if {$wide_x1 - $wide_x0 <= 0} {
    error "supply: the $side margin leaves [um [expr {$wide_x1 - $wide_x0}]] um to widen the strap of $strap_net"
  }
  foreach shape $m9_other {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx1 > $free_x0 && $sx0 < $free_x1} {
      error "supply: M9 at x [um $sx0], y [um $sy0] lies in the $side margin"
    }
  }
  foreach name {VDD VSS} {
    foreach box [dict get $m8_shapes $name] {
      lassign $box sx0 sy0 sx1 sy1
      if {$sx1 > $rail_x0 && $sx0 < $rail_x1} {
        error "supply: M8 of $name at x [um $sx0], y [um $sy0] lies in the $side margin"
      }
    }
  }
  dict lappend shapes_m9 $strap_net [list $wide_x0 $strap_y0 $wide_x1 $strap_y1]
  dict incr added "$strap_net margin m9" [expr {($wide_x1 - $wide_x0) * ($strap_y1 - $strap_y0)}]
  dict incr added "$other_net margin m9" [expr {($thin_x1 - $thin_x0) * ($strap_y1 - $strap_y0)}]
  dict incr added "$strap_net margin m9 shapes"
  dict incr added "$other_net margin m9 shapes"
  dict lappend shapes_m9 $other_net [list $thin_x0 $strap_y0 $thin_x1 $strap_y1]

  # the cut arrays keep clear of the strap's own arrays, which lie over the core
  foreach name [list $strap_net $other_net] x0 [list $wide_x0 $thin_x0] x1 [list $wide_x1 $thin_x1] \
    widened {1 0} {
    if {$widened && $side eq "west"} {
      set x1 [expr {min($x1 + $strap_width, $rail_x1 - $cut_space)}]
    } elseif {$widened} {
      set x0 [expr {max($x0 - $strap_width, $rail_x0 + $cut_space)}]
    }
    set columns_here [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $cut_pitch + 1}]
    set rows [expr {($m8_strap_height - 2 * $enclosure - $cut) / $cut_pitch + 1}]
    set via [cut_array $rows $columns_here]
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach centre [dict get $rail_centres $name] {
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $centre $piece_shape
      dict incr added "$name arrays"
      dict incr added "$name cuts" [expr {$rows * $columns_here}]
      dict incr added "$name array ${rows}x$columns_here"
    }
  }
  foreach name {VDD VSS} {
    foreach centre [dict get $rail_centres $name] {
      dict lappend shapes_m8 $name [list $rail_x0 [expr {$centre - $m8_strap_height / 2}] $rail_x1 \
        [expr {$centre + $m8_strap_height / 2}]]
    }
  }
}
dict for {name boxes} $shapes_m9 {
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire $m9 {*}$box $piece_shape
  }
}
dict for {name boxes} $shapes_m8 {
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire $m8 {*}$box $piece_shape
    lassign $box x0 y0 x1 y1
    dict incr added "$name margin m8" [expr {($x1 - $x0) * ($y1 - $y0)}]
    dict incr added "$name margin m8 shapes"
  }
}

# what was added, by layer and net
set piece_length [expr {$rail_pitch + 2 * $overhang}]
set piece_area [expr {($piece_width * $piece_length - 4 * $step * $step * 3) / 1.0e6}]
foreach name {VDD VSS} {
  set pieces [expr {[dict exists $added "$name pieces"] ? [dict get $added "$name pieces"] : 0}]
  if {!$pieces} {
    error "supply: no piece of $name could be placed"
  }
  set skipped [expr {[dict exists $added "$name skipped"] ? [dict get $added "$name skipped"] : 0}]
  foreach key [list "$name margin m9" "$name margin m9 shapes"] {
    if {![dict exists $added $key]} {
      dict set added $key 0
    }
  }
  set cuts [dict get $added "$name cuts"]
  set sizes [lmap key [lsort [dict keys $added "$name array *"]] { string cat [lindex $key 2] " " [dict get $added $key] }]
  puts [format "supply: M9 %s %d pieces of %s x %s um, %.2f um2, %d places without room for both arrays" $name $pieces \
    [um $piece_width] [um $piece_length] [expr {$pieces * $piece_area}] $skipped]
  puts [format "supply: M9 %s %d straps in the margins, %.2f um2" $name [dict get $added "$name margin m9 shapes"] \
    [expr {[dict get $added "$name margin m9"] / 1.0e6}]]
  puts [format "supply: M8 %s %d straps carried to the die edges, %.2f um2" $name [dict get $added "$name margin m8 shapes"] \
    [expr {[dict get $added "$name margin m8"] / 1.0e6}]]
  puts [format "supply: V8 %s %d arrays, %d cuts, %.3f um2 (%s)" $name [dict get $added "$name arrays"] $cuts \
    [expr {$cuts * $cut * $cut / 1.0e6}] [join $sizes ", "]]
}
puts "supply: nothing added on M7 or below"
