# rails on M1 and M2, a mesh of M8 and M9 reached through narrow M7 straps, and the M4
# supply stripes of the SRAMs stacked to M7 straps of their own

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

# the rails cannot be stacked through M8 straps, which run parallel to them, so their
# stacks end on narrow M7 straps every 2.32 um, which keeps every point of a rail near a
# stack, and M8 joins M7 and M9 wherever they cross
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m9_pitch / 4.0 - $m7_width}] \
  -pitch [expr {$m9_pitch / 2.0}] -offset [expr {$m9_offset + ($strap_width - $m7_width) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}

# stacks of one row of cuts, so that their pads stay within the deck's widest horizontal
# metal on M5; the cut pitch keeps V6 and V8 cuts apart
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114 -max_rows 1 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M7 -width $m7_sram_width -spacing $m7_sram_spacing -pitch $m7_sram_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.114 -max_rows 1 -max_columns 4
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.114

pdngen
