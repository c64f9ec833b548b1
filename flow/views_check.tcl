source flow/config.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set reader $::env(VIEW_READER)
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

# netlist, linked to the SS cells
foreach lib $slow_libs {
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

if {$reader eq "open"} {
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

  # functional timing models
  foreach corner {ss ff} {
    check_model txd_$corner $ports
  }
}

# shift timing models, whose scan arcs are held to the netlist's clocks below
if {$mode eq "shift"} {
  set shift_arcs {}
  foreach corner {ss ff} {
    dict set shift_arcs txd_${mode}_$corner [check_model txd_${mode}_$corner $ports]
  }
}

# parasitics and constraints on the netlist, timed at SS, against the figures of the layout
read_spef $views/txd.spef
read_sdc $views/txd_$mode.sdc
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
# layout tool takes the early one, so the worst slacks are compared only within the layout tool
dict for {figure value} $found {
  set expected [dict get $layout $figure]
  if {$reader eq "open" && $figure in {setup_wns_ps hold_wns_ps}} {
    puts "views: txd_$mode.sdc and txd.spef on txd.v at SS: $figure $value, layout $expected, not compared"
    continue
  }
  check {abs($value - $expected) <= 0.5} "txd_$mode.sdc and txd.spef on txd.v at SS: $figure $value, layout $expected"
}
check {[dict get $found setup_wns_ps] >= 0 && [dict get $found hold_wns_ps] >= 0} "txd_$mode.sdc: setup and hold met at SS"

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
  puts "views: $mode checks by the $reader reader failed: [llength $failures]"
  exit 1
}
puts "views: $mode checks by the $reader reader passed"
