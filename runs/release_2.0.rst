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

Run release-2.0-clean
---------------------

A clean clone of commit c4f4108 with an empty build folder ran ``make
release`` in 42 min 47 s (on a machine shared with other runs): the flow from
synthesis to GDS, the views, the whole sign-off, the own checks, the model
check and the release bars.

.. code-block:: text

   PASS  faults       9 of 9 items passed, 390 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels
   own checks passed
   model-check: PASS, every boundary port within the bounds
   PASS  faults       10 of 10 items passed, 390 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels

The first verdict is the whole run, the second the release bars
(``--release``), which also planted the clock gate fault of the idle power
check. Its files equal those of run release-2.0-main byte for byte, and so
do the eleven committed views:

======================  ================================================================
file                    SHA-256
======================  ================================================================
final/txd.def           4a5730739a1d0a2c1687debf7b0c8c46fd35fa04fad87a9261cebb0e43a193e3
final/txd.gds           fdc8040c99136abbfabf834098f677633a2d46a67150b962e9c513dbbd5a08f1
final/txd.v             c189b797669b0a615487152a87057f80213be3669001ce6f7b018de8396bdc2e
final/txd.spef          b0480ba9296433b210946bfb0e56384de363e7a014aa8305bf5b380938c7c4d8
======================  ================================================================

The hand-off netlist and SPEF in the views equal ``final/txd.v`` and
``final/txd.spef``. Later commits change documents and run records only.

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
- The abstract keeps the outline and the supply straps of release 1.2, and
  its signal pins lie on the same edges and layers, but the pins of the
  entropy-coder and stream groups moved along their edges with the new
  placement.
- The clock pin margin with axi_clk late lost 1.2 ps inside the block, on
  the hold path ``u_select.count_dct[10]`` to ``u_regs.read_data[10]``, and
  the ports no longer set it (H23). With clk late it gained 8.9 ps.

Slack by kind of path, 1.2 against 2.0
--------------------------------------

``make path-kinds`` (``scripts/path_kinds.tcl``) timed the final netlist and
SPEF of each release with the functional constraints at ``clk_period`` 1000
and the shift constraints, at SS, TT and FF, one timer session for each mode
and corner (runs paths-1.2 and paths-2.0). At 1,000 ps these constraints
equal those of both release commits. A path is a register path when it
starts at a register or SRAM macro and ends at a register, macro pin or
clock gate, an input path when it starts at an input port and an output path
when it ends at an output port. Every endpoint takes its worst path from the registers
and its worst from the inputs, so that no kind hides another at a shared
endpoint. No path runs from an input to an output in either release, no
endpoint fails in either, and the SPEF of each leaves no loaded net
unannotated.

Worst setup slack by kind, in ps:

===========  ==========  ==========  =========  =========  ==========  ==========
mode,        register    register    input      input      output      output
corner       1.2         2.0         1.2        2.0        1.2         2.0
===========  ==========  ==========  =========  =========  ==========  ==========
func, SS     +32.9       +43.4       +36.2      +48.8      +67.5       +70.6
func, TT     +315.3      +322.9      +196.2     +207.3     +199.8      +204.9
func, FF     +469.1      +473.9      +282.2     +293.3     +266.5      +273.5
shift, SS    +9,032.9    +9,043.4    +738.2     +735.3     +6,498.0    +6,470.6
shift, TT    +9,315.3    +9,322.9    +813.2     +810.5     +6,657.8    +6,636.9
shift, FF    +9,469.1    +9,473.9    +854.8     +853.0     +6,746.5    +6,730.4
===========  ==========  ==========  =========  =========  ==========  ==========

Worst hold slack by kind, in ps (the shift mode's figures equal the
functional ones in both releases):

===========  ==========  ==========  =========  =========  ==========  ==========
mode,        register    register    input      input      output      output
corner       1.2         2.0         1.2        2.0        1.2         2.0
===========  ==========  ==========  =========  =========  ==========  ==========
func, SS     +39.6       +28.7       +44.2      +45.1      +143.2      +146.9
func, TT     +25.4       +21.6       +21.9      +23.3      +93.0       +97.4
func, FF     +12.7       +12.1       +12.5      +14.9      +65.1       +65.9
===========  ==========  ==========  =========  =========  ==========  ==========

Every kind gained functional setup at every corner. Release 2.0 is worse
than 1.2 by more than 1 ps in three places, each read from the two paths in
the session reports (``build/path_kinds/<run>/<mode>_<corner>.rpt``):

- Register hold at SS and TT lost 10.9 and 3.9 ps, in both modes. The worst
  register hold path of 2.0 at both corners is the scan link from the spare
  flop ``u_select.spare_flop_1`` to the SI pin of
  ``u_select.ring_word[2][6]``, which 1.2 did not have. 1.2's were links
  inside the DCT_DCT lane (``u_dct.u_inv_row.even_product[0]`` to
  ``odd_major[0]`` at SS, ``u_dct.u_fwd.column_minor[0][0]`` to
  ``column_major[0][5]`` at TT), whose two clocks share u_dct's gated tree.
  The spare flop hangs on the free-running clk tree and the ring register on
  u_select's gated tree, so their clocks part at ``clkbuf_0_clk`` and the
  reconvergence credit falls from 28.5 to 8.9 ps at SS (24.0 to 6.0 ps at
  TT). At SS the smaller skew (33.9 against 37.5 ps) and the spare flop's
  slower QN (74.8 against 67.9 ps) give 10.6 ps of it back, and the SI hold
  time is 1.7 ps larger. At FF the same kind lost 0.6 ps, within the 1 ps
  rule, on ``u_input.receive_row[0][13]`` to
  ``u_input.active_row[1][29]/SI``.
- Input setup in shift lost 2.9, 2.7 and 1.8 ps at SS, TT and FF, on the
  same path in both releases, ``rst_n`` to ``u_rst_sync_core.sync_stage1``.
  The reset pin's input delay is given against the register clock pin with
  the mean arrival, and that arrival is 8.6, 6.6 and 4.8 ps later on 2.0
  (231.5 against 223.0 ps at SS). The path's own delay through
  ``rst_n_port_buffer`` is shorter by 2.9, 1.9 and 1.5 ps and the flop's
  setup time smaller by 2.8, 2.1 and 1.6 ps, which leaves the loss. The
  bound of ``set_max_delay -ignore_clock_latency`` thus still moves with the
  clock tree's mean arrival.
- Output setup in shift lost 27.5, 20.9 and 16.0 ps at SS, TT and FF. Both
  releases launch the worst output path from ``u_output.read_ptr[0]``, to
  ``ec_ctx[2]`` in 1.2 and to ``ec_data[7]`` (``ec_data[9]`` at FF) in 2.0.
  Port by port at func SS, ``ec_data[7]`` lost 45.5 ps (+116.1 to +70.6 ps)
  and ``ec_ctx[2]`` gained 18.0 ps (+98.0 to +116.0 ps). On ``ec_data[7]``,
  1.2's flop (SDFHx1) drove two loads and reached the decode through
  ``rebuffer1487`` and ``rebuffer2608``, then an AND2x2 and an INVx6 with 32
  loads. In 2.0 the flop is an SDFHx2 that drives nine loads (10.1 fF)
  itself, and its clock to QN takes 142.1 ps against 92.1 ps. An INVx3 with
  23 loads (117 ps slew) and an OR2x4 with 15 follow it. From the clock pin
  to the port the path takes 42.0 ps longer, and the launch clock arrives
  12.0 ps later through an added ``clkbuf_leaf_1_clk`` ahead of u_output's
  clock gate. The later mean clock arrival at the ports' reference pin gives
  8.6 ps back. TT and FF lose on the same paths in the same way. In the
  functional mode the same paths lost as much, but the functional output
  column shows a gain, because 1.2's worst output path there was
  ``rec_valid`` at SS (+67.5 ps, 500 ps budget) and ``in_ready`` at TT and
  FF, ahead of its ``ec_*`` paths (400 ps budget).

Against sign-off's report of run release-2.0-main, the figures differ by
the parasitics. Sign-off extracts a SPEF of its own: it reads the layout
from the final DEF, gives the cut layers resistances that the technology
LEF lacks (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9) and extracts
with the same rules. The same sessions on 2.0's netlist with sign-off's SPEF
in place of the flow's (run paths-2.0-signoff-spef) come within 0.3 ps of
every item of sign-off's slack check, each on sign-off's path. For each
item, in ps (hold in shift equals hold in func in all three columns):

==========================  =========  =========  =============
sign-off item               sign-off   flow SPEF  sign-off SPEF
==========================  =========  =========  =============
``setup/func/SS``           +48.50     +43.43     +48.50
``output_setup/func/SS``    +72.95     +70.57     +73.22
``hold/func/SS``            +32.00     +28.67     +32.00
``output_hold/func/SS``     +144.25    +146.88    +144.51
``setup/func/TT``           +212.03    +207.34    +211.92
``output_setup/func/TT``    +201.47    +204.94    +201.58
``hold/func/TT``            +23.06     +21.55     +23.06
``output_hold/func/TT``     +95.79     +97.38     +95.79
``setup/func/FF``           +296.80    +293.33    +296.84
``output_setup/func/FF``    +268.40    +273.54    +268.36
``hold/func/FF``            +11.58     +12.10     +11.58
``output_hold/func/FF``     +65.75     +65.91     +65.75
``setup/shift/SS``          +734.25    +735.30    +733.98
``output_setup/shift/SS``   +6,479.00  +6,470.57  +6,479.29
``setup/shift/TT``          +809.99    +810.53    +809.88
``output_setup/shift/TT``   +6,641.80  +6,636.89  +6,641.92
``setup/shift/FF``          +852.54    +853.01    +852.58
``output_setup/shift/FF``   +6,733.60  +6,730.45  +6,733.52
==========================  =========  =========  =============

With the flow's SPEF the figures move by -8.4 to +5.1 ps. Setup to
registers in func reads 3.5 to 5.1 ps less, output setup in shift 3.1 to
8.4 ps less and at func SS 2.4 ps less. Hold to registers reads 3.3 ps less
at SS, 1.5 ps less at TT and 0.5 ps more at FF. Output setup at func TT and
FF reads 3.5 and 5.1 ps more, output hold 0.2 to 2.6 ps more, and setup in
shift 0.5 to 1.1 ps more. The worst path changes at four items: register setup at SS (``u_dct.read_bank`` to
``u_dct.u_inv_col.column_even[0][11]`` against sign-off's
``u_dct.u_inv_row.even_now[0]`` to ``even_product[13]``), output setup at
SS (``ec_data[7]`` against ``rec_valid``) and FF (``u_regs.table_request``
against ``u_rst_sync_axi.sync_stage3``, both to ``in_ready``), and hold at
TT, where the flow's SPEF puts the spare flop's scan link (+21.6 ps) below
sign-off's ``axi_wdata[7]`` path. How much of each difference comes from
the via resistances and how much from the extraction itself was not split.
Neither was the residual of at most 0.3 ps with sign-off's SPEF. Sign-off
reads the layout database where this report reads the Verilog netlist, and
its copies of the sequential libraries drop the clock gates' ENA + SE
condition in both modes where this report drops it in shift only.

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
and 40.8 um from their lanes' cells, and the worst lookups pass with
+46.1 ps (IDTX) and +45.5 ps (WHT) at SS. The gate-enable paths (``make
gate-enables``) have at least +74.7 ps, into the u_lvl_wht gate from
``u_dct.step[15]`` through nine cells, against +274.7 ps from
``u_dct.step[9]`` in release 1.1.

The same rate-table report, run again later with the scripts of the release
commit on the final DEF and SPEF of run release-2.0-clean (equal to those of
run release-2.0-main), gave the DCT_DCT table too:

.. code-block:: text

   rate_lookup: u_rate_dct   u_dct      122.0   74.6         80.0   55.0       61.7     16  +435.9 ps; +206.4 ps
   rate_lookup: u_rate_idtx  u_idtx      80.9   84.5         53.0   87.2       30.7     16  +526.9 ps; +46.1 ps
   rate_lookup: u_rate_wht   u_wht      103.6   83.4         69.7   76.5       40.8     16  +432.3 ps; +45.5 ps

The columns are the centres of the table and the lane, their distance, the
lookup paths and the worst setup slack at SS from the table and from the
lane's own registers.

Drop at the bump alignments
---------------------------

``make ir-phases`` ran sign-off's ir check at the 14 alignments and
orientations (three lanes side by side on this layout,
``build/signoff/ir_phases.txt``). All pass; the worst is MX with VDD at
(25, 25):

.. code-block:: text

   mx              MX, VDD at (25, 25)              20/20          2.401  16.8    u_inbuf0.u_macro (10.52, 21.168)     1.983  13.9    u_rec_dct.u_macro (72.166, 20.784)
   mx_vss          MX, VSS at (25, 25)              20/20          2.017  14.1    u_rec_dct.u_macro (72.166, 21.168)   2.287  16.0    u_inbuf0.u_macro (10.52, 20.784)
   worst: mx VDD 2.401 % at u_inbuf0.u_macro (10.52, 21.168), 0.599 points under the limit of 3 %
   ir_phases: PASS

Release 2.0 keeps the supply straps of release 1.1, but its cells and their
power lie elsewhere, so every alignment was run again. Drop in % of the
supply, release 1.1 from run release-1.1-main, release 2.0 from run
release-2.0-main:

================================  ===========  ================  ================
alignment                         feed points  1.1, VDD / VSS    2.0, VDD / VSS
                                  VDD / VSS
================================  ===========  ================  ================
R0, VDD at (25, 25)               20 / 20      1.890 / 2.116%    1.897 / 2.109%
R0, VSS at (25, 25)               20 / 20      2.144 / 1.887%    2.138 / 1.894%
R0, VDD at (25, 25), +25 x        23 / 24      1.570 / 1.820%    1.585 / 1.819%
R0, VSS at (25, 25), +25 x        23 / 24      1.899 / 1.563%    1.897 / 1.579%
R0, VDD at (25, 25), +25 y        26 / 33      1.604 / 1.687%    1.612 / 1.688%
R0, VSS at (25, 25), +25 y        34 / 27      1.721 / 1.580%    1.722 / 1.588%
R0, VDD at (25, 25), +25 x +25 y  32 / 38      1.678 / 1.549%    1.681 / 1.554%
R0, VSS at (25, 25), +25 x +25 y  37 / 34      1.552 / 1.645%    1.557 / 1.649%
MX, VDD at (25, 25)               20 / 20      2.410 / 1.972%    2.401 / 1.983%
MX, VSS at (25, 25)               20 / 20      2.006 / 2.296%    2.017 / 2.287%
MY, VDD at (25, 25)               22 / 23      1.583 / 1.842%    1.599 / 1.841%
MY, VSS at (25, 25)               22 / 23      1.960 / 1.614%    1.958 / 1.630%
R180, VDD at (25, 25)             22 / 23      2.160 / 1.722%    2.161 / 1.735%
R180, VSS at (25, 25)             22 / 23      1.731 / 1.967%    1.745 / 1.968%
================================  ===========  ================  ================

Every figure of 2.0 is within 0.03 points of release 1.1's, and the worst
stays MX with VDD at (25, 25) at the supply pins of u_inbuf0.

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
clock gate of u_dct misconnected) cover every kind. The check also passed on
the release 1.2 layout with the 1.1 list and the 1.2 patch.

Before the release, one synthesis and floorplan were placed without spares,
with the set of 1.2 and with the set of 2.0, and gave these figures after
placement repair (the work of commit 93ce0e7, no run name):

===========================  ==========  ===============  ===============
figure                       no spares   release 1.2 set  release 2.0 set
===========================  ==========  ===============  ===============
placed cells                 36,347      36,797           36,965
cell area                    5,528 um2   5,577 um2        5,596 um2
utilization                  53.3%       53.5%            53.6%
worst setup slack at SS      +3.9 ps     +3.2 ps          +2.4 ps
congested gcell edges        0           0                0
===========================  ==========  ===============  ===============

The worst path is the same IDTX path in all three, and its slack moves with
the repair rather than with the spares, which touch no timed path of it.

Trial stepping
--------------

On the layout of run release-2.0-main, ``make trial`` flipped all eight
version bits (0x20 to 0xDF) with eight pin moves, one a bit: 0 cells added,
removed, moved or resized, 16 nets rerouted on M2 and M3 with vias on V1 and
V2, every base layer of the GDS equal, the largest loss of any endpoint in
the fan-out 3.15 ps, and equivalence against the RTL built with 0xDF. Its
sign-off with [frozen] passed (SIGNOFF PASS, 30 checks, six planted faults)
once its figures were recorded (runs/trial_stepping_2.0.rst).

DRC coverage
------------

Sign-off's drc draws 40 of the die's 198 windows. The default draw of run
release-2.0-main and seeds 1 to 25, 27, 29, 31 and 33, each with its own
output folder, all passed with 0 judged markers (73,279 to 79,441 stock
markers in 20 or 21 rules that stock blocks break too). ``make drc-undrawn``
(``scripts/drc_windows.py --undrawn-out``) placed them on the 18 by 11 grid:

.. code-block:: text

   drc_windows: 30 draws, 150 of 198 windows drawn at least once, 0 draws with judged markers
   drc_windows: never drawn (column,row; column 0 west, row 0 south): 0,0 1,0 3,0 6,0 7,0 8,0 11,0 13,0 15,0 0,1 3,1 4,1 7,1 8,1 12,1 13,1 15,1 3,2 4,2 7,2 8,2 11,2 13,2 17,2 0,3 2,3 3,3 4,3 8,3 11,3 13,3 17,4 17,5 14,6 15,6 16,6 17,6 16,7 17,7 16,8 0,9 16,9 17,9 0,10 1,10 9,10 10,10 17,10

The draws were stopped after seed 33, because each new draw added fewer
than one window. The 48 windows never drawn, 31 of them along the SRAM row in
rows 0 to 3 and most of the rest on the east and north edges, rest on the
stand-in: ``make drc-standin`` ran the flow's own KLayout deck flat on each
of them, cut with a 2 um halo and with the SRAM macros drawn as their LEF
pins (48 of 48 ran, 3.3 to 41.2 s a window). Its markers by rule, beside the
markers that sign-off counted as stock in the 1,200 window runs of the 30
draws:

=================  ========  =========  ==================
rule               stand-in  on macros  sign-off stock
=================  ========  =========  ==================
ACTIVE.LUP.1       6         0          0
LIG.LISD.S.7       20        0          4,058
LIG.S.4-5          17        0          68,028
M1.S.2             13        0          68,298
M4.S.2             0         105        0
M4.S.3             0         194        968
M4.S.5             6         0          35,337
M5.S.5             10        0          11,806
M8.S.3             7,875     3,848      461,106
M8.S.6             5,825     1,909      356,149
M8.S.7             306       361        4,333
M8.S.8             16        107        482
M8.W.2             4,070     1,896      233,492
M9.S.8             170       209        3,995
V0.S.1             6         0          1,346
V1.S.4             4         0          19
V2.M3.AUX.2        6,069     0          340,071
V4.M5.AUX.2        0         2,957      6,200
V5.M6.AUX.2        3,254     1,873      329,089
V6.M7.AUX.2        0         2,957      6,200
V7.M8.AUX.2        6,069     5,957      352,755
=================  ========  =========  ==================

Every rule of the stand-in outside the macros is one that sign-off counts as
stock, except ACTIVE.LUP.1, whose latch-up distance of 30 um reaches past the
2 um halo. Its windows (14,6), (16,9) and (9,10) were run again with a 32 um
halo (``scripts/drc_standin.py --halo 32``): window (16,9) then had no
ACTIVE.LUP.1 marker, and the runs of (14,6) and (9,10) timed out after 1,800 s
each, so those two windows stay unchecked for that rule. M4.S.2 lies only over the macros, from the macro LEF's
own pins 24 nm from its supply stripes, which sign-off does not count in
drawn windows over the same macros. The stand-in judges nothing, and these
48 windows rest on it rather than on sign-off's drc.
