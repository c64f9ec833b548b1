# tool-specific steps stand in the folder named by FLOW_HOOKS, one file per hook point
proc run_hook {point} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$point.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$point.tcl]
  }
}
