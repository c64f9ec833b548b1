set design_top txd

if {![info exists ::env(KIT_DIR)]} {
  error "config: KIT_DIR is not set; run the flow through make, whose tool layer sets it"
}
set platform_dir $::env(KIT_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# libraries
proc corner_libs {corner vts} {
  set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach vt $vts {
    dict for {group stamp} $stamps {
      set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$stamp.lib
      if {[file exists $::lib_dir/$name.gz]} {
        lappend files $::lib_dir/$name.gz
      } else {
        lappend files $::lib_dir/$name
      }
    }
  }
  return $files
}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# synthesis
# all three thresholds: at 833 ps synthesis with RVT and LVT alone left the routed block 6 ps short at SS,
# and leakage recovery after routing returns to RVT what slack allows
set synth_vts {R L SL}
set synth_libs [concat [corner_libs SS $synth_vts] $macro_libs]
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DLL* DHL*}

# layout libraries, the thresholds of synthesis
set layout_vts $synth_vts
set slow_libs [concat [corner_libs SS $layout_vts] $macro_libs]
set fast_libs [concat [corner_libs FF $layout_vts] $macro_libs]
set cell_lefs [lmap vt $layout_vts { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# floorplan
set core_utilization 0.63
set die_aspect 1.6
set core_margin 2.16

# Outline of the fourth base layers, the largest 1.6:1 die of whole rows and sites within the
# 16,000 um2 limit; at the 63% that placement and routing were seen to support it holds the cells
# and macros of the synthesis with a little to spare (Floorplan chapter, Outline).
set core_frozen {155.520 97.740}

# The die is 100 um high, the north margin 2.26 um. The chip's bump array has a 50 um pitch, and
# a copy flipped north to south with the array moved 25 um north has its bump rows on the
# block's north edge and middle; at 99.9 um the row that would lie on the south edge, over the
# SRAMs, falls 0.1 um outside the block, and the drop there was 3.9% (Integration notes, Supply).
set die_height_least 100.0
set site_width 0.054
set row_height 0.27
set macro_order {u_inbuf0 u_inbuf1 u_rec_idtx u_rec_dct u_lvl_wht u_lvl_idtx u_lvl_dct}
set macro_orient {MY R0 MY R0 MY R0 MY}
set macro_channel 12.0
set macro_halo 1.08
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
set pin_hor_layer M4
set pin_ver_layer M5
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set m9_strap_width 0.66
set m8_strap_width 0.40

# scan
set scan_chains 8
set scan_balance 0.10
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set reset_buffer BUFx4f_ASAP7_75t_L

# placement
set place_density 0.58

# spare cells
# A group holds the mix below (kind, cell, count, level its inputs are tied to) and a TIELO and a
# TIEHI of its own. The library has no 2:1 mux, and AO22 with a spare inverter on the select stands in.
set spare_mix {
  nand NAND2x1_ASAP7_75t_R 4 high
  nor  NOR2x1_ASAP7_75t_R  4 low
  inv  INVx2_ASAP7_75t_R   3 low
  buf  BUFx2_ASAP7_75t_R   2 low
  mux  AO22x1_ASAP7_75t_R  1 low
  flop SDFHx1_ASAP7_75t_R  2 low
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_reset_gate AND2x2_ASAP7_75t_R
set spare_reset_inverter INVx2_ASAP7_75t_R
set spare_clock_gate ICGx2_ASAP7_75t_R

# nets of the spares in each clock domain: the clock port, the reset synchronizer's last stage,
# whose QN is high in reset, and the test enable
set spare_clocks {
  clk     {reset {u_rst_sync_core.sync_stage3$_DFF_P_ QN} scan_enable scan_en}
  axi_clk {reset {u_rst_sync_axi.sync_stage3$_DFF_P_ QN} scan_enable scan_en}
}

# groups and clock domain of each unit; the groups are those of release 2.0, about 1% of the
# unit's cells in gates of the mix and at least two
set spare_units {
  u_input     3 clk
  u_dct       7 clk
  u_idtx      4 clk
  u_wht       2 clk
  u_select    3 clk
  u_output    3 clk
  u_regs      2 axi_clk
  u_rate_dct  2 axi_clk
  u_rate_idtx 2 axi_clk
  u_rate_wht  2 axi_clk
}

# version byte: a TIEHI, a TIELO and the buffer that reads one of them for each bit, placed side by
# side. The spare check holds each tie's output within version_tie_reach of the buffer's input, ten
# track pitches, so that a stepping's pin move is a short M2 route in the buffer's row.
set version_bits 8
set version_tie {u_regs.g_version[%d].u_tie}
set version_tie_reach 0.36
