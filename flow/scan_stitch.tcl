# eight chains from scan_in[k] to scan_out[k], cut by placement; a chain keeps to one clock
# domain unless no split of eight keeps the lengths within the balance, and then one chain
# runs from axi_clk into clk through a lock-up latch
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set flop_total 0
dict for {root flops} $domains {
  puts "scan: $root has [llength $flops] scan flops"
  incr flop_total [llength $flops]
}

# chain lengths: every split of the chains between the domains, else one crossing chain
proc split_lengths {count chains} {
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend lengths [expr {($count * ($k + 1)) / $chains - ($count * $k) / $chains}]
  }
  return $lengths
}
proc spread {lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  return [expr {double($longest - $shortest) / $longest}]
}
set roots [lsort [dict keys $domains]]
set best ""
if {[llength $roots] == 1} {
  set best [list [lindex $roots 0] $scan_chains]
} elseif {[llength $roots] == 2} {
  lassign $roots first second
  set first_count [llength [dict get $domains $first]]
  set second_count [llength [dict get $domains $second]]
  set best_spread 1.0
  for {set k 1} {$k < $scan_chains} {incr k} {
    set lengths [concat [split_lengths $first_count $k] [split_lengths $second_count [expr {$scan_chains - $k}]]]
    if {[spread $lengths] <= $scan_balance && [spread $lengths] < $best_spread} {
      set best_spread [spread $lengths]
      set best [list $first $k $second [expr {$scan_chains - $k}]]
    }
  }
} else {
  error "scan: clock domains $roots, the flow knows one or two"
}

# order flops in a serpentine: columns by x, each column walked up or down in turn
proc serpentine {flops columns} {
  set by_x [lsort -real -index 1 $flops]
  set ordered {}
  set count [llength $by_x]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $by_x [expr {($count * $c) / $columns}] [expr {($count * ($c + 1)) / $columns - 1}]]
    if {$c % 2} {
      lappend ordered {*}[lsort -real -decreasing -index 2 $column]
    } else {
      lappend ordered {*}[lsort -real -index 2 $column]
    }
  }
  return $ordered
}

set chains {}
if {$best ne ""} {
  foreach {root count} $best {
    set ordered [serpentine [dict get $domains $root] [expr {2 * $count}]]
    set lengths [split_lengths [llength $ordered] $count]
    set start 0
    foreach length $lengths {
      lappend chains [list $root [lrange $ordered $start [expr {$start + $length - 1}]]]
      incr start $length
    }
  }
} else {
  # axi_clk flops first, so that the one crossing chain ends its axi_clk part at a latch
  set ordered {}
  foreach root [list axi_clk clk] {
    lappend ordered {*}[serpentine [dict get $domains $root] 4]
  }
  set lengths [split_lengths [llength $ordered] $scan_chains]
  set start 0
  foreach length $lengths {
    lappend chains [list mixed [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# stitch; each chain ends at an AND with scan_mode that holds scan_out low outside scan
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
  set scan_mode_net [odb::dbNet_create $block scan_mode]
  [$block findBTerm scan_mode] connect $scan_mode_net
}
set index 0
set lockups 0
foreach chain $chains {
  lassign $chain root flops
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  set previous_root ""
  set previous_inst ""
  foreach flop $flops {
    set inst [lindex $flop 0]
    set flop_root [clock_root [$inst findITerm CLK]]
    if {$previous_root ne "" && $flop_root ne $previous_root} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$index"]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_$index"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    set previous_root $flop_root
    set previous_inst $inst
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_term connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      odb::dbInst_destroy $old_driver
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$index"]
  lassign [$previous_inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  puts "scan: chain $index, [llength $flops] flops, $root"
  incr index
}
puts "scan: $flop_total flops on $index chains, $lockups lock-up latches"
