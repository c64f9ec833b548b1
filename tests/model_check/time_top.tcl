source flow/config.tcl
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set view $::env(MODEL_CHECK_VIEW)
set work $::env(MODEL_CHECK_WORK)
set_thread_count $::env(THREADS)
set start [clock milliseconds]

# one corner a session, so that no arc or latency mixes two corners
foreach lib [corner_libs [string toupper $corner] $layout_vts] {
  read_liberty $lib
}

# the block as its timing model, or as its netlist with parasitics on each copy
if {$view eq "model"} {
  read_liberty $::env(MODEL_CHECK_LIB)
  read_verilog $work/txd_pair.v
  link_design txd_pair
} else {
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog $::env(MODEL_CHECK_NETLIST)
  read_verilog $work/txd_pair.v
  link_design txd_pair
  read_spef -path u_a $::env(MODEL_CHECK_SPEF)
  read_spef -path u_b $::env(MODEL_CHECK_SPEF)

  # the timer joins no top driver or load to a port wire of a copy, so the wires that cross the
  # boundary are read again whole, each from its top pin through the block's own port wire
  read_spef $work/txd_pair.spef
}

read_sdc tests/model_check/txd_pair_$mode.sdc

# inside the copies the SRAMs take the block's wider derate
if {$view eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
}

# worst setup and hold slack of each boundary port, read at the top pin that only its paths pass
proc slack_text {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set boundary [open $work/txd_pair.ports]
set out [open $::env(MODEL_CHECK_OUT).new w]
puts $out "session $mode $corner $view"
while {[gets $boundary line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line port kind name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "model-check: no single pin for $port ($kind $name)"
  }
  puts $out [format "port %s %s %s %s" $port $kind \
    [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}
close $boundary

# arrival at the drivers of each copy's clock pins, and the worst slack of the whole top
foreach copy {a b} {
  set arrivals {}
  foreach port {clk axi_clk} {
    lappend arrivals [format %.2f [get_property [get_pins u_${copy}_${port}_driver/Y] arrival_max_rise]]
  }
  puts $out "clock_pins u_$copy [join $arrivals]"
}
puts $out [format "design %.2f %.2f" [worst_slack -max] [worst_slack -min]]

puts $out [format "seconds %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $out
file rename -force $::env(MODEL_CHECK_OUT).new $::env(MODEL_CHECK_OUT)
