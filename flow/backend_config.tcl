# clock tree
set clock_vt L
set clock_root_buffer BUFx12f_ASAP7_75t_$clock_vt
set clock_input_buffer BUFx12f_ASAP7_75t_$clock_vt
set clock_input_sizes [lmap size {16f 12f 10 8 6f 5 4 3} { string cat BUFx${size}_ASAP7_75t_$clock_vt }]
set clock_buffers [list BUFx12f_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx4_ASAP7_75t_$clock_vt]
set clock_wire_layer M5
set clock_max_slew 45
set clock_max_skew 30
set clock_buffer_distance 60
set balance_cells [lmap size {4 2 3 5 6f 8} { string cat BUFx${size}_ASAP7_75t_$clock_vt }]
set balance_tolerance 3.0
set balance_max_cells 8

# repair after the tree, in ps
set setup_margin 30
set hold_margin 12

# routing
set route_adjustments {M2-M7 0.0}

# a metal-only change routes its nets on the lowest layers that reach
set eco_signal_layers M2-M3
set route_setup_limit 20
set route_hold_limit 5

# Repair on extracted wires aims at 40 ps of setup and 10 ps of hold. With 5 ps of each the 4.0
# layout signed off at +32.7 and +7.9 ps, under release 3.1's +38.7 and +10.5 ps, for 0.04 mW less.
set routed_setup_margin 40
set routed_hold_margin 10

# filler, one pair per threshold because a filler must match the implant of its neighbours
set filler_masters {}
foreach vt $layout_vts {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
