source flow/config.tcl
set_thread_count $::env(THREADS)
set report_path $::env(DRC_REPORT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DRC_DEF)

# the router's rule check over the whole routed layout, not only where a route changed
file delete $report_path
drt::check_drc -output_file $report_path
if {![file exists $report_path]} {
  error "route_drc: the rule check wrote no report"
}

# each violation is three lines: its type, the nets or cells that it involves and its box
set report [open $report_path]
set violations {}
foreach line [split [read $report] \n] {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    lappend violations [list $type "" ""]
  } elseif {[llength $violations] && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
    lset violations end 1 [string trim $sources]
  } elseif {[llength $violations] && [regexp {^\s+bbox = (.+) on Layer (\S+)$} $line -> box layer]} {
    lset violations end 2 "$layer $box"
  } elseif {[string trim $line] ne ""} {
    close $report
    error "route_drc: cannot read \"$line\" in $report_path"
  }
}
close $report

foreach violation $violations {
  lassign $violation type sources place
  if {$place eq ""} {
    error "route_drc: a violation of type $type has no box in $report_path"
  }
  puts "route_drc: $type on $place, $sources"
}
if {[llength $violations]} {
  puts "route_drc: FAIL, [llength $violations] violations in [file tail $::env(DRC_DEF)]"
  exit 1
}
puts "route_drc: pass, 0 violations in [file tail $::env(DRC_DEF)]"
