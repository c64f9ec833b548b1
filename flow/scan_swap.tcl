# every plain rising-edge flop but the reset synchronizers becomes its scan twin of the same
# drive and threshold; ASAP7 has SDFH with QN only, which matches DFFHQN
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create [ord::get_db_block] scan_en]
  [[ord::get_db_block] findBTerm scan_en] connect $scan_enable_net
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync* $name]} {
    continue
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDFHx${size}_$suffix] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan: $swapped flops swapped"
