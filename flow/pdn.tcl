add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel centres of the macro row
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set edges [lsort -real -index 0 $edges]
set channel_centres {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > 1.0} {
    lappend channel_centres [expr {([lindex $right 0] + [lindex $left 1]) / 2.0}]
  }
}

# M9 straps alternate VDD and VSS at a 32nd of the channel step. The pattern is symmetric about
# the middle of the die, so that a copy mirrored east to west finds the straps of each net where
# an unmirrored copy has them, and the bump array needs no shift between the two. The generator
# draws a strap whose centre lies in the core, so the outer straps may reach into the margin.
set m9_pitch [expr {([lindex $channel_centres end] - [lindex $channel_centres 0]) / (4.0 * ([llength $channel_centres] - 1))}]
set m9_step [expr {round($m9_pitch / 0.08) * 0.08 / 8.0}]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set m9_first [expr {fmod($die_width / 2.0, $m9_step)}]
while {$m9_first < $core_left} {
  set m9_first [expr {$m9_first + $m9_step}]
}
set m9_offset [expr {$m9_first - $core_left}]
puts [format "power grid: M9 step %.3f um, first strap at %.3f um, channels at %s" $m9_step $m9_first $channel_centres]

# rails stacked straight to M9, and the M4 supply stripes of the SRAMs likewise
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_step - $m9_strap_width}] \
  -pitch [expr {2.0 * $m9_step}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_rows 1 -max_columns 2

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_rows 1 -max_columns 4

pdngen

# the M9 straps of each net mirror onto themselves about the middle of the die
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set mirrored [lsort -integer [lmap centre $centres { expr {[[$block getDieArea] xMax] + [[$block getDieArea] xMin] - $centre} }]]
  if {$centres ne $mirrored} {
    error "power grid: the M9 straps of $net are not symmetric about the middle of the die, first and last at\
      [ord::dbu_to_microns [lindex $centres 0]] and [ord::dbu_to_microns [lindex $centres end]] um"
  }
  puts "power grid: [llength $centres] M9 straps of $net, symmetric about the middle of the die"
}

# M8 straps lie on every third rail line, each over a rail of its own net, so that the
# stacks of the two rails between them pass beside it. They are drawn here, after the grid
# generator, because it gives no stack to a rail under a strap of its own net.
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set core_top [$core yMax]
set half [expr {round($m8_strap_width * $dbu / 2.0)}]
set strap_step [expr {round(3.0 * $row_height * $dbu)}]
set straps {}
for {set centre $strap_step} {$centre + $half <= $core_top} {incr centre $strap_step} {
  set net [expr {($centre / $strap_step) % 2 ? "VDD" : "VSS"}]
  lappend straps $net [expr {$centre - $half}] [expr {$centre + $half}]
}

# stacks by net and centre, with the extent of each M8 pad and the top cuts
set stacks [dict create]
set pads [dict create]
set top_vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set box [$sbox getBox]
      set key [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend stacks $key $sbox
      if {[$sbox isVia]} {
        set shapes [$sbox getViaBoxes]
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          dict set top_vias $key $sbox
        }
      } else {
        set shapes [list $sbox]
      }
      foreach shape $shapes {
        if {[[$shape getTechLayer] getName] ne "M8"} {
          continue
        }
        set extent [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
        if {[dict exists $pads $key]} {
          lassign [dict get $pads $key] pad_low pad_high pad_left pad_right
          set extent [list [expr {min($pad_low, [$shape yMin])}] [expr {max($pad_high, [$shape yMax])}] \
            [expr {min($pad_left, [$shape xMin])}] [expr {max($pad_right, [$shape xMax])}]]
        }
        dict set pads $key $extent
      }
    }
  }
}

# a pad whose short side is 60 to 120 nm needs 60 or 80 nm to other M8, else 40 nm
proc pad_clearance {low high} {
  set height [expr {$high - $low}]
  if {$height >= 80 && $height < 120} {
    return 80
  }
  if {$height >= 60 && $height < 80} {
    return 60
  }
  return 40
}

# a strap takes out the stacks that it would touch or come near, and a stack wholly
# under a strap of its own net loses its top cuts, so that the strap gets a full array to
# M9 at the crossing
set removed 0
set landed 0
foreach {net low high} $straps {
  dict for {key extent} $pads {
    lassign $extent pad_low pad_high
    set inside [expr {[lindex $key 0] eq $net && $pad_low >= $low && $pad_high <= $high}]
    set clearance [pad_clearance $pad_low $pad_high]
    if {$inside} {
      if {[dict exists $top_vias $key]} {
        odb::dbSBox_destroy [dict get $top_vias $key]
        dict unset top_vias $key
        incr landed
      }
    } elseif {$pad_high + $clearance > $low && $pad_low - $clearance < $high} {
      foreach sbox [dict get $stacks $key] {
        odb::dbSBox_destroy $sbox
      }
      dict unset pads $key
      dict unset top_vias $key
      incr removed
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $m8 [$core xMin] $low [$core xMax] $high STRIPE
}

puts "power grid: M8 straps take out $removed stacks, and $landed stacks end on a strap of their own net"

# between the stacks beside it each strap widens to within 40 nm of its neighbours, which
# nearly doubles the M8 that carries current across the die. A widened piece stays under
# 1.8 um long, beyond which the wide-metal spacing of 0.5 um would apply.
set reach [expr {$strap_step / 2 - 20}]
set blocked [dict create]
dict for {key extent} $pads {
  lassign $extent pad_low pad_high pad_left pad_right
  set clearance [pad_clearance $pad_low $pad_high]
  set first [expr {int(ceil(double($pad_low - $clearance - $reach) / $strap_step))}]
  set last [expr {int(floor(double($pad_high + $clearance + $reach) / $strap_step))}]
  for {set index $first} {$index <= $last} {incr index} {
    set own [expr {$index % 2 ? "VDD" : "VSS"}]
    set centre [expr {$index * $strap_step}]
    if {[lindex $key 0] eq $own && $pad_low >= $centre - $half && $pad_high <= $centre + $half} {
      continue
    }
    dict lappend blocked $index [list [expr {$pad_left - $clearance}] [expr {$pad_right + $clearance}]]
  }
}
foreach {net low high} $straps {
  set centre [expr {($low + $high) / 2}]
  set index [expr {$centre / $strap_step}]
  set spans {}
  if {[dict exists $blocked $index]} {
    set spans [lsort -integer -index 0 [dict get $blocked $index]]
  }
  lappend spans [list [$core xMax] [$core xMax]]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set left [$core xMin]
  foreach span $spans {
    lassign $span from to
    set pieces [expr {int(ceil(double($from - $left + 80) / 1840))}]
    set length [expr {($from - $left + 80) / max($pieces, 1) - 80}]
    for {set piece 0} {$piece < $pieces && $length >= 200} {incr piece} {
      set start [expr {$left + $piece * ($length + 80)}]
      odb::dbSBox_create $swire $m8 $start [expr {$centre - $reach}] [expr {$start + $length}] [expr {$centre + $reach}] STRIPE
    }
    set left [expr {max($left, $to)}]
  }
}

# arrays between M8 and M9 wherever they cross
pdngen -reset
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# The generator runs every M9 strap 9 nm below the core, which on the south side is the die
# edge, so the straps and their pin shapes are cut back to the edge.
set die_bottom [[$block getDieArea] yMin]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox yMin] < $die_bottom} {
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] $die_bottom [$sbox xMax] [$sbox yMax] \
          [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
      }
    }
  }
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $die_bottom)}] [$box xMax] [$box yMax]
    }]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
  }
}
