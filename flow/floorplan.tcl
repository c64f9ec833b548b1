source flow/config.tcl
source flow/read_design.tcl
read_verilog $results/synth/txd.v
link_design $design_top
read_sdc constraints/txd_func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# cell area, with the scan flops that replace the plain ones
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]
      && ![string match *sync* [$inst getName]]} {
    set area [expr {$area * [[$db findMaster SDFHx${size}_$suffix] getWidth] / [$master getWidth]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# die at 1.6:1, core inside a margin on three sides; the south edge has none so that
# the macro row sits flush with both core and die
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a [expr {1.0 / $die_aspect}]
set b [expr {-($m + 2.0 * $m / $die_aspect)}]
set c [expr {2.0 * $m * $m - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set derived_width [expr {ceil(($die_width - 2.0 * $m) / $site_width) * $site_width}]
set derived_height [expr {ceil(($die_width / $die_aspect - $m) / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.0f%% at 1.6:1 gives a core of %.3f x %.3f um" \
  $cell_area $macro_area [expr {100.0 * $core_utilization}] $derived_width $derived_height]

lassign $core_frozen core_width core_height
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {max($core_height + $m, $die_height_least)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m 0 [expr {$m + $core_width}] $core_height]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro row, west to east, mirrored in pairs to face shared channels
proc find_macro {parent} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$parent\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro below $parent"
}
set x $m
set previous_orient ""
foreach parent $macro_order orient $macro_orient {
  set inst [find_macro $parent]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$previous_orient eq "MY" && $orient eq "R0"} {
    set x [expr {ceil(($x + $macro_channel) / $site_width) * $site_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  set previous_orient $orient
}

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The row on the south edge is kept empty, because a cell's own layout reaches up to 46 nm below
# its boundary and a rail on the edge gets via stacks that reach 40 nm below it. Its rows and
# taps are taken out here, so that the grid draws no rail there, and the rows are put back under
# a placement blockage once the grid is drawn, so that the core stays flush with the macros.
set die_bottom [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMin] == $die_bottom} {
    odb::dbInst_destroy $inst
  }
}
set edge_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $die_bottom} {
    lappend edge_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}

# scan flops in place of the plain ones
source flow/scan_swap.tcl

# pins
source flow/pins.tcl

# power grid
source flow/pdn.tcl

# empty row on the south edge
foreach row $edge_rows {
  set box [[odb::dbRow_create $block {*}$row] getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

write_db $results/floorplan/txd.odb
write_def $results/floorplan/txd.def
write_verilog $results/floorplan/txd.v
