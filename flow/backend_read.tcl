source flow/config.tcl
source flow/backend_config.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# slow corner for setup, fast for hold, both repaired in one session
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

read_db $results/$stage_input/txd.odb
if {$stage_input ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/txd_func.sdc
source flow/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
file mkdir $results/$stage/reports
