Release 1.0
===========

Release 1.0 is the layout of the RTL of commit 427c500 with the frozen
outline (commit 85dcf3e) and the stacked power grid (commit 5b5f328),
with its hand-off views committed in ``views/``. ``make release`` runs the
whole flow to GDS, the hand-off views, the whole sign-off, the project's own
checks, the model check and the sign-off command's release bars.

Run release-main
----------------

``make release`` in the working checkout, with the stages already built from
the same sources, took 17 min 53 s on 15 cores (the sign-off's power check
for the power report, the whole sign-off, the own checks, the model check
and the release bars). Every part passed.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  drc          3 of 3 items passed, 353 s
         note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 421 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 92 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels
   scan_shift: pass
   reset_xcheck: pass
   idle_power: idle 0.591 mW, sustained 15.541 mW, ratio 3.8% (limit 15%)
   vt_mix: pass (SLVT at most 25%, RVT at least 35%)
   model-check: PASS, every boundary port within the bounds
   PASS  faults       7 of 7 items passed, 104 s          (--release)
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels

==============================  ===========================================
figure                          release 1.0
==============================  ===========================================
setup slack, func SS            +30.0 ps
hold slack, func FF / SS        +10.7 ps / +36.4 ps
shift mode setup / hold         +733 ps / +10.7 ps
block interval, worst latency   8 cycles, 41 cycles (39 for an isolated
                                block)
die area (goal at most 19130)   19,126 um2, 174.906 x 109.350 um
static drop VDD / VSS           2.32% / 2.79%
cells                           34,006 after synthesis, 38,270 placed,
                                5,717 um2
Vt mix                          RVT 91.5%, LVT 8.5%, SLVT 0%
power at TT, workload           53.6 mW (sign-off, 21 mW of it the fixed
                                SRAM share)
idle standard-cell power        0.591 mW against 15.541 mW, 3.8%
model check, worst difference   -1.98 ps at SS, -1.51 ps at FF (bounds
                                +2 / -5 ps)
==============================  ===========================================

View checksums
--------------

The build products of ``make views`` are not committed. Their SHA-256 sums
on this run, and those of the final DEF, are:

.. code-block:: text

   ab184717e8d928a0c21769216df7287fc2a128019756e58a669bac179eda59e9  txd.gds
   547a3478652178858d1b1c497819a4ad29d46f8850ce3ea18198881063a858e6  txd.v
   5761d0ed9a2bd2a1c8798d7c87538e8b23da934aaa631cc45eec18cee23a142c  txd.spef
   1aba0fb14c0fe663674422cb954f91c01214d42c0a702f2d852c46a0fbe805c7  txd.def (final stage)

The committed text views in ``views/`` are compared with each build by the
sign-off command's rebuilt check (11 of 11 equal).

A whole run with ``--record`` on the same layout (8 min 28 s) passed again
and wrote the figures above into ``runs/signoff.csv``, which every later run
is held to within 2%.

Run release-clean
-----------------

A clean clone of commit 4739e15, with an empty build folder, ran
``make release`` from synthesis to the release bars in 26 min 29 s and
passed every part: the whole sign-off (SIGNOFF PASS, 31 checks, record
21 of 21), the own checks, the model check and the release bars (SIGNOFF
PASS, faults 7 of 7). Its final DEF, GDS, netlist and SPEF have the SHA-256
sums given above, byte for byte, and all eleven views it built equal the
committed ones. The GDS is reproducible because the merge writes no time
stamps. Release 1.0 is therefore commit 4739e15. Later commits change only
documents and run records.

Figures of the release layout
-----------------------------

The figures below were read from the build folder of run release-main: the
flow's reports of each stage, the read-back of ``make views``, the model
check, the sign-off report and the logs of the planted faults. Run
release-clean built the same final DEF, so they hold for its layout too.
The unit sizes come from ``make unit-sizes`` on the same RTL (commit 427c500),
run in the same build folder before the release build.

Size and stages
~~~~~~~~~~~~~~~

Synthesis gave 34,006 cells with 6,674 registers. The sign-off's size check
counts 33,999, and 33,942 without buffers and ties. The floorplan took
5,318.8 um2 of cells, with every flop at the size of its scan twin, and
4,213.4 um2 of macros into the frozen core:

.. code-block:: text

   floorplan: frozen core 170.586 x 107.190 um, die 174.906 x 109.350 um, starting utilization 52.1%

==========  ======  =========  =========  ============  ===========
stage       cells   cell area  setup, SS  hold, FF      utilization
==========  ======  =========  =========  ============  ===========
placement   35,747  5,474 um2  +13.9 ps   ideal clocks  53.0%
clock tree  37,431  5,642 um2  +28.1 ps   +12.0 ps      53.9%
routing     38,270  5,717 um2  +25.3 ps   +10.8 ps      54.3%
final       38,270  5,717 um2  +25.3 ps   +10.8 ps      54.3%
==========  ======  =========  =========  ============  ===========

The slacks in this table are the flow's own. Utilization counts cells and
macros over the core, as the floorplan does.

Each unit synthesized alone without constraints gave:

.. code-block:: text

   unit: txd_input 3333 cells, 995 registers
   unit: txd_dct_lane 9565 cells, 1672 registers
   unit: txd_idtx_lane 5418 cells, 1130 registers
   unit: txd_wht_lane 1248 cells, 156 registers
   unit: txd_select 3542 cells, 790 registers
   unit: txd_output 4190 cells, 1042 registers
   unit: txd_regs 536 cells, 98 registers
   unit: txd_rate_table 1315 cells, 257 registers

Clock tree
~~~~~~~~~~

The tree step found axi_clk early and added two delay cells at its pin:

.. code-block:: text

   clock tree: mean arrival of clk less axi_clk 41.3 ps slow, 25.5 ps fast
   clock tree: delay cells on axi_clk {axi_clk_balance2310 BUFx2_ASAP7_75t_L, axi_clk_balance2311 BUFx6f_ASAP7_75t_L}, gap now -2.5 ps slow, 1.4 ps fast

The trees have 292 buffers (115 BUFx12f, 166 BUFx8 and 11 BUFx4). Hold repair
added 1,345 buffers after the tree and 839 after global routing. The final
stage, on the router's extraction, reported:

.. code-block:: text

   clk slow registers 5801 mean 206.1 ps min 196.9 max 212.2 largest offset 9.2
   clk fast registers 5801 mean 115.9 ps min 109.6 max 123.9 largest offset 8.0
   axi_clk slow registers 873 mean 207.8 ps min 203.8 max 209.3 largest offset 4.0
   axi_clk fast registers 873 mean 114.1 ps min 111.0 max 116.4 largest offset 3.1
   u_inbuf0.u_macro slow clk pin 210.2 ps
   u_lvl_idtx.u_macro slow clk pin 205.0 ps
   u_inbuf0.u_macro fast clk pin 123.9 ps
   u_lvl_idtx.u_macro fast clk pin 118.0 ps
   largest clock pin slew 44.4 ps at u_select.idtx_product[15]$_DFFE_PP_/CLK

The clk counts include the seven SRAM clock pins, whose arrivals lie between
the two macros shown. The clock pins are at x = 80.46 um (clk) and
x = 94.38 um (axi_clk) on the north edge. The gates, with their sites in the
final DEF, the registers behind them and the arrival at their clock pin at
SS:

=========================  ==============  =========  ==============
gate                       site, um        registers  arrival at SS
=========================  ==============  =========  ==============
u_gate_input.u_icg         34.8, 69.9      825        86.4 ps
u_gate_dct.u_icg           78.6, 75.6      1,672      56.1 ps
u_gate_idtx.u_icg          78.3, 76.1      1,130      56.1 ps
u_gate_wht.u_icg           80.0, 75.6      156        107.6 ps
u_gate_select.u_icg        82.0, 76.1      790        55.9 ps
u_gate_output.u_icg        129.0, 46.7     1,042      56.9 ps
u_gate_regs.u_icg          144.8, 106.4    94         118.4 ps
u_rate_dct.u_gate.u_icg    144.7, 99.4     256        108.1 ps
u_rate_idtx.u_gate.u_icg   117.3, 101.0    256        109.4 ps
u_rate_wht.u_gate.u_icg    144.6, 99.6     256        89.5 ps
=========================  ==============  =========  ==============

179 clk registers and 11 axi_clk registers hang on the root trees.

The sign-off's clocks check gave a clock latency of 209.7 ps at SS (axi_clk,
208.2 ps for clk), 16.3 ps of clock skew, 9.5 ps of port register skew at SS
(limit 50 ps) and 32.3 ps of clock slew at TT (limit 60 ps).

Hand-off views
~~~~~~~~~~~~~~

The read-back of ``make views`` passed. Some of its lines:

.. code-block:: text

   views: build/txd/views/txd.gds reads with top cell txd, 223 cells, 41 layers, box 0.000 -0.046 174.906 109.350 um
   views: txd.v links, 38277 instances, 403 ports
   views: txd.lef has 403 signal pins as the netlist's ports, and supply pins VDD VSS
   views: txd_ss.lib has 782 arcs: 308 Reg Clk to Q, 232 hold, 234 setup, 2 width, 2 period, 2 min clock tree path, 2 max clock tree path
   views: txd_func.sdc and txd.spef on txd.v at SS: setup_wns_ps 25.3, layout 24.8, not compared
   views: txd_func.sdc and txd.spef on txd.v at SS: setup_wns_ps 24.8, layout 24.8
   views: txd_func.sdc and txd.spef on txd.v at SS: hold_wns_ps 36.9, layout 36.9
   views: txd.spef: 20 unannotated drivers, 0 of them on a loaded net, 0 partly annotated
   views: txd_shift_ss.lib has 798 arcs: 324 Reg Clk to Q, 232 hold, 234 setup, 2 width, 2 period, 2 min clock tree path, 2 max clock tree path
   views: txd_shift.sdc and txd.spef on txd.v at SS: setup_wns_ps 734.7, layout 734.7
   views: scan_in[0]: setup and hold from axi_clk (10000 ps) in txd_shift_ss.lib, txd_shift_ff.lib
   views: scan_out[0]: Reg Clk to Q from axi_clk (10000 ps) in txd_shift_ss.lib, txd_shift_ff.lib

The first of the two setup lines is that of OpenROAD, whose slack is only
held to be met. The power report, the scan description and the other text views are
the committed ones of this release.

Model check
~~~~~~~~~~~

``make model-check`` passed:

.. code-block:: text

   790 boundary ports; the model's setup and hold slack of each may lie up to 2.0 ps above and 5.0 ps below flat timing

   mode   corner  setup model  setup flat  hold model  hold flat  largest model - flat         untimed  seconds model / flat
   func   ss      339.1        338.0       39.1        38.2       -1.98 u_a/ec_data[43] setup  52       0.3 / 1.2
   func   ff      660.7        659.8       4.6         3.7        -1.51 u_a/ec_type[0] setup   52       0.2 / 1.4
   shift  ss      8946.1       8946.3      39.1        38.2       -1.98 u_a/ec_data[60] setup  20       0.3 / 1.6
   shift  ff      9462.3       9462.4      4.6         3.7        -1.51 u_a/ec_type[0] setup   20       0.3 / 1.6

   mode   corner  worst boundary port                            clk - axi_clk at u_a / u_b  whole top, flat
   func   ss      setup u_a/in_valid, hold u_a/ec_data[56]       +9.9 / +9.9 ps              setup 25.3, hold 36.9 ps
   func   ff      setup u_a/in_valid, hold u_a/ec_data[56]       +4.3 / +4.3 ps              setup 396.2, hold 3.7 ps
   shift  ss      setup u_a/axi_araddr[5], hold u_a/ec_data[56]  +3.2 / +3.2 ps              setup 8946.3, hold 36.9 ps
   shift  ff      setup u_a/axi_araddr[5], hold u_a/ec_data[56]  +1.2 / +1.2 ps              setup 9461.5, hold 3.7 ps

   model-check: PASS, every boundary port within the bounds

From the slack of each port in the same run, model less flat, in ps over both
modes:

=========================  ================  ================
ports and check            SS                FF
=========================  ================  ================
inputs, setup              -0.54 to +1.15    -0.25 to +0.90
inputs, hold               -1.39 to +0.21    -1.11 to +0.10
outputs, setup             -1.98 to -0.23    -1.51 to -0.14
outputs, hold              -0.21 to +0.98    -0.08 to +0.93
scan links, setup          -0.41 to +0.17    -0.51 to +0.06
scan links, hold           -0.98 to -0.35    -0.59 to -0.19
=========================  ================  ================

ec_ready hold lies 1.26 ps below flat timing at SS and 0.94 ps at FF. The scan
links from u_a to u_b have at least 9,459.2 ps of setup slack at SS and
266.5 ps (SS) and 116.9 ps (FF) of hold slack in the models.

Sign-off report
~~~~~~~~~~~~~~~

Lines of the sign-off report of run release-main that the documents quote:

.. code-block:: text

   pass all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   pass control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pass lines : 100 % (at least 90), 930 of 930 covered
   pass branches : 100 % (at least 90), 464 of 464 covered
   note: not a full proof: 596 of 20615 compare points rest on 20000 random cycles (u_dct.u_dequant.product_high[0][10], ...)
   pass output_setup/func/SS : 0.059458 ns (at least 0), u_rst_sync_axi.sync_stage3$_DFF_P_/QN to in_ready
   pass SS : 0 of 41316 loaded nets have no or partial parasitics (unrouted or open?)
   pass top_layer : 0 nets above M7

The routing figures give no signal wire on M1 (233,296 um in all, from
44,862 um on M2 to 8,569 um on M7). The next output path at SS, from
u_rst_sync_core.sync_stage3 to rec_valid, has +73.7 ps. The power check
splits its 53.558 mW into 41.005 mW of macros, 2.839 mW of clock network,
6.337 mW of sequential and 3.377 mW of combinational cells, over the whole
workload run of 2,446.5 ns.

Planted faults
~~~~~~~~~~~~~~

The release bars of run release-main planted seven faults, and each check
failed with these lines:

.. code-block:: text

   scan_shift: chain 6: passes through AO32x1_ASAP7_75t_R _63202_, after 497 flops traced back from scan_out[6]
   scan_shift: 330 of 6661 scan flops are on no chain
   scan_shift: chain 6: no delay repeats the input; closest is 764 cycles with 6600 wrong or unknown
   reset_xcheck: rec_valid unknown in 197 cycles, from cycle 3 after release
   idle_power: idle 3.170 mW, sustained 15.541 mW, ratio 20.4% (limit 15%)
   vt_mix: SLVT 30.0% is over 25%
   FAIL  pins on their edges: west 201, east 74, north 128; off: ec_valid (east)
   check_floorplan: 1 of 46 checks failed
   MISMATCH func ss u_a/in_desc[66] setup: timed in the flat run, missing from the model run
   views: unannotated driver on a loaded net: u_output.beat_tag\[0\]\[0\]$_DFFE_PP_/QN (3 loads)

The SLVT fault swapped 11,482 of the 38,270 cells.
