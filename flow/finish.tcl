set stage final
set stage_input eco
source flow/backend_read.tcl
source flow/hook.tcl
run_hook final_pre

# filler in every gap of the rows, around the taps and end caps
filler_placement $filler_masters
global_connect
check_placement

source flow/spares_check.tcl

# final database, written before extraction, which drops the router's patches
write_db $results/final/txd.odb
write_def $results/final/txd.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final/txd.v

# timing on extracted wires, the one set of ASAP7 rules read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final/txd.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final/txd.spef
}
run_hook final_post
source flow/backend_reports.tcl
