source flow/config.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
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

if {$mode eq "func"} {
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

  # timing models: pins as the netlist's ports, and the arcs by kind
  foreach corner {ss ff} {
    read_liberty $views/txd_$corner.lib
    set model [get_lib_cells txd_$corner/txd]
    set model_pins {}
    foreach pin [get_lib_pins txd_$corner/txd/*] {
      if {![$pin is_bus]} {
        dict set model_pins [get_name $pin] [get_property $pin direction]
      }
    }
    check {[lsort -stride 2 $model_pins] eq [lsort -stride 2 $ports]} \
      "txd_$corner.lib has [dict size $model_pins] pins as the netlist's ports"
    set roles {}
    foreach arcs [$model timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    set total [tcl::mathop::+ {*}[dict values $roles]]
    check {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles {Reg Clk to Q}]} \
      "txd_$corner.lib has $total arcs: [join [lmap {role count} $roles { string cat "$count $role" }] {, }]"
  }
}

# parasitics and constraints on the netlist, timed at SS, against the figures of the layout
read_spef $views/txd.spef
read_sdc $views/txd_$mode.sdc
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set found [dict create setup_wns_ps [format %.1f [worst_slack -max]] hold_wns_ps [format %.1f [worst_slack -min]] \
  unconstrained_endpoints [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S+/\S+}]] \
  unannotated_drivers $unannotated]
set figures [open $views/txd_$mode.figures]
set layout [read $figures]
close $figures
dict for {figure value} $found {
  set expected [dict get $layout $figure]
  check {abs($value - $expected) <= 0.5} "txd_$mode.sdc and txd.spef on txd.v at SS: $figure $value, layout $expected"
}
check {[dict get $found setup_wns_ps] >= 0 && [dict get $found hold_wns_ps] >= 0} "txd_$mode.sdc: setup and hold met at SS"

if {[llength $failures]} {
  puts "views: $mode checks failed: [llength $failures]"
  exit 1
}
puts "views: $mode checks passed"
