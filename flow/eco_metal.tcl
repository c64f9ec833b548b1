source flow/config.tcl
source flow/backend_config.tcl
set results $::env(RESULTS)
set base $::env(ECO_BASE)
set patch_path $::env(ECO_PATCH)
set stage final
set_thread_count $::env(THREADS)
source flow/hook.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

read_db $base/final/txd.odb
set ::clock_tree_built 1
read_sdc constraints/txd_func.sdc
source flow/rc.tcl
file mkdir $results/final/reports
set block [ord::get_db_block]

# every cell with its master, place and orientation, to show afterwards that none changed
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places $block]

# every pin with its net, to show afterwards that only the patch's pins changed
proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $nets
}
set pins_before [pin_nets $block]

# the patch: one pin a line, with the net that it must leave and the net that it joins
set patch_file [open $patch_path]
set moves {}
foreach line [split [read $patch_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    error "eco: cannot read \"$line\" in $patch_path"
  }
  lappend moves $line
}
close $patch_file
if {![llength $moves]} {
  error "eco: $patch_path holds no connection"
}

# spare gates and their tie nets are dont_touch from placement; the hold is lifted for the patch
# and put back as it was
set held {}
foreach move $moves {
  lassign $move inst_name pin from to
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [$inst isDoNotTouch] && $inst ni $held} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
  foreach name [list $from $to] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $held} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
}

# nets routed again with keep-out boxes beside shapes that their old wire came too close to
# (one line a box: net, layer and the box in um); the boxes stand only for the detailed route
set rerouted {}
set keep_outs {}
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set reroute_file [open $::env(ECO_REROUTE)]
  foreach line [split [read $reroute_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "eco: cannot read \"$line\" in $::env(ECO_REROUTE)"
    }
    lassign $line name layer_name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco: no signal net $name to route again"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco: no layer $layer_name"
    }
    if {$net ni $rerouted} {
      lappend rerouted $net
    }
    lappend keep_outs [list $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  close $reroute_file
}
set rerouted_names [lmap net $rerouted { $net getName }]

# the global router follows the edits from here, on the lower layers; nets routed again keep
# the signal layers of the first route
set_routing_layers -signal [expr {[llength $rerouted] ? $signal_layers : $eco_signal_layers}] -clock $clock_layers
global_route -start_incremental

# a net routed again keeps its wire, so that the detailed router takes up only the parts that
# break a keep-out box's spacing
if {[llength $rerouted]} {
  puts "eco: [llength $rerouted] nets routed again with [llength $keep_outs] keep-out boxes: [join $rerouted_names {, }]"
}

set touched {}
set created {}
foreach move $moves {
  lassign $move inst_name pin from to
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  # nets are compared as objects, because a name with brackets comes back from the database escaped
  set net [$iterm getNet]
  set expected [expr {$from eq "-" ? "NULL" : [$block findNet $from]}]
  if {$from ne "-" && $expected eq "NULL"} {
    error "eco: no net $from for $inst_name/$pin"
  }
  if {$net ne $expected} {
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    error "eco: $inst_name/$pin is on $current, the patch expects $from"
  }
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    $iterm disconnect
  }
  set target [$block findNet $to]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $to]
    $target setSigType SIGNAL
    lappend created $to
  }
  $iterm connect $target
  dict set touched [$target getName] 1
}
set touched [dict keys $touched]
puts "eco: [llength $moves] pins moved, [llength $touched] nets touched: [join $touched {, }]"
foreach name $rerouted_names {
  if {$name ni $touched} {
    lappend touched $name
  }
}

global_route -end_incremental

# the touched nets keep their wires: the router takes what still serves, cuts the branches to pins
# that left and routes the new connections
# every other signal net is dont_touch for the detailed route alone, which keeps the router from
# taking up the patch nets' sound wires to move a neighbour
set kept {}
foreach net [$block getNets] {
  if {[$net getName] ni $touched && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
set obstructions [lmap box $keep_outs { odb::dbObstruction_create $block {*}$box }]
run_hook eco_metal_route
detailed_route -output_drc $results/final/reports/eco_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach net $kept {
  $net setDoNotTouch 0
}
foreach object $held {
  $object setDoNotTouch 1
}

set places_after [cell_places $block]
set changed 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "eco: $name removed"
    incr changed
  } elseif {[dict get $places_after $name] ne $place} {
    puts "eco: $name changed from $place to [dict get $places_after $name]"
    incr changed
  }
}
foreach name [dict keys $places_after] {
  if {![dict exists $places_before $name]} {
    puts "eco: $name added"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells added, removed, moved or resized"
}
puts "eco: [dict size $places_after] cells, none added, removed, moved or resized"

# each moved pin on the net that the patch gives it, and every other pin where it was
set expected $pins_before
foreach move $moves {
  lassign $move inst_name pin from to
  dict set expected "[[$block findInst $inst_name] getName]/$pin" [[$block findNet $to] getName]
}
set pins_after [pin_nets $block]
set wrong 0
dict for {pin net} $expected {
  if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $net} {
    puts "eco: $pin is on [expr {[dict exists $pins_after $pin] ? [dict get $pins_after $pin] : {no net}}], expected $net"
    incr wrong
  }
}
dict for {pin net} $pins_after {
  if {![dict exists $expected $pin]} {
    puts "eco: $pin is on $net, expected on no net"
    incr wrong
  }
}
if {$wrong} {
  error "eco: $wrong pins off their expected nets"
}
puts "eco: [dict size $pins_after] pins on their expected nets, [llength $moves] of them moved by the patch"

set report [open $results/final/reports/eco_drc.rpt]
set markers [llength [lsearch -all -inline [split [read $report] \n] "*srcs:*"]]
close $report
puts "eco: $markers router markers after detailed routing"
if {$markers > 0} {
  error "eco: router markers are left"
}
set antennas [check_antennas -report_file $results/final/reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
  error "eco: antenna violations are left"
}

# supply metal added over the routed database, which must leave every signal wire as it is
if {[info exists ::env(ECO_SUPPLY)] && $::env(ECO_SUPPLY) ne ""} {
  source $::env(ECO_SUPPLY)
}

global_connect
set spares_list $base/place/spares.txt
set spares_used [lsort -unique [lmap move $moves { lindex $move 0 }]]
source flow/spares_check.tcl
write_db $results/final/txd.odb
write_def $results/final/txd.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final/txd.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final/txd.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final/txd.spef
}
source flow/backend_reports.tcl

# netlist for the equivalence check, without the scan outputs that the RTL ties low
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final/txd_eq.v
