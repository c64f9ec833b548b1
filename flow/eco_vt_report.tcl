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
set cells_by_name {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    error "vt: [$inst getName] is a [$master getName], which has no threshold of the kit"
  }
  dict incr counts $vt
  dict set cells_by_name [$inst getName] [list $inst $vt]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
foreach {vt name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "vt: %s %s %d cells, %.1f%%" $stage $name $count [expr {100.0 * $count / $cells}]]
}

# by unit: synthesis keeps the unit in the names of registers and instantiated cells only, so
# every other cell takes the unit that most of the cells it drives belong to, found outwards
# from the named ones; drivers of clock pins count as the clock tree, of output ports as ports, and
# the spare gates and their ties as spares
set unit_of {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of [$inst getName] $unit
  }
}
set pending {}
dict for {name entry} $cells_by_name {
  set inst [lindex $entry 0]
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    dict set unit_of $name $unit
    continue
  }
  if {[string match spare* $name]} {
    dict set unit_of $name spares
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
    }
  }
  if {$clock_driver} {
    dict set unit_of $name "clock tree"
  } else {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set found {}
  set left {}
  foreach inst $pending {
    set votes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach sink [$net getITerms] {
        set other [[$sink getInst] getName]
        if {[dict exists $unit_of $other] && [dict get $unit_of $other] ne "clock tree"} {
          dict incr votes [dict get $unit_of $other]
        }
      }
      if {[llength [$net getBTerms]]} {
        dict incr votes ports
      }
    }
    if {[dict size $votes]} {
      dict set found [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  if {![dict size $found]} {
    foreach inst $left {
      dict set unit_of [$inst getName] "unreached"
    }
    break
  }
  set unit_of [dict merge $unit_of $found]
  set pending $left
}
set unit_counts {}
dict for {name entry} $cells_by_name {
  set unit [dict get $unit_of $name]
  if {![dict exists $unit_counts $unit]} {
    dict set unit_counts $unit {R 0 L 0 SL 0}
  }
  dict with unit_counts $unit {
    incr [lindex $entry 1]
  }
}
foreach unit [lsort [dict keys $unit_counts]] {
  set unit_cells [tcl::mathop::+ {*}[dict values [dict get $unit_counts $unit]]]
  set shares [lmap vt {R L SL} { expr {100.0 * [dict get $unit_counts $unit $vt] / $unit_cells} }]
  puts [format "vt: %s unit %-16s %6d cells, RVT %5.1f%%, LVT %5.1f%%, SLVT %5.1f%%" $stage "{$unit}" $unit_cells {*}$shares]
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
