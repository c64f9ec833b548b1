# pin edges: stream and reconstruction west above the macro row, entropy coder east,
# register interface, clocks, resets and scan north; the register interface sits over the
# register file in the north-east and the clocks in the middle of the north edge, where
# the clock gates start
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west_edge [format "left:%.3f-%.3f" [expr {$row_top + 2.0}] [expr {$die_top - 2.0}]]
set_io_pin_constraint -pin_names [port_names {in_* rec_*}] -region $west_edge
set_io_pin_constraint -pin_names [port_names {ec_*}] -region right:*
proc north {from to} {
  return [format "top:%.3f-%.3f" [expr {$from * $::die_right}] [expr {$to * $::die_right}]]
}
set register_ports [port_names {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not $register_ports axi_rst_n] -region [north 0.78 0.98]
set_io_pin_constraint -pin_names {clk axi_clk rst_n axi_rst_n} -region [north 0.46 0.54]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [north 0.16 0.44]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2.0
