Uttoxeter-TXD plan
==================

Uttoxeter-TXD (top module and sign-off level ``txd``) is the 4x4
screen-content transform decision and reconstruction path of an AV1 encoder.
For each 4x4 block it computes three candidates, DCT_DCT, IDTX and the
lossless Walsh-Hadamard transform (WHT), picks the one with the lowest
J = D + lambda x R, sends its levels and type to the entropy coder and its
reconstruction back to the predictor. It is hardened once on ASAP7 for
1,200 MHz, with a lower bin of the same layout at 1,000 MHz, and placed twice
on the chip, once per encoder pipeline.

The specification is this plan together with the chapters Interface (ports,
registers, resets), Arithmetic (every result to the bit), Floorplan (outline,
macros, pins and power grid) and Clock tree (structure, slew and skew plan).
The block is hardened flat as one level, so no timing merge across a
hierarchy is needed, and the drop limit of 3% is not shared between levels. The design review is kept
in Design review.

Rate and lane width
-------------------

Each lane takes P = 2 samples a cycle, so a pass over a block lasts 16/P = 8
cycles and the block takes one 4x4 block every 8 cycles. In the 1,200 MHz
grade each instance carries half of 4K144 4:4:4 screen content, which is
3840 x 2160 x 3 x 144 / 2 = 1.79 Gsamples/s against the 2.4 Gsamples/s of
P = 2 at 1,200 MHz, a load of 75%. The 1,000 MHz bin carries half of 4K120,
1.49 Gsamples/s against 2 Gsamples/s, the same load. P is a parameter of the lanes, fixed at 2
by the macros: at P = 4 each level macro would be written in every cycle and
could never be read, and P = 3 has no whole-cycle schedule.

Units
-----

==============  ==================  ============================================
unit            module              function
==============  ==================  ============================================
input           ``txd_input``       capture register, framing, slots, pacing,
                                    staging banks, input buffer writes
DCT_DCT lane    ``txd_dct_lane``    forward 2-D DCT, quantize, rate, dequantize,
                                    inverse 2-D DCT, reconstruct, SSE
IDTX lane       ``txd_idtx_lane``   the same chain around the identity transform
lossless lane   ``txd_wht_lane``    forward WHT and rate, zero distortion
selector        ``txd_select``      lambda x R, J, the decision, the counters
output          ``txd_output``      reconstruction port, decision queue, level
                                    port, slot release
register file   ``txd_regs``        AXI4-Lite slave, CTRL, STATUS, counter
                                    read-back, rate-table writes
rate table      ``txd_rate_table``  one lane's table, placed beside its lane
==============  ==================  ============================================

Macros, clock gates and synchronizers sit behind ``txd_sram_256x64``,
``txd_sram_256x32``, ``txd_clock_gate`` and ``txd_reset_sync``. The register
file, the three rate tables and the AXI interface run on axi_clk, and
everything else on clk.

The 12 contexts (four tiles by three planes, tag = tile x 3 + plane) arrive
interleaved. Blocks are processed in arrival order and keep their tag to
both outputs. A context sends its next block only after this block's
reconstruction, so the latency bound is a contract with the predictor.

Size
----

The plan estimated about 43,500 logic cells, and about 50,000 placed cells with
scan, the clock tree and repair buffers. In release 1.1 the synthesized
netlist has 34,497 cells by sign-off's count, which leaves out the seven SRAM
macros as the placed count does, and the routed block has 38,879, of which 450
are spare and tie cells (run release-1.1-main, runs/release_1.1.rst). Release
1.0 had 33,999 by the same count and 38,270. Of the 498 more cells after
synthesis, seven are the SRAM gates. The other 491 come from synthesis mapping
the changed netlist, and were not traced further. Without its spare and tie
cells the routed block has 159 more cells than release 1.0. With P fixed at 2
the transform lanes carry two samples a cycle, and they multiply only by AV1's
fixed cosine constants, which map to shifts and adds, and by the quantizer
factors. They came out at a little over half of their estimate. The input's
staging banks and the output's 64-entry decision store came out above theirs.
No logic or padding is added to reach the estimate. The outline was sized from
the synthesis of the frozen RTL (33,719 cells in run signoff-2,
runs/signoff_2.rst) and is kept for later netlists (Floorplan chapter).

Each unit below was synthesized alone without constraints (``make unit-sizes``
on the RTL of release 1.0, runs/release_1.0.rst), so the units add up to less
than the flat synthesis, whose timing repair and top-level cells add about
2,200 cells. Release 1.1 changed no unit's RTL, only the SRAM wrappers at the
top level, so the unit sizes were not run again.

==========================  ==============  =============  =============
unit                        estimate        release 1.0    release 1.1
==========================  ==============  =============  =============
input                       2,500           3,333          as 1.0
DCT_DCT lane                17,000          9,565          as 1.0
IDTX lane                   10,000          5,418          as 1.0
lossless lane               3,000           1,248          as 1.0
selector                    3,000           3,542          as 1.0
output                      2,000           4,190          as 1.0
register file and three     6,000           4,481          as 1.0
rate tables
total                       43,500          31,777         as 1.0
flat synthesis, by                          33,999         34,497
sign-off's count
placed and routed           about 50,000    38,270         38,879
==========================  ==============  =============  =============

Pipeline and latency
--------------------

Cycles count from the cycle in which a block's last input beat is accepted
(cycle 0). The input accepts a last beat no earlier than 8 cycles after the
previous one, so every block starts its forward column pass in cycle 2 and
no lane ever waits for another block.

The table gives the planned budget and the cycle that the RTL reaches.

=============================================  ======  ======  ========
step                                           stages  budget  as built
=============================================  ======  ======  ========
capture register, staging bank write           1       1       1
forward column pass, 8 cycles                  2       11      11
forward row pass                               2       15      14
quantize, rate lookup beside it                2       17      18
dequantize                                     2       19      18
inverse row pass with its clamps               2       23      22
inverse column pass, after the last inverse    2       33      31
row
round, add prediction, clip, SSE, rows in the  2       35      32 to 34
reconstruction macro
J = D + lambda x R and compare                 1       36      33 to 35
read the chosen reconstruction, four beats     2 + 4   42      39 to 42
=============================================  ======  ======  ========

The rate sum lands a cycle later than budgeted because the looked-up costs
are registered before they are added, which keeps the lookup through the
other clock's table off the adder. The steps after it gain two cycles, since
the inverse row pass folds its first butterfly into the transpose buffer and
the reconstruction merges rounding with the prediction add. The DCT_DCT
distortion is raised once the block's last reconstruction row is in its
macro. When the output reads that macro for the previous block, the rows wait
in the lane's write buffer for up to two cycles, which gives the range in the
table. The selector needs one stage after the DCT_DCT distortion, not two,
because it compares the other candidates' J against lambda x R of DCT_DCT
before the distortion arrives. At least four cycles are left against the
limit of 46, so a stage added anywhere in this chain must be paid for by
another.

The input keeps two staging banks, a receive bank that fills from the
capture register and an active bank that holds the block for the lanes from
cycle 2 for 8 cycles. The active bank also serves as the four-word write
buffer of the input buffers, so a block never waits for a free bank. The
forward column pass reads the whole active bank and emits the intermediate in
row order, so the row pass starts on row 0 at once. The
inverse column pass must wait for the last inverse row. Its transpose buffer
has two banks, because the next block's inverse rows arrive while the column
pass reads. The IDTX lane is elementwise and gives its rate in cycle 16 and
its distortion in cycles 20 to 26, the WHT lane its rate in cycle 13. The
selector needs the IDTX distortion at least 3 cycles before the DCT_DCT
distortion, which it gets by 6 cycles or more. Back-pressure from the
entropy coder never delays the reconstruction, because the reconstruction
port has no ready.

Memories
--------

Every macro is single-ported, with a registered read and no write mask. A
block owns one of 64 slots from its first beat until its last level beat has
transferred, and every macro is indexed by the slot: word 4 x slot + row in
the level and reconstruction macros, and word 4 x (slot / 2) + row in the
input buffer of the slot's parity. Slots are taken in ring order, so
successive blocks alternate between the two input buffers.

===================================  ================  =====================================
instance                             macro             contents
===================================  ================  =====================================
``u_inbuf0``, ``u_inbuf1``           fakeram_256x64    source (31:0) and prediction (63:32)
                                                       rows of even and odd slots
``u_lvl_dct``, ``u_lvl_idtx``,       fakeram_256x64    one candidate's levels, four 16-bit
``u_lvl_wht``                                          levels a word
``u_rec_dct``, ``u_rec_idtx``        fakeram7_256x32   one candidate's reconstruction rows
===================================  ================  =====================================

Reads with a fixed time (the DCT_DCT lane's read of the input buffer and the
reconstruction output) go first. Level writes also have fixed times and go
before level reads. Every other writer has a write buffer of four words, so a
deferred write never stalls a lane. The source rows that the DCT_DCT lane
reads are kept, in two sets used by alternate blocks, for the lossless
candidate's reconstruction, which is the source itself. Half of each input
buffer's words are unused, because 64 slots is the most that the level and
reconstruction macros hold.

Internal interfaces
-------------------

All of these run on clk except the rate-table write bus.

Block start, from the input to the three lanes and the selector. ``blk_start``
is high for one cycle, in cycle 2 of the block, and ``blk_start_next`` in the
cycle before. The other signals are stable from the cycle of blk_start for 8
cycles, because they come straight from the staging bank.

=====================  =====  ===================================================
signal                 width  contents
=====================  =====  ===================================================
blk_residual           144    e at position i in bits 9i+8:9i, signed
blk_source             128    source sample i in bits 8i+7:8i
blk_pred               128    prediction sample i in bits 8i+7:8i
blk_slot               6      the block's slot
blk_ctx                4      context tag
blk_chroma             1      plane of the tag is not 0
blk_dc_q, blk_ac_q     12     dequantizer steps
blk_dc_fq, blk_ac_fq   16     forward quantizer factors
blk_rnd                8      forward rounding offset
blk_lambda             24     lambda
blk_eligible           3      bit 0 DCT_DCT, bit 1 IDTX, bit 2 WHT: allowed, enabled
                              and, for WHT, lossless permitted
=====================  =====  ===================================================

Each lane reports to the selector in block order, with one-cycle pulses:
``rate_valid`` with ``rate`` (13 bits), and ``dist_valid`` with ``distortion``
(20 bits). The WHT lane gives no dist_valid. A lane raises dist_valid only
once every reconstruction row of the block is in its macro, so the output's
read after the decision never meets a buffered row of the same block.

Each lane writes its own level macro with ``lvl_we``, ``lvl_addr`` and
``lvl_wdata``, at fixed times and never deferred. The DCT_DCT and IDTX lanes
write their reconstruction macro through a write buffer of four words, and
hold a write in any cycle in which the output's ``rec_rd_*`` input says that
the output reads that macro. The DCT_DCT lane reads the input buffer of the
block's slot parity, four rows, and gets the word a cycle later. It passes the
source half of each word to the output as ``keep_valid``, ``keep_row``,
``keep_set`` (slot parity) and ``keep_data``.

Each lane looks up two costs a cycle in its rate table, ``rt_chroma``,
``rt_index0``, ``rt_index1`` (4 bits each, min(abs(level), 15)), and gets
``rt_cost0`` and ``rt_cost1`` in the same cycle. The lane adds the escape term
itself.

The selector gives the output one pulse ``dec_valid`` with ``dec_type``,
``dec_slot`` and ``dec_ctx``, in block order. The output reads the
reconstruction macro of the chosen type in the four cycles after it (or
takes the kept source rows for WHT) and sends the rows two cycles later. It
queues the decision for the level port, reads the chosen level macro in
cycles in which its lane does not write, and gives the input
``slot_release`` when a block's last level beat transfers.

A rate-table write is a four-phase handshake between the register file and
the input. The register file raises ``tbl_req`` after the write handshake.
The input stops at the next block boundary and raises ``tbl_grant`` once it
holds no accepted block and every lane's ``rate_busy`` is low, or at once
while the core is in reset. The register file then writes the entry, raises
bvalid and drops tbl_req, and the input drops tbl_grant and starts again.
Both signals are levels, because a clk pulse can fall between two axi_clk
edges.

Clocks, resets and modes
------------------------

==========  =========  ================  ===============  ================================
clock       port       1,200 MHz grade   1,000 MHz bin    scan shift
==========  =========  ================  ===============  ================================
clk         clk        833 ps            1,000 ps         10 ns
axi_clk     axi_clk    1,666 ps          2,000 ps         10 ns, the same edges as clk
==========  =========  ================  ===============  ================================

The layout is built and its views are written for the grade. The functional
constraints take clk's period from ``clk_period`` (833 ps unless set), and
the sign-off configuration of the bin sets 1,000 ps. The uncertainty, the
derates and the port budgets are the same in ps in both.

The chip delivers both clocks from one divider with balanced latency, so
paths between them are synchronous and timed, one clk period in each
direction. Both
trees are built to one insertion-delay target. The skew between the two
clock pins at the block boundary must stay within 10 ps at every corner. This
is an integration requirement, and the constraints add it to the uncertainty
of every path between clk and axi_clk.

Each domain has its own active-low reset, taken in through a three-stage
``txd_reset_sync`` that synchronizes both edges and has no asynchronous
clear. A pin that falls shortly before an edge can then only delay the reset
by one cycle, and every flop of the domain sees the reset at the same edge.
Control and valid state takes the synchronized reset synchronously, because
ASAP7's scan flops have no asynchronous reset. Datapath registers have no
reset. The minimum lengths, 16 clk cycles for rst_n and 8 axi_clk cycles for
axi_rst_n, cover the three synchronizer cycles, one cycle for the clock gates
to open, and the deepest control pipeline.

Clock gates sit near the root, one for each unit and one for each rate table.
A gate's enable comes from a flop beside it, set a cycle ahead from the
block's valid pipeline, so it times at 833 ps against the gate's early clock.
The capture register, in_ready, the AXI handshake flops, the gate enables and
the reset synchronizers stay on the ungated clocks. Every unit gate is held
open while its synchronized reset is active, so the flops behind it are
reset. A rate table's gate opens only for a write.

Each SRAM macro has a gate of its own inside its wrapper (``u_gate`` of
``txd_sram_256x64`` and ``txd_sram_256x32``), because each macro is shared by
two units behind different unit gates. The gate's enable is the macro's chip
enable, so the macro is clocked exactly in the cycles in which it is read or
written. A chip enable is not a flop of its own but an OR of a few request
terms, each a flop output or a flop gated by one or two others (the input
buffers' read and write requests, a lane's level or reconstruction write, the
output's level or reconstruction read). It reaches the gate's latch well
before the rising edge, and the Clock tree chapter gives the slack of each
enable at SS. With ce low an edge neither reads nor writes, and the block uses
a macro's read data only in the cycle after a read, so the missing edges
change nothing at the ports. In shift the gates are held open by scan_en like
the unit gates. The SRAM gates are leaves of the tree beside their macros, not
gates near the root (finding H5 of the design review).

The modes are ``func`` (scan_en and scan_mode low) and ``shift`` (both high,
100 MHz on both clock pins). Scan is full. Eight chains are stitched by
placement, with lengths within 10% of each other. The gate test enables are
driven by scan_en, and scan_out is held low while scan_mode is low.

Timing at 833 ps
----------------

A register path at SS, the slow corner (0.63 V, 100 C), spends the 833 ps of
the grade as below. The example is the worst register path of the release 3.0
layout, from the DCT_DCT forward pass to the quantizer's product (run
release-3.0-main, ``make path-kinds``). Every cell and wire is timed 5% late
on the launch side and 5% early on the capture side.

====================================================  ========
part                                                  ps
====================================================  ========
clock at the launch flop, from the clk pin            231.2
launch flop, clock to QN (SDFHx1, LVT)                85.5
logic and wire, 16 cells                              646.9
clock at the capture flop, from the clk pin           -193.6
reconvergence credit of the shared clock path         -22.8
uncertainty                                           30.0
library setup                                         19.1
slack                                                 36.8
period                                                833.0
====================================================  ========

The clock's insertion delay, about 230 ps late and 194 ps early, cancels
between the two ends but for the skew between their leaves and the derates
on the branches that they do not share. The datapath's deepest chains, in the
DCT_DCT lane's quantize, dequantize and inverse passes, the IDTX lane's
quantize and dequantize, the WHT rows and the selector's rate products, are
13 to 23 cells of full adders, majority gates and AND/OR trees. The DCT_DCT
chain cannot take another stage without a new schedule for the 12-context
interleave, and none of these paths needed one.

At 833 ps release 2.0's layout failed by up to 123.6 ps on 1,647 endpoints
at SS, almost all of them on these chains (Release 2.0 timed at 833 ps). The
speed comes from these steps, each judged over three placements (Closing
833 ps):

- Thresholds. Synthesis and repair map with RVT, LVT and SLVT, where release
  2.0 had RVT and LVT only. With RVT and LVT alone the routed block stayed 6.4
  ps short.
- Synthesis effort. Synthesis runs at high effort, which gave 20 ps more slack
  on average than medium effort and 736 fewer cells.
- Leakage recovery. After routing, every cell below RVT whose swap to a higher
  threshold lowers neither the worst setup or hold slack nor adds negative
  slack is swapped back. Cells of the clock tree and of the scan_en and
  scan_mode trees keep their threshold.
- Placement and floorplan. The floorplan, the guides and the repair margins of
  release 2.0 stay. A plainer seeding of the guides gave the same slack for 2%
  more wire.

No RTL changed for timing, so the latency stays 41 cycles of the 46 allowed.
The thresholds after leakage recovery, by unit (run release-3.0-main,
``views/vt.rpt``), are below. A cell counts to the unit of its instance name,
or, where synthesis left it without one, to the unit that most of the cells it
drives belong to. Other cells are the root clock gates with their enables, the
reset synchronizers and the buffers at the clock pins. The SLVT cells sit
where the chains are.

================  ======  ======  ======  ======
unit              cells   RVT %   LVT %   SLVT %
================  ======  ======  ======  ======
u_dct             11,908  73.2    13.9    12.9
u_idtx            6,686   79.6    12.9    7.5
u_wht             1,756   75.5    16.6    7.9
u_select          4,255   82.9    8.9     8.2
u_input           4,023   98.0    1.0     1.0
u_output          4,332   97.5    1.9     0.6
u_regs            995     99.6    0.2     0.2
rate tables       2,695   99.9    0.0     0.0
SRAM wrappers     1,377   99.9    0.1     0.0
clock tree        228     0       100     0
ports             418     88.8    6.5     4.8
spares            562     100     0       0
other             144     56.9    42.4    0.7
whole block       39,379  84.1    9.2     6.6
================  ======  ======  ======  ======

The limits are SLVT at most 25% and RVT at least 35% of the cells.

Power and bumps
---------------

The supplies enter through the chip's bump array over the block. The array
is taken to have a 50 um pitch, with VDD and VSS bumps in a checkerboard, so
each rail has a bump every 70.7 um along the diagonals. The chip's bump plan
must confirm this pitch, because the drop depends on it. The block is placed with its origin on a corner of the array,
which puts bumps at (25 + 50i, 25 + 50j) um, three of each rail over the die.
Each bump's 16 um pad feeds the M9 straps of its own net that it covers, and
these points, and no other, are the feed points of the static drop
(``scripts/bump_sources.py`` writes them into the sign-off configuration from
the final layout). The drop is computed at TT with the workload's activity and
each SRAM active. Its limit of 3% is the block's share of the chip's budget.
The grid is described in the Floorplan chapter.

RTL freeze
----------

The RTL was frozen at commit 9df3b4f, after the first whole sign-off run on
it passed. From then on a change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Two changes were made since:
commit 427c500, for the findings D1 and D5 of the design review, and commit
6c06dfd, which puts each SRAM macro behind its own clock gate, for finding
H5. The outline below
stays as it was frozen, and the floorplan keeps it for later netlists.

The outline that the synthesis of the frozen RTL and the 52% starting
utilization give (run signoff-2, runs/signoff_2.rst), for the locked limits:

=================  ==========================
figure             value
=================  ==========================
die                174.906 x 109.350 um
die area           19,126 um2
core               170.586 x 107.190 um
core area          18,285 um2
aspect ratio       1.600
=================  ==========================
