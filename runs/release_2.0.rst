Release 2.0
===========

Release 2.0 is the block on the chip's second base layers, laid out anew by
its own flow from its own synthesis. It keeps the function, interface,
outline, pin edges and targets of release 1.2, and sets the version byte to
0x20 (base-layer stepping 2, metal stepping 0; Interface chapter, Registers).
Its changes are those that a metal-only stepping of 1.1 could not make and
the findings H16 to H23 of the release 1.2 review, with H12 from the release
1.1 review (Design review chapter):

- each version bit has a tie structure of its own (a TIEHI, a TIELO and a
  buffer), so that a later metal-only stepping flips any bit by one pin move
- the testbench compares every output four-state (H18), and each SRAM
  wrapper asserts on the ungated clock that read data follows a read edge
  that its clock gate passed (H19)
- a production spare set in the base (H12): spare flops on each unit's
  free-running clock with a reset gate and on the scan chains, a spare clock
  gate in each gated unit and on clk and axi_clk, and the gate mix of 1.2
- placement guides with the DCT_DCT lane in one band above the macro row
  (H22; runs/floorplan_2.0.rst) and 25 ps of hold margin on the scan inputs
  in the flow's repair (H23)
- a metal-only stepping flow for this checkout's own layout, tried on the
  2.0 layout by flipping all eight version bits (runs/trial_stepping_2.0.rst)

The test cases are those of the lock. The testbench changed for the
four-state compares and the planted unknown outputs (949a631), the version
value (3ebb73c) and the expected-version plusarg of the trial stepping
(6dfec76).

Run release-2.0-main
--------------------

In the working checkout at commit 4112af0, ``make signoff`` built the flow
from synthesis to GDS and the views, and the whole sign-off then ran with
``--record``:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 1328 s
   SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, levels, record

A run of the same layout without ``--record`` before it had passed the
record check against release 1.2's figures (21 of 21 within 2%) and failed
only ``rebuilt``, because the views had not yet been committed. The own
checks then passed (``own checks passed``: scan shift, reset from unknown
state, idle power, Vt mix, spare cells, SRAM reads on the netlist and the
SRAM read-check plants), and so did the model check (``model-check: PASS``,
worst port -0.73 ps against flat timing at func SS, ``u_a/axi_bready``).

Release 1.2 against 2.0
-----------------------

1.2 figures from run release-1.2-clean, 2.0 figures from run
release-2.0-main (sign-off's report, the power report of the views, the
clock margin run, the Vt report):

==========================================  ==================  ==================
figure                                      1.2                 2.0
==========================================  ==================  ==================
setup, func SS                              +36.0 ps            +48.5 ps
hold, func FF / SS                          +11.9 / +39.2 ps    +11.6 / +32.0 ps
setup, shift SS                             +737.7 ps           +734.3 ps
hold, shift FF / SS                         +11.9 / +39.2 ps    +11.6 / +32.0 ps
setup, func TT / FF                         +200.3 / +285.3 ps  +201.5 / +268.4 ps
power at sign-off's corner (workload)       44.050 mW           44.273 mW
sustained power at TT, whole / cells        29.555 / 15.561 mW  29.779 / 15.784 mW
idle power at TT, whole                     1.401 mW, 4.7%      1.598 mW, 5.4%
idle power at TT, standard cells            0.499 mW, 3.2%      0.696 mW, 4.4%
static drop R0, VDD / VSS                   1.90 / 2.12%        1.90 / 2.11%
cells after synthesis (sign-off's count)    34,529              34,416
placed cells                                38,879              39,263
cell area                                   5,792 um2           5,830 um2
Vt mix RVT / LVT / SLVT                     92.0 / 8.0 / 0%     91.3 / 8.7 / 0%
wire length                                 252,345 um          254,560 um
clock pin margin at FF, axi_clk late        43.0 ps inside,     41.8 ps inside,
                                            36.2 ps with ports  41.8 ps with ports
clock pin margin at FF, clk late            44.9 / 44.9 ps      53.8 / 53.8 ps
latency, worst of all runs                  41 cycles           41 cycles
model check, worst port                     -1.46 ps            -0.73 ps
==========================================  ==================  ==================

Figures that moved against 1.2, with their paths:

- Hold at FF lost 0.3 ps. The worst hold path is now a scan path,
  ``u_input.receive_row[0][13]`` to the SI pin of
  ``u_input.active_row[1][29]``, against ``axi_wdata[21]`` to
  ``u_regs.tbl_wr_data[21]`` in 1.2. The chains were stitched anew with the
  spare flops on them, so this link is new; its 0.3 ps were not traced
  further.
- Hold at SS lost 7.2 ps, to +32.0 ps on ``u_select.spare_flop_1`` to the SI
  pin of ``u_select.ring_word[2][6]``, a scan link that the spare flops
  brought. SS hold is not the binding corner.
- Setup in shift lost 3.4 ps on the same path as in 1.2, ``rst_n`` to
  ``u_rst_sync_core.sync_stage1``; the reset pin's buffer and the
  synchronizer were placed anew.
- Setup at FF lost 16.9 ps. The worst FF setup path is now an output path,
  ``u_rst_sync_axi.sync_stage3`` to ``in_ready``, against ``in_valid`` to
  ``u_input.ready_q`` in 1.2; the cause was not traced, and FF setup is not
  the binding corner.
- Idle power rose by 0.197 mW, all of it in standard cells: 0.131 mW in the
  clock network (the free-running branches to the spare flops and spare
  clock gates of every unit, 18 more clock buffers) and 0.066 mW in
  registers (the 60 spare flops and 12 spare clock gates on free-running
  clocks). That is the cost of finding H12's spare kinds; both shares stay
  far below the 15% limit.
- The RVT share fell by 0.7 points: the leakage step returned 5,079 of
  8,221 candidates from LVT to RVT, on a layout whose repair used LVT on
  more cells. The cause was not traced further.
- Wire length rose by 0.9%, of which 0.5% comes from the band placement
  (IDTX reaching its macros across the DCT_DCT band; runs/floorplan_2.0.rst,
  measured before the spare set and version ties); the rest was not traced.
- The clock pin margin with axi_clk late lost 1.2 ps inside the block, on
  the hold path ``u_select.count_dct[10]`` to ``u_regs.read_data[10]``, and
  the ports no longer set it (H23). With clk late it gained 8.9 ps.

Clock pin margin
----------------

``make clock-margin`` on the 2.0 layout, one session per mode and corner
(build/txd/clock_margin/margin.rpt):

.. code-block:: text

   paths   late pin  largest passing skew  mode and corner    first path to fail  startpoint                            endpoint
   inside  axi_clk   41.8 ps               func ff, shift ff  hold                u_select.count_dct[10]$_DFFE_PP_/QN   u_regs.read_data[10]$_DFFE_PP_/D
   inside  clk       53.8 ps               func ff, shift ff  hold                u_rate_dct.entry[27][4]$_DFFE_PP_/QN  u_dct.u_quant.cost[1][4]$_DFF_P_/D
   all     axi_clk   41.8 ps               func ff, shift ff  hold                u_select.count_dct[10]$_DFFE_PP_/QN   u_regs.read_data[10]$_DFFE_PP_/D
   all     clk       53.8 ps               func ff, shift ff  hold                u_rate_dct.entry[27][4]$_DFFE_PP_/QN  u_dct.u_quant.cost[1][4]$_DFF_P_/D

At SS: 103.9 ps (axi_clk late) and 123.9 ps (clk late) inside the block;
with the ports 90.8 ps in the functional mode (setup,
``u_regs.table_request`` to ``in_ready``) and 103.9 ps in shift.

Other reports
-------------

SRAM hold at FF (``make macro-hold``, an estimate from the typical-only SRAM
views): worst +25.0 ps at ``u_lvl_idtx.u_macro`` (1.2: +20.7 ps).
Rate-table lookups (``make rate-lookup``): the IDTX and WHT tables lie 30.7
and 40.8 um from their lanes' named cells, and the worst lookups pass with
+46.1 ps (IDTX) and +45.5 ps (WHT) at SS. The gate-enable paths (``make
gate-enables``) have at least +74.7 ps.

Spare set
---------

The rule of the Floorplan chapter (Spare cells) gives each unit
max(2, round(0.01 N / 16)) groups for its N cells at placement. On the 2.0
placement (``build/txd/place/spares.txt``) the groups per unit equal the
chapter's table: u_dct 7 (11,293 cells), u_idtx 4 (6,120), u_input,
u_select and u_output 3 each, u_wht, u_regs and the three rate tables 2 each,
30 groups in all. By kind:

=============================  =====  ============================================
kind                           count  clock
=============================  =====  ============================================
NAND2x1, NOR2x1                120    -
                               each
INVx2                          90     -
BUFx2                          60     -
AO22x1 (mux)                   30     -
SDFHx1 spare flop, on a chain  60     clk (44) or axi_clk (16), free-running
AND2x2 reset gate on its D     60     -
ICGx2 spare clock gate         12     one in each of the ten units, one on clk,
                                      one on axi_clk
TIELOx1 / TIEHIx1              62     -
=============================  =====  ============================================

None of them was used by this release. ``make check-spares`` and the planted
fault ``spares_misconnected`` (one NAND, one flop, one reset gate and one
clock gate of u_dct misconnected) cover every kind.
