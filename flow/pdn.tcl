# rails on M1 and M2, mesh on M8 and M9, M4 supply stripes of the SRAMs joined to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M9 pitch is a quarter of the step between macro channels, with one pair centred in
# every channel; at a third the narrow 256x32 macros would miss one net of their pair
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set edges [lsort -real -index 0 $edges]
set channel_centres {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > 1.0} {
    lappend channel_centres [expr {([lindex $right 0] + [lindex $left 1]) / 2.0}]
  }
}
set m9_pitch [expr {([lindex $channel_centres end] - [lindex $channel_centres 0]) / (4.0 * ([llength $channel_centres] - 1))}]
set m9_pitch [expr {round($m9_pitch / 0.08) * 0.08}]
set pair_half [expr {$strap_width + $strap_spacing / 2.0}]
set first_centre [expr {[lindex $channel_centres 0] - $core_left}]
while {$first_centre - $m9_pitch > $pair_half + 0.5} {
  set first_centre [expr {$first_centre - $m9_pitch}]
}
set m9_offset [expr {$first_centre - $pair_half}]
puts [format "power grid: M9 pitch %.3f um, offset %.3f um, channels at %s" $m9_pitch $m9_offset $channel_centres]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M8 runs parallel to the rails, so its straps are narrow and lie midway between two rails,
# clear of the stacks that rise from the rails to M9
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {2 * $row_height - $m8_width}] -pitch $m8_pitch \
  -offset [expr {$row_height / 2.0 - $m8_width / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

pdngen
