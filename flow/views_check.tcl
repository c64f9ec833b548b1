source flow/config.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set reader $::env(VIEW_READER)
set corner $::env(VIEW_CORNER)
set corner_name [string toupper $corner]
set failures {}
set_thread_count $::env(THREADS)

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "views: $message"
  } else {
    puts "views: FAIL $message"
    lappend ::failures $message
  }
}

# a timing model's pins against the netlist's ports, and its arcs by kind; returns the arcs as role, from, to
proc check_model {library ports} {
  read_liberty $::views/$library.lib
  set model [get_lib_cells $library/txd]
  set model_pins {}
  foreach pin [get_lib_pins $library/txd/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
  }
  check {[lsort -stride 2 $model_pins] eq [lsort -stride 2 $ports]} \
    "$library.lib has [dict size $model_pins] pins as the netlist's ports"
  set roles {}
  set arcs {}
  foreach arc_set [$model timing_arc_sets] {
    dict incr roles [$arc_set role]
    if {[$arc_set from] ne "NULL"} {
      lappend arcs [list [$arc_set role] [get_name [$arc_set from]] [get_name [$arc_set to]]]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $roles]]
  check {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles {Reg Clk to Q}]} \
    "$library.lib has $total arcs: [join [lmap {role count} $roles { string cat "$count $role" }] {, }]"
  return $arcs
}

# The kit's clock gates have an unconditional CLK to GCLK arc, which carries the rising edge, and
# a falling arc under the condition ENA + SE. Where scan_en holds that condition at 1, OpenSTA
# disables the unconditional arc, and every register behind a gate then gets no rising clock in
# shift. The open reader takes the sequential libraries from copies without that condition.
proc open_library {lib} {
  if {[file extension $lib] eq ".gz"} {
    return $lib
  }
  set input [open $lib]
  set text [read $input]
  close $input
  set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set count [regsub -all $pattern $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  incr ::gate_arcs $count
  file mkdir $::views/open_libs
  set copy $::views/open_libs/[file tail $lib]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

# netlist, linked to the cells of the corner
set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
if {$reader eq "open"} {
  set gate_arcs 0
  set libs [lmap lib $libs { open_library $lib }]
  set copies [llength [lsearch -all $libs $views/open_libs/*]]
  check {$gate_arcs > 0} "OpenSTA reads $copies libraries from copies, $gate_arcs clock gate arcs without the condition ENA + SE"
}
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $views/txd.v
link_design txd
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set cells [llength [get_cells *]]
check {$cells > 0} "txd.v links, $cells instances, [dict size $ports] ports"

# the abstract and the functional models, once, by OpenROAD
set check_abstract [expr {$reader eq "open" && $mode eq "func"}]
if {$check_abstract} {
  # abstract: the die of the final layout and the netlist's ports, each with its direction
  read_lef $views/txd.lef
  set master [[ord::get_db] findMaster txd]
  check {$master ne "NULL"} "txd.lef has the macro txd"
  set lef_pins {}
  set supply_pins {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supply_pins [$terminal getName]
    } else {
      dict set lef_pins [$terminal getName] [string tolower [$terminal getIoType]]
    }
  }
  set size [format "%.3f x %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  set def [open $::env(FINAL_DEF)]
  set header [read $def 4000]
  close $def
  regexp {UNITS DISTANCE MICRONS (\d+)} $header -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1
  set die [format "%.3f x %.3f" [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
  check {$size eq $die} "txd.lef is $size um, the final die $die um"
  check {[lsort -stride 2 $lef_pins] eq [lsort -stride 2 $ports]} \
    "txd.lef has [dict size $lef_pins] signal pins as the netlist's ports, and supply pins [lsort $supply_pins]"

  # every shape inside the outline, and every signal pin open to the top from the block edge
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes [$master getObstructions]
  set signal_shapes {}
  foreach terminal [$master getMTerms] {
    foreach mpin [$terminal getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes $box
        if {[$terminal getSigType] ni {POWER GROUND}} {
          lappend signal_shapes [list [$terminal getName] $box]
        }
      }
    }
  }
  set outside {}
  set bounds [list 0 0 $width $height]
  foreach box $shapes {
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
      lappend outside "[[$box getTechLayer] getName]\
        [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [ord::dbu_to_microns $value] }]] um"
      set bounds [list [expr {min([lindex $bounds 0], [$box xMin])}] [expr {min([lindex $bounds 1], [$box yMin])}] \
        [expr {max([lindex $bounds 2], [$box xMax])}] [expr {max([lindex $bounds 3], [$box yMax])}]]
    }
  }
  set extent [join [lmap value $bounds { format %.3f [ord::dbu_to_microns $value] }]]
  check {[llength $outside] == 0} \
    "txd.lef: [llength $outside] of [llength $shapes] shapes outside the outline, all within $extent um"
  foreach shape [lrange $outside 0 4] {
    puts "views: shape outside the outline: $shape"
  }

  # a pin is covered where an obstruction of its layer comes within the layer's spacing of it
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
  }
  set covered {}
  set inland {}
  foreach entry $signal_shapes {
    lassign $entry name box
    set layer [$box getTechLayer]
    set spacing [$layer getSpacing]
    set left [expr {[$box xMin] - $spacing}]
    set bottom [expr {[$box yMin] - $spacing}]
    set right [expr {[$box xMax] + $spacing}]
    set top [expr {[$box yMax] + $spacing}]
    set layer_obstructions [expr {[dict exists $obstructions [$layer getName]] ? [dict get $obstructions [$layer getName]] : {}}]
    foreach obstruction $layer_obstructions {
      if {[$obstruction xMin] < $right && [$obstruction xMax] > $left && [$obstruction yMin] < $top && [$obstruction yMax] > $bottom} {
        lappend covered "$name on [$layer getName]"
        break
      }
    }
    if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
      lappend inland $name
    }
  }
  check {[llength $covered] == 0 && [llength $inland] == 0} \
    "txd.lef: [llength $signal_shapes] signal pin shapes, [llength $covered] under an obstruction of their layer,\
      [llength $inland] away from the block edge"
  foreach name [lrange [concat $covered $inland] 0 4] {
    puts "views: pin shape closed to the top: $name"
  }

  # functional timing models
  foreach model_corner {ss ff} {
    check_model txd_$model_corner $ports
  }
}

# shift timing model of the corner, whose scan arcs are held to the netlist's clocks below
if {$mode eq "shift"} {
  set shift_arcs [dict create txd_${mode}_$corner [check_model txd_${mode}_$corner $ports]]
}

# parasitics and constraints on the netlist, timed at the corner, against the figures of the layout at SS
read_spef $views/txd.spef
read_sdc $views/txd_$mode.sdc

# clock ports declared as clocks in the abstract
if {$check_abstract} {
  set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]]
  set declared {}
  foreach name $clock_ports {
    set terminal [$master findMTerm $name]
    lappend declared "$name [expr {$terminal eq "NULL" ? "missing" : [$terminal getSigType]}]"
  }
  check {[llength $clock_ports] > 0 && [llength [lsearch -all -not $declared {* CLOCK}]] == 0} \
    "txd.lef: clock ports [join $declared {, }]"
}

# a register is clocked where some clock reaches its clock pin in the sense that triggers it
set register_pins [all_registers -clock_pins]
set sensed {}
set unclocked {}
foreach {option transition} {-rise_clock r -fall_clock f} {
  foreach pin [all_registers -clock_pins $option [all_clocks]] {
    dict set sensed [get_full_name $pin] 1
    with_output_to_variable arrival [list report_arrival $pin]
    if {![regexp "\\) $transition -?\\d" $arrival]} {
      lappend unclocked [get_full_name $pin]
    }
  }
}
foreach pin $register_pins {
  if {![dict exists $sensed [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
check {[llength $register_pins] > 0 && [llength $unclocked] == 0} \
  "txd_$mode.sdc at $corner_name: [llength $register_pins] register clock pins, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 4] {
  puts "views: register without a clock: $name"
}
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set found [dict create setup_wns_ps [format %.1f [worst_slack -max]] hold_wns_ps [format %.1f [worst_slack -min]] \
  unconstrained_endpoints [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S+/\S+}]] \
  unannotated_drivers $unannotated]
set figures [open $views/txd_$mode.figures]
set layout [read $figures]
close $figures

# OpenSTA in openroad times an output delay from the late clock arrival at its reference pin, where the
# layout tool takes the early one, so the worst slacks are compared only within the layout tool, and
# only at SS, where the layout's figures were taken
dict for {figure value} $found {
  set expected [dict get $layout $figure]
  set compared "txd_$mode.sdc and txd.spef on txd.v at $corner_name: $figure $value, layout at SS $expected"
  if {$figure in {setup_wns_ps hold_wns_ps} && ($reader eq "open" || $corner ne "ss")} {
    puts "views: $compared, not compared"
    continue
  }
  check {abs($value - $expected) <= 0.5} $compared
}
check {[dict get $found setup_wns_ps] >= 0 && [dict get $found hold_wns_ps] >= 0} \
  "txd_$mode.sdc: setup and hold met at $corner_name"

# a driver without parasitics is allowed only where its net has no load, as an unused adder output has
set listed {}
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  }
}
set loaded {}
foreach name $listed {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend loaded "$name (not found)"
    continue
  }
  set net [get_nets -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded "$name ([llength $loads] loads)"
  }
}
check {[llength $listed] == $unannotated && [llength $loaded] == 0 && $partial == 0} \
  "txd.spef: $unannotated unannotated drivers, [llength $loaded] of them on a loaded net, $partial partly annotated"
foreach driver [lrange $loaded 0 9] {
  puts "views: unannotated driver on a loaded net: $driver"
}

# every scan input has setup and hold arcs, and every scan output clock-to-output arcs, from the
# clock that times it in the netlist
if {$mode eq "shift"} {
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set path [find_timing_paths -from $port -path_delay max]
      set clock_property endpoint_clock
      set roles {setup hold}
    } else {
      set path [find_timing_paths -to $port -path_delay max]
      set clock_property startpoint_clock
      set roles {{Reg Clk to Q}}
    }
    set clock_pin none
    set period 0
    if {[llength $path] == 1} {
      set clock [get_property $path $clock_property]
      set clock_pin [get_full_name [get_property $clock sources]]
      set period [format %.0f [get_property $clock period]]
    }
    set missing {}
    dict for {library arcs} $shift_arcs {
      foreach role $roles {
        if {[list $role $clock_pin $name] ni $arcs} {
          lappend missing "$role in $library.lib"
        }
      }
    }
    set verdict [expr {[llength $missing] ? "missing [join $missing {, }]" : "in [join [dict keys $shift_arcs] {.lib, }].lib"}]
    check {$clock_pin ne "none" && [llength $missing] == 0} \
      "$name: [join $roles { and }] from $clock_pin ($period ps) $verdict"
  }
}

if {[llength $failures]} {
  puts "views: $mode checks at $corner_name by the $reader reader failed: [llength $failures]"
  exit 1
}
puts "views: $mode checks at $corner_name by the $reader reader passed"
