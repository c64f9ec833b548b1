# start areas along the data flow, as shares of the core (x0 y0 x1 y1); the DCT_DCT lane takes the
# band above the macro row, its forward path east in the upper half and its inverse path back west in
# the lower half, and the other lanes, the selector and the register file the band along the north edge
set guides {
  u_input*           {0.00 0.40 0.14 1.00}
  u_dct.u_fwd*       {0.14 0.56 0.48 0.70}
  u_dct.u_quant*     {0.48 0.56 0.66 0.70}
  u_rate_*.u_gate*   {0.44 0.92 0.56 1.00}
  u_rate_dct*        {0.66 0.56 0.76 0.70}
  u_dct.u_dequant*   {0.60 0.40 0.76 0.56}
  u_dct.u_inv_row*   {0.46 0.40 0.60 0.56}
  u_dct.u_inv_col*   {0.24 0.40 0.46 0.56}
  u_dct.u_recon*     {0.14 0.40 0.24 0.56}
  u_dct*             {0.30 0.46 0.60 0.66}
  u_idtx*            {0.14 0.70 0.42 1.00}
  u_rate_idtx*       {0.42 0.70 0.48 0.86}
  u_wht*             {0.50 0.70 0.56 0.80}
  u_rate_wht*        {0.56 0.70 0.62 0.86}
  u_select*          {0.62 0.70 0.80 1.00}
  u_output*          {0.78 0.00 1.00 0.70}
  u_regs*            {0.80 0.70 1.00 1.00}
  u_gate_*           {0.44 0.92 0.56 1.00}
  enable_*           {0.44 0.92 0.56 1.00}
  u_rst_sync*        {0.40 0.94 0.60 1.00}
}

# the guides only set where global placement starts: registers and other named cells
# start in their unit's box, the rest beside the cells that they connect to, and the
# placer then moves every cell freely, except the two rate tables held in regions below
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_dx [$core dx]
set core_dy [$core dy]

proc radical_inverse {index base} {
  set result 0.0
  set scale [expr {1.0 / $base}]
  while {$index > 0} {
    set result [expr {$result + ($index % $base) * $scale}]
    set index [expr {$index / $base}]
    set scale [expr {$scale / $base}]
  }
  return $result
}

set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    continue
  }
  lappend movable $inst
}

array set seeded {}
array set drawn {}
foreach inst $movable {
  set name [$inst getName]
  foreach {pattern box} $guides {
    if {[string match $pattern $name]} {
      set index [incr drawn($pattern)]
      lassign $box x0 y0 x1 y1
      set x [expr {$x0 + ($x1 - $x0) * [radical_inverse $index 2]}]
      set y [expr {$y0 + ($y1 - $y0) * [radical_inverse $index 3]}]
      set seeded($name) [list [expr {$core_x + round($x * $core_dx)}] [expr {$core_y + round($y * $core_dy)}]]
      break
    }
  }
}
puts "guides: [array size seeded] of [llength $movable] cells start in their unit's box"

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40} {
      continue
    }
    foreach other $pins {
      lappend found [$other getInst]
    }
  }
  return $found
}

# the rest, outwards from the seeded cells
set frontier {}
foreach inst $movable {
  if {[info exists seeded([$inst getName])]} {
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set candidates {}
  foreach inst $frontier {
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {![info exists seeded($other_name)] && ![[$other getMaster] isBlock]} {
        dict set candidates $other_name $other
      }
    }
  }
  set frontier {}
  dict for {name inst} $candidates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[info exists seeded([$other getName])]} {
        lassign $seeded([$other getName]) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set seeded($name) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    lappend frontier $inst
  }
}

set centre [list [expr {$core_x + $core_dx / 2}] [expr {$core_y + $core_dy * 7 / 10}]]
foreach inst $movable {
  set name [$inst getName]
  if {[info exists seeded($name)]} {
    lassign $seeded($name) x y
  } else {
    lassign $centre x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the rate tables of IDTX and WHT stay beside their lanes, since the placer would otherwise pull
# them towards the register file along the write and read-back buses and stretch the lookups; the
# small WHT lane's registers are held beside its table, where the placer would split them into islands
# between the input unit and the other lanes
set regions {
  rate_idtx u_rate_idtx.entry* {0.42 0.70 0.48 0.86}
  rate_wht  u_rate_wht.entry*  {0.56 0.70 0.62 0.86}
  wht       u_wht.*            {0.50 0.70 0.56 0.80}
}
foreach {name pattern box} $regions {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {$core_x + round($x0 * $core_dx)}] [expr {$core_y + round($y0 * $core_dy)}] \
    [expr {$core_x + round($x1 * $core_dx)}] [expr {$core_y + round($y1 * $core_dy)}]
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst $movable {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts "guides: $members cells of $pattern held in [join $box { }] of the core"
}
