source flow/config.tcl
set results $::env(RESULTS)
set stage $::env(VT_STAGE)
set_thread_count $::env(THREADS)

# typical corner, where leakage is judged
foreach lib [concat [corner_libs TT {SL L R}] $macro_libs] {
  read_liberty $lib
}
read_db $results/$stage/txd.odb
set ::clock_tree_built 1
read_sdc constraints/txd_func.sdc

# standard cells by threshold, without taps, end caps and fill
set counts {SL 0 L 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    error "vt: [$inst getName] is a [$master getName], which has no threshold of the kit"
  }
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
foreach {vt name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "vt: %s %s %d cells, %.1f%%" $stage $name $count [expr {100.0 * $count / $cells}]]
}

# leakage of the standard cells, which is the total less the macros
with_output_to_variable power {report_power -digits 4}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts]} {
    error "vt: no $group line in the power report"
  }
  dict set leakage $group $watts
}
set cell_leakage [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
puts [format "vt: %s standard-cell leakage at TT %.2f uW, macros %.2f uW" $stage \
  [expr {1e6 * $cell_leakage}] [expr {1e6 * [dict get $leakage Macro]}]]
