source flow/config.tcl
source flow/backend_config.tcl
set_thread_count $::env(THREADS)
set layout $::env(MAP_LAYOUT)
set output $::env(MAP_DIR)

if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

proc microns {args} {
  lmap value $args { format %.4f [ord::dbu_to_microns $value] }
}

proc box {box} {
  microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# outline, rows and blockages
set file [open $output/layout.txt w]
puts $file "die [box [$block getDieArea]]"
puts $file "core [box [$block getCoreArea]]"
puts $file "halo $macro_halo"
puts $file "units [$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
  puts $file "row [box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts $file "blockage [box [$blockage getBBox]]"
}

# macros and cells, without filler
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $file "macro [$inst getName] [$master getName] [box [$inst getBBox]]"
  } elseif {[$master getType] ne "CORE_SPACER"} {
    puts $file "cell [$inst getName] [$master getName] [$master getType] [box [$inst getBBox]]"
    incr cells
  }
}

# signal nets by instance pin, for the units of unnamed cells
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set line [list net [$net getName]]
  foreach iterm [$net getITerms] {
    lappend line [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  puts $file [join $line]
}
close $file
puts "map: $cells cells from $layout"

# Routed wires are removed in memory, because the global router leaves nets that already have
# wires unrouted. The database is never written.
set removed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "map: routed wires of $removed nets set aside"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] bottom_layer top_layer
set route_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  lappend route_layers [$tech findRoutingLayer $level]
}

proc gcell_values {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set values {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      foreach layer $::route_layers {
        lappend values [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
      }
    }
  }
  return $values
}

# The grid's usage counts the tracks that obstructions and supply shapes take as well as the
# routes. A second route that skips every net with a load gives those blocked tracks alone.
global_route -allow_congestion -critical_nets_percentage 0 -guide_file $output/route.guide -verbose
set routed [gcell_values]
global_route -allow_congestion -critical_nets_percentage 0 -skip_large_fanout_nets 0
set blocked [gcell_values]
if {[llength $blocked] != [llength $routed]} {
  error "map: the gcell grid changed between the two routes"
}

set grid [$block getGCellGrid]
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set file [open $output/gcells.txt w]
puts $file "layers [lmap layer $route_layers { list [$layer getName] [$layer getDirection] }]"
set index 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set line [list gcell {*}[microns [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]]
    foreach layer $route_layers {
      lassign [lrange $routed $index $index+1] capacity usage
      lappend line [expr {int($capacity)}] [expr {int([lindex $blocked $index+1])}] [expr {int($usage)}]
      incr index 2
    }
    puts $file $line
  }
}
close $file
puts "map: [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] gcells on [llength $route_layers] layers"
