# the placed netlist against the RTL: gatesyn writes the reference, eqcheck proves it;
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. A metal stepping gives its own netlist and its base's stages.
lassign $argv eq_dir build threads
set sources [lrange $argv 3 end]
source flow/config.tcl

file delete -force $eq_dir/in
file mkdir $eq_dir/in
set ref_command [list gatesyn ref --top $design_top --remove-port scan_out -o $eq_dir/in/ref.v]
foreach lib $slow_libs {
  lappend ref_command --lib $lib
}
if {[catch {exec {*}$ref_command {*}$sources > $eq_dir/ref.log 2>@1}]} {
  puts [exec tail -20 $eq_dir/ref.log]
  exit 1
}
set netlist [expr {[info exists ::env(EQ_NETLIST)] ? $::env(EQ_NETLIST) : "$build/place/txd_eq.v"}]
set stages [expr {[info exists ::env(EQ_STAGES)] ? $::env(EQ_STAGES) : "$build/synth/stages"}]
file copy $netlist $eq_dir/in/net.v
file copy $stages $eq_dir/in/stages

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item '}] {, }]\]"
}
set job [open $eq_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: [quoted $slow_libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'axi_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'eqcheck.json'"
close $job

cd [file normalize $eq_dir]
set status [catch {exec eqcheck --config job.yaml > eqcheck.log 2>@1} result options]
puts [exec tail -5 eqcheck.log]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts "equivalence: eqcheck exit $code"
  exit 1
}
puts "equivalence: proved"
