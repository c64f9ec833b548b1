source flow/config.tcl
set_thread_count $::env(POWER_THREADS)

# typical corner, thresholds of the netlist
set vts $::env(POWER_VTS)
read_lef $tech_lef
foreach vt $vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat [corner_libs TT $vts] $macro_libs] {
  read_liberty $lib
}

read_def $::env(POWER_DEF)
set clk_period $::env(POWER_CLK_PERIOD)
read_sdc constraints/txd_func.sdc
source flow/rc.tcl

# parasitics: extracted where the layout has them, else estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# activity of one window of a testbench run
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "idle_power: activity annotation"
report_activity_annotation
puts "idle_power: power"
report_power -digits 4

# macros one by one, with the activity that the tool gives each of their pins
set scene [sta::cmd_scene]
puts "idle_power: macro libraries"
foreach lib $macro_libs {
  puts $lib
}
puts "idle_power: macros"
set macro_pins {}
foreach inst [sta::network_leaf_instances] {
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq "" || !([get_property $lib_cell is_memory] || [get_property $lib_cell is_macro])} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts [format "%s %s %.6e %.6e %.6e" [get_full_name $inst] [get_property $inst ref_name] $internal $switching \
    $leakage]
  lappend macro_pins {*}[get_pins -of_objects $inst]
}
puts "idle_power: macro pins"
foreach pin $macro_pins {
  puts "[get_full_name $pin] [get_property $pin activity]"
}
puts "idle_power: done"
