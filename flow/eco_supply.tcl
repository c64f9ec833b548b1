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
set end_gap 120
set cut 40
set cut_pitch 114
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
        }
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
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

# largest array of cuts within a window of the piece that one M8 shape of the net holds with the
# enclosure above and below it
proc landing {net centre x0 y0 x1 y1} {
  global m8_by_rail cut cut_pitch enclosure
  set best {}
  set most 0
  if {![dict exists $m8_by_rail "$net $centre"]} {
    return $best
  }
  foreach box [dict get $m8_by_rail "$net $centre"] {
    lassign $box bx0 by0 bx1 by1
    set wx0 [expr {max($x0, $bx0)}]
    set wx1 [expr {min($x1, $bx1)}]
    set wy0 [expr {max($y0, $by0 + $enclosure)}]
    set wy1 [expr {min($y1, $by1 - $enclosure)}]
    if {$wx1 - $wx0 < $cut || $wy1 - $wy0 < $cut} {
      continue
    }
    set columns [expr {($wx1 - $wx0 - $cut) / $cut_pitch + 1}]
    set rows [expr {($wy1 - $wy0 - $cut) / $cut_pitch + 1}]
    if {$rows * $columns > $most} {
      set most [expr {$rows * $columns}]
      set best [list [expr {($wx0 + $wx1) / 2}] [expr {($wy0 + $wy1) / 2}] $rows $columns]
    }
  }
  return $best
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
# it. It joins two M8 straps of its net, 1.62 um apart, through cut arrays in their halves that face
# each other, so that the pieces of a gap form a column of that net. A piece under 0.5 um wide and
# under 1.8 um long needs only 40 nm to the straps (tech LEF spacing table), and the ends of two
# pieces stay 120 nm apart, as the deck asks next to an edge of 120 to 500 nm. The pieces carry no
# shape type, so that the bump feed points, which are taken from the M9 stripes, stay on the straps.
set piece_shape NONE
set added [dict create]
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
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set centres [dict get $rail_centres $name]
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    set y0 [expr {$low + $end_gap / 2}]
    set y1 [expr {$high - $end_gap / 2}]
    set south [landing $name $low [expr {$x0 + $enclosure}] [expr {$y0 + $enclosure}] [expr {$x1 - $enclosure}] $high]
    set north [landing $name $high [expr {$x0 + $enclosure}] $low [expr {$x1 - $enclosure}] [expr {$y1 - $enclosure}]]
    if {![llength $south] || ![llength $north]} {
      dict incr added "$name skipped"
      continue
    }
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 $piece_shape
    dict incr added "$name pieces"
    foreach array [list $south $north] {
      lassign $array x y rows columns
      odb::dbSBox_create $swire [cut_array $rows $columns] $x $y $piece_shape
      dict incr added "$name arrays"
      dict incr added "$name cuts" [expr {$rows * $columns}]
      dict incr added "$name array ${rows}x$columns"
    }
  }
}

# what was added, by layer and net
set piece_area [expr {$piece_width * ($rail_pitch - $end_gap) / 1.0e6}]
foreach name {VDD VSS} {
  set pieces [expr {[dict exists $added "$name pieces"] ? [dict get $added "$name pieces"] : 0}]
  if {!$pieces} {
    error "supply: no piece of $name could be placed"
  }
  set skipped [expr {[dict exists $added "$name skipped"] ? [dict get $added "$name skipped"] : 0}]
  set cuts [dict get $added "$name cuts"]
  set sizes [lmap key [lsort [dict keys $added "$name array *"]] { string cat [lindex $key 2] " " [dict get $added $key] }]
  puts [format "supply: M9 %s %d pieces of %s x %s um, %.2f um2, %d places without room for both arrays" $name $pieces \
    [um $piece_width] [um [expr {$rail_pitch - $end_gap}]] [expr {$pieces * $piece_area}] $skipped]
  puts [format "supply: V8 %s %d arrays, %d cuts, %.3f um2 (%s)" $name [dict get $added "$name arrays"] $cuts \
    [expr {$cuts * $cut * $cut / 1.0e6}] [join $sizes ", "]]
}
puts "supply: M8 none added, every cut array lies within an M8 strap of its net; nothing on M7 or below"
