Integration notes
=================

The block is placed twice on the chip, once per encoder pipeline. Each copy
is the same hard macro, ``txd``, with its own clocks, resets, sample stream,
reconstruction port, entropy-coder port, register interface and scan chains.

Release 2.0 is laid out anew by the flow from its own synthesis, with the ID
register's version byte at 0x20, the spare set of the Floorplan chapter
(Spare cells), the placement guides that keep the DCT_DCT lane in one band
above the macro row, and 25 ps of hold margin on the scan inputs in repair. The figures in this chapter are
those of the release 2.0 layout and of the views built from it, each with the
run that gave it. Run release-2.0-main built the layout and ran the whole
sign-off with its record in the working checkout (SIGNOFF PASS, 30 checks,
nine planted faults caught, runs/signoff.csv). The clean release run will be
named release-2.0-clean. The eleven views committed in ``views/`` are those
that the sign-off's rebuilt check of run release-2.0-main found equal to the
build. The Hand-off views chapter describes how each is made and checked.

========================================================  ===============================================
view                                                      used at the chip for
========================================================  ===============================================
``views/txd.lef``                                         placement, signal and supply pins, blockage
``views/txd_ss.lib``, ``views/txd_ff.lib``                functional timing at SS and FF
``views/txd_shift_ss.lib``, ``views/txd_shift_ff.lib``    scan shift timing at SS and FF
``views/txd_func.sdc``, ``views/txd_shift.sdc``           timing the block itself in each mode, port
                                                          budgets resolved
``views/txd_scan.def``                                    the eight chains for ATPG (DEF SCANCHAINS)
``views/txd_scan.txt``                                    summary of the chains, modes and clock gates
``views/txd_power.rpt``                                   power at TT, sustained and idle, by part and
                                                          by SRAM
``views/vt.rpt``                                          cells by threshold, standard-cell leakage
``txd.gds``, ``txd.v``, ``txd.spef``                      GDS merge, flat timing and LVS of the top, from
                                                          ``build/txd/views/`` (not committed)
========================================================  ===============================================

Placement
---------

Outline and pins
~~~~~~~~~~~~~~~~

The abstract measures 174.906 x 109.350 um with its origin at the lower left
corner. The seven SRAMs stand in a row along the south edge, which has no
signal pins. The 403 signal pins lie on the other three edges, on M4 along
the west and east edges and on M5 along the north edge, each 0.024 um wide
and 0.084 um deep. Positions below are in block coordinates, from the lower
edge of the first pin to the upper edge of the last, and were read from
``views/txd.lef``.

=====  =====  ====  ===============  =================  ======================================
edge   layer  pins  inputs, outputs  span (um)          ports, span (um)
=====  =====  ====  ===============  =================  ======================================
west   M4     201   162, 39          y 44.06 to 90.46   rec_* 44.06 to 47.64, in_* 48.19 to
                                                        90.46
east   M4     74    1, 73            y 2.98 to 39.58    ec_*
north  M5     128   79, 49           x 28.03 to 171.38  scan_* 28.03 to 76.92, clk 80.45 to
                                                        80.47, rst_n, axi_rst_n and axi_clk
                                                        94.18 to 94.39, other axi_* 136.42 to
                                                        171.38
south         0
=====  =====  ====  ===============  =================  ======================================

Orientation
~~~~~~~~~~~

Both copies are planned in R0 (DEF ``N``). The supply pins are vertical M9
straps, VSS and VDD in turn every 1.16 um. The first VSS strap is centred
3.094 um from the west edge and the last 2.452 um from the east edge, so the
pattern is not symmetric in x. Mirrored east to west (MY or R180) it is the
same pattern 0.642 um further west, so such a copy lands on the grid of an R0
copy only when its origin is moved 0.642 um east, modulo the 2.32 um step of
each net. The signal pins follow the preferred directions of the kit,
horizontal on M4 and vertical on M5.

==========================  ===============================  ==============================  ==============================
orientation (DEF)           M9 straps                        pin edges                       use
==========================  ===============================  ==============================  ==============================
R0 (N)                      the pattern under Supply         as planned                      both copies, origin on the
                                                                                             25 um grid of Bump alignment
MX (FS)                     same x positions as R0, so on    clocks, resets, register        only where the chip reaches
                            the same grid                    interface and scan on the       those pins from the south,
                                                             south edge, macro row north     with the outline's lower left
                                                                                             corner on a corner of the
                                                                                             array's cells
MY (FN)                     VSS centred at 2.452 + 2.32k um  stream and reconstruction on    only with the outline's lower
                            from the origin, on the grid of  the east edge, entropy coder    left corner 0.642 um east of
                            an R0 copy only with the origin  on the west                     a corner of the array's cells
                            moved 0.642 um east
R180 (S)                    as MY                            as MY, and north pins south     as MY
R90 (W), R270 (E), FW, FE   horizontal, across M9            M4 pins on the north and        not allowed
                                                             south edges, across M4
==========================  ===============================  ==============================  ==============================

Any orientation other than R0 changes which straps the bumps feed. The drop
of each allowed orientation is given under Bump alignment, and holds only at
the alignments named there.

Blockage and keep-out
~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M9 and the threshold implant layers over its whole
area, from the south edge to the north edge. The chip therefore routes no
wire over the block, and its M8 and M9 mesh stops at the block. Around each
signal pin the blockage of the pin's layer is cut back by the layer's
spacing, 0.024 um on both sides of the pin and past its inner end, so that
the chip can reach the pin along its own track from the block edge. clk and
axi_clk are declared USE CLOCK, and the other signal pins USE SIGNAL.

No shape of the abstract or of the GDS lies outside the outline (read-back of
run release-2.0-main). The abstract of release 2.0 has the outline and the
supply straps of release 1.2, and its signal pins lie on the same edges and
layers, but the pins of the entropy-coder and stream groups moved along their
edges with the new placement. The row along the south edge holds no cells and
has no rail, and the M9 straps end at the die edge.

Chip cells and chip supply straps are kept 1.08 um (four rows) from the
outline on all sides. This is the halo that the block keeps around its own
SRAMs so that the router can reach their pins.

Supply
~~~~~~

VDD and VSS are pins on the M9 straps (``views/txd.lef``), which are the only
supply shapes of the abstract. Inside the block the rails and the SRAM supply
stripes rise to M9 through via stacks, so M3 to M7 carry no supply straps.
Every strap starts at the south edge (y = 0). The VDD straps end at
y = 107.230 um, 2.120 um short of the north edge, and the VSS straps at
y = 107.199 um.

=====  =====  ==========  =====  ======  ===================  ===================  ========
net    layer  direction   width  straps  first strap, x (um)  last strap, x (um)   pitch
=====  =====  ==========  =====  ======  ===================  ===================  ========
VSS    M9     vertical    0.66   74      2.764 to 3.424       172.124 to 172.784   2.32 um
VDD    M9     vertical    0.66   73      3.924 to 4.584       170.964 to 171.624   2.32 um
=====  =====  ==========  =====  ======  ===================  ===================  ========

VSS and VDD alternate every 1.16 um, centre to centre. The supply enters
through the chip's bumps over the block, whose pads land on these straps, and
the static drop counts these feed points alone. The chip's M8 does not
connect to the block.

The drop assumes a bump array of 50 um pitch with VDD and VSS in a
checkerboard and 16 um pads, and the block's origin on a corner of the
array's cells (``scripts/bump_sources.py``). The bumps then lie at
(25 + 50i, 25 + 50j) um in block coordinates, VDD where i + j is even, and
each pad feeds the straps of its net within 8 um of its centre. The chip's
bump plan must confirm this array, because the drop depends on it.

==============  =====  ================  ===============================  ===================
bump (um)       net    M9 straps fed     centre x of those straps (um)    feed height y (um)
==============  =====  ================  ===============================  ===================
(25, 25)        VDD    7                 18.174 to 32.094                 25
(75, 25)        VSS    7                 68.054 to 81.974                 25
(125, 25)       VDD    7                 117.934 to 131.854               25
(25, 75)        VSS    7                 17.014 to 30.934                 75
(75, 75)        VDD    6                 69.214 to 80.814                 75
(125, 75)       VSS    6                 119.094 to 130.694               75
==============  =====  ================  ===============================  ===================

This gives 20 feed points for each net. They are those of
``signoff/txd_bumps.toml``, which ``make signoff`` writes from the final
layout.

Bump alignment
~~~~~~~~~~~~~~

``make ir-phases`` runs the sign-off command's drop check with the feed
points of 14 alignments of the bump array against the block. In R0 the array
lies with VDD or VSS at (25, 25) and is moved 25 um east, 25 um north or
both, which puts the block's origin on every point of a 25 um grid laid over
the array. In MX, MY and R180 the lower left corner of the placed outline
lies on a corner of the array's cells, with VDD or VSS in the first cell, and
a copy mirrored east to west is moved 0.642 um east of that corner
(Orientation). Each pad feeds the straps of its net within 8 um of its
centre, as under Supply.

Release 2.0 keeps the supply straps of release 1.1, but its cells and their
power lie elsewhere, so the drop was measured again at every alignment:
``make ir-phases`` on the layout of run release-2.0-main ran sign-off's ir
check once for each (``build/signoff/ir_phases.txt``). The table gives the
worst drop of each rail, with release 1.1's (run release-1.1-main,
runs/release_1.1.rst) beside it.

================================  ===========  ================  ================  ================
alignment                         feed points  2.0, VDD and VSS  VDD, 1.1          VSS, 1.1
                                  VDD / VSS
================================  ===========  ================  ================  ================
R0, VDD at (25, 25)               20 / 20      1.897%, 2.109%    1.890% (13.2 mV)  2.116% (14.8 mV)
R0, VSS at (25, 25)               20 / 20      2.138%, 1.894%    2.144% (15.0 mV)  1.887% (13.2 mV)
R0, VDD at (25, 25), +25 x        23 / 24      1.585%, 1.819%    1.570% (11.0 mV)  1.820% (12.7 mV)
R0, VSS at (25, 25), +25 x        23 / 24      1.897%, 1.579%    1.899% (13.3 mV)  1.563% (10.9 mV)
R0, VDD at (25, 25), +25 y        26 / 33      1.612%, 1.688%    1.604% (11.2 mV)  1.687% (11.8 mV)
R0, VSS at (25, 25), +25 y        34 / 27      1.722%, 1.588%    1.721% (12.0 mV)  1.580% (11.1 mV)
R0, VDD at (25, 25), +25 x +25 y  32 / 38      1.681%, 1.554%    1.678% (11.7 mV)  1.549% (10.8 mV)
R0, VSS at (25, 25), +25 x +25 y  37 / 34      1.557%, 1.649%    1.552% (10.9 mV)  1.645% (11.5 mV)
MX, VDD at (25, 25)               20 / 20      2.401%, 1.983%    2.410% (16.9 mV)  1.972% (13.8 mV)
MX, VSS at (25, 25)               20 / 20      2.017%, 2.287%    2.006% (14.0 mV)  2.296% (16.1 mV)
MY, VDD at (25, 25)               22 / 23      1.599%, 1.841%    1.583% (11.1 mV)  1.842% (12.9 mV)
MY, VSS at (25, 25)               22 / 23      1.958%, 1.630%    1.960% (13.7 mV)  1.614% (11.3 mV)
R180, VDD at (25, 25)             22 / 23      2.161%, 1.735%    2.160% (15.1 mV)  1.722% (12.1 mV)
R180, VSS at (25, 25)             22 / 23      1.745%, 1.968%    1.731% (12.1 mV)  1.967% (13.8 mV)
================================  ===========  ================  ================  ================

Every alignment is within the limit of 3% per rail on both releases. The
worst on release 2.0 is again MX with VDD at (25, 25), 2.401% (16.8 mV) at the
supply pins of u_inbuf0, 0.599 points under the limit, and the worst point of
every run lies at the supply pins of an SRAM. Every figure is within 0.03
points of release 1.1's. Alignments between the points of the table were not
run on any release.

Two copies
~~~~~~~~~~

With both copies in R0 and each origin on the 25 um grid of the bump array,
the origins of the two copies differ by a multiple of 25 um in x and in y,
and every such step gives each copy one of the alignments of the table. The drop sets
no other limit on the step, which is left to the keep-outs and to the
routing between the facing pin edges.

Clocks
------

==========  ==========  ===========================  =================  ===============================
clock       pin         functional                   scan shift         pin load, SS / FF
==========  ==========  ===========================  =================  ===============================
clk         clk         1.0 ns                       10 ns              2.449 / 2.906 fF
axi_clk     axi_clk     2.0 ns, clk divided by 2     10 ns, the same    0.752 / 0.830 fF
                                                     edges as clk
==========  ==========  ===========================  =================  ===============================

clk and axi_clk must come from one divider, with axi_clk rising on every
other rising edge of clk at the pins. Paths between the two clocks inside the
block are timed as synchronous, at 1 ns in each direction. The skew between
the two clock pins of a copy must stay within 10 ps at every corner and in
both modes. The block's constraints add these 10 ps to the uncertainty of
every path between the clocks (40 ps setup, 18 ps hold), so its signed-off
slack holds while the chip keeps the skew. The models contain no path between
the clocks inside the block, so chip timing must check the skew itself. Clock
pin skew below gives the largest skew at which every one of those paths still
passes.

Each clock pin drives one buffer placed beside it, which drives the wire to
its tree's root: a BUFx12f on clk, and on axi_clk a BUFx4 delay cell ahead of
a BUFx10. Of the pin loads (``views/txd_ss.lib``, ``views/txd_ff.lib``),
0.191 fF on clk and 0.227 fF on axi_clk are wire. The clk pin still loads its
driver about 3.3 times as much as the axi_clk pin at SS and 3.5 times at FF,
so equal drivers do not give equal arrival. In the model check of run
release-2.0-main each pin had its own BUFx12f, and clk arrived 7.6 ps after
axi_clk at SS and 3.7 ps after it at FF. The chip's clock tree must balance
the two pins.

In scan shift both pins carry the 100 MHz test clock with the same edges.

Insertion delay
~~~~~~~~~~~~~~~

Both trees inside the block are built to one insertion-delay target. The
models give the earliest and latest clock arrival at the block's registers
and SRAMs as minimum and maximum clock tree path arcs. They give the mean
arrival at the registers as the pin attribute ``register_insertion_mean``,
and on clk the earliest, mean and latest arrival at the seven SRAM clock pins
as ``macro_insertion_min``, ``macro_insertion_mean`` and
``macro_insertion_max``. All of them are taken from an ideal edge at the pin
and contain no derate. The clock tree path arcs at zero transition equal the
underated arrival extremes, which ``make views`` checks to 0.006 ps, so chip
timing applies its own derates to them. The figures below are the rising
values at zero transition from ``views/txd_ss.lib`` and ``views/txd_ff.lib``,
and the shift models give the same. Over the first 20 ps, each 10 ps of
transition at the pin adds about 3 ps at SS and 2 ps at FF.

======  ==========  ==========  ====================  =====================
corner  clock       registers   registers, min /      SRAMs, min / mean /
                                mean / max            max
======  ==========  ==========  ====================  =====================
SS      clk         5,838       191.01 / 202.78 /     196.35 / 206.35 /
                                216.89 ps             215.62 ps
SS      axi_clk     889         196.92 / 207.59 /
                                219.29 ps
FF      clk         5,838       109.65 / 116.63 /     115.85 / 121.16 /
                                128.58 ps             126.38 ps
FF      axi_clk     889         112.91 / 118.77 /
                                124.28 ps
======  ==========  ==========  ====================  =====================

From an ideal edge the mean register arrival on clk is 4.8 ps earlier than on
axi_clk at SS and 2.1 ps earlier at FF. With the constraints' driver
(BUFx4_ASAP7_75t_R) on each pin, the sign-off command of run release-2.0-main
gives mean arrivals of 213.7 ps on clk and 214.8 ps on axi_clk at SS, and
121.7 ps and 122.3 ps at FF.

Clock pin skew
~~~~~~~~~~~~~~

``make clock-margin`` removes the 10 ps allowance from the constraints of
each mode, delays one clock at its pin and finds, at SS and FF and in the
functional and the scan shift mode, the largest pin skew at which every path
between the clocks still passes. Each figure passes, and the path that the
table names fails 0.1 ps above it. Pin skew is the arrival difference at the
two pins, with the constraints' driver on each. The report is
``build/txd/clock_margin/margin.rpt``.

The paths inside the block, between registers, SRAMs and clock gates, are
the chip's margin, because the models hide them. The paths from and to
ports are in the models, and chip timing checks them with its own clocks.
The figures are from run release-2.0-main on the release 2.0 layout. The
shift mode gives the functional figures inside the block, and at FF also
with the ports.

======  ==========  =============  ===========================================  ===================
corner  late clock  inside,        path that fails 0.1 ps above the largest     with ports,
                    largest pass   pass, inside                                 largest pass
======  ==========  =============  ===========================================  ===================
SS      axi_clk     103.9 ps       hold, u_select.count_dct[10] to              90.8 ps func,
                                   u_regs.read_data[10]                         103.9 ps shift
SS      clk         123.9 ps       hold, u_rate_wht.entry[28][1] to             123.9 ps
                                   u_wht.cost[1][1]
FF      axi_clk     41.8 ps        hold, u_select.count_dct[10] to              41.8 ps
                                   u_regs.read_data[10]
FF      clk         53.8 ps        hold, u_rate_dct.entry[27][4] to             53.8 ps
                                   u_dct.u_quant.cost[1][4]
======  ==========  =============  ===========================================  ===================

The chip must keep the pins within 41.8 ps with axi_clk late and 53.8 ps with
clk late, both at FF and on hold. With the port paths counted the limits are
the same, so the ports no longer set the margin (Design review, H23). In
release 1.2 the hold path from scan_in[0] to the SI pin of the first axi_clk
flop failed first, at 36.2 ps with axi_clk late. The 25 ps of hold margin
that repair now keeps on the scan inputs moved that path past the paths
inside (Clock tree chapter, Repair margins). At SS with the ports the first
failure with axi_clk late is the setup path from ``u_regs.table_request`` to
in_ready in the functional mode (90.8 ps), still well above the FF limit. Up
to the 10 ps of the constraints the block keeps its signed-off slack.

Resets and start-up
-------------------

==========  ===============  ================================================
reset       minimum          effect (Interface chapter, Resets)
==========  ===============  ================================================
rst_n       16 clk cycles    core: blocks in flight, slots, counters
axi_rst_n   8 axi_clk        register interface: CTRL, the AXI handshake, a
            cycles           held rate-table write
==========  ===============  ================================================

Both clocks must run while either reset is applied. Each reset is taken into
its domain through three flip-flops on both edges, without an asynchronous
clear, so it acts three cycles of its clock after the pin falls and ends
three cycles after the pin rises. The pins may therefore change at any time
relative to the clocks. The two resets may be released in either order,
because a rate-table write accepted during a core reset completes. rst_n is
the reset of the encoder pipeline, and the predictor and the entropy coder
that connect to a copy must take the same rst_n.

Each reset pin drives one BUFx4f LVT buffer placed next to the pin, which
feeds the first stage of its synchronizer. The buffer is dont_touch, so
repair and the leakage swaps leave it as placed. The reset's budget counts
from the mean clock arrival at the registers, which the clock input buffers
raised, so the path from the pin is kept short and fast.

After power-up the chip brings up each copy in this order:

1. Start both clocks from the divider, with scan_mode and scan_en low.
2. Hold rst_n low for at least 16 clk cycles and axi_rst_n low for at least
   8 axi_clk cycles, then release both. in_ready stays low during the core
   reset and for three cycles after it.
3. Write all 24 rate-table words (RATE_DCT, RATE_IDTX and RATE_WHT, 0x100
   to 0x15C), which have no reset, and take each write response.
4. Set CTRL.RUN, for example by writing 0x0000000F, which also keeps the
   three type enables set. The first beat can transfer in the second clk
   cycle after the edge of this write.

The input accepts no block before RUN is set.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers of the
clock given, and all minimum delays are 0. The figures are in
``signoff/txd.limits.toml`` and ``constraints/txd_func.sdc``.

============================  ========  ============  ============  ======
ports                         clock     input delay   output delay  edge
============================  ========  ============  ============  ======
in_* inputs                   clk       450 ps                      west
in_ready                      clk                     500 ps        west
rec_*                         clk                     500 ps        west
ec_* outputs                  clk                     400 ps        east
ec_ready                      clk       450 ps                      east
axi_* inputs                  axi_clk   700 ps                      north
axi_* outputs                 axi_clk                 700 ps        north
scan_en, scan_mode, scan_in   clk       300 ps                      north
scan_out                      clk                     300 ps        north
============================  ========  ============  ============  ======

In scan shift each port has 3,000 ps, which is 30% of the 10 ns period,
against clk for the core and scan ports and against axi_clk for the axi_*
ports (``constraints/txd_shift.sdc``). Every input is taken to be driven by a
BUFx4_ASAP7_75t_R and every output to carry 10 fF.

rst_n and axi_rst_n are asynchronous and have no port budget. Each reaches
only the first stage of its synchronizer through its port buffer, bounded to
one period of its clock from the mean clock arrival (1,000 ps and 2,000 ps,
with clock latency ignored), and has no hold check.

Timing models
-------------

The chip times each copy with ``txd_ss.lib`` and ``txd_ff.lib`` in the
functional mode and with ``txd_shift_ss.lib`` and ``txd_shift_ff.lib`` in
scan shift. The functional models give scan_out no arc, because scan_mode
low holds it at 0. scan_en and scan_mode have no arc in any model, because
each mode holds them constant. in_ready has clock-to-output arcs from both
clk and axi_clk, because RUN and a held rate-table write in the register file
act on it in the same cycle (Interface chapter).

Chip timing must derate the model instances with the block's 5% (0.95 early,
1.05 late), like any other cell. The clock-to-output arcs are written at
nominal delay, and so are the clock tree path arcs (Insertion delay), while
the setup and hold arcs already contain the 5%. When the model check was set
up, the model instances kept out of the derate gave outputs 17 to 29 ps
optimistic at SS against flat timing (Hand-off views chapter, Timing models
against flat timing).

No port path passes an SRAM, so the arcs do not rest on the SRAM views. The
block's internal paths into and out of its SRAMs, which the models hide, are
timed on the kit's typical-only SRAM views with a 10% derate, so the block's
slack on them is an estimate.

The model check places two copies on a small top, with a register at every
pin and the scan outputs of the first copy joined to the scan inputs of the
second, and times each boundary path with the models and flat. Its bounds
are 2.0 ps optimistic and 5.0 ps pessimistic at each of the 790 boundary
ports. The figures are slack in ps from the model check of run
release-2.0-main on the release 2.0 views, which ended in PASS.

=====  ======  ===============  =============  ===============================  ====================
mode   corner  worst setup,     worst hold,    largest model - flat             whole top flat,
               model / flat     model / flat                                    setup / hold
=====  ======  ===============  =============  ===============================  ====================
func   SS      384.6 / 384.7    37.7 / 37.7    -0.73, u_a/axi_bready setup      43.4 / 28.6
func   FF      685.9 / 686.0    9.1 / 9.1      -0.46, u_a/ec_first setup        396.2 / 9.1
shift  SS      8864.5 / 8865.0  37.7 / 37.7    -0.73, u_a/axi_bready setup      8865.0 / 28.6
shift  FF      9421.9 / 9422.2  9.2 / 9.1      -0.46, u_a/ec_first setup        9422.2 / 9.1
=====  ======  ===============  =============  ===============================  ====================

The worst hold slack at FF, 9.1 ps flat, is on the path from ec_data[49] of
``u_a`` into the model check's own capturing register, and depends on that
top's clock tree.

Scan
----

Scan is full, with eight chains from scan_in[k] to scan_out[k]. Each scan_out
is driven through an AND with scan_mode and is low while scan_mode is low.
The six reset synchronizer flops are on no chain, and the 60 spare flops
(Spare cells) are on the chains of their clocks like any other flop. The
chains are described for ATPG in ``views/txd_scan.def`` (DEF SCANCHAINS,
flops in shift order under the component names of the final DEF, with the
polarity of each flop), summarized in ``views/txd_scan.txt``.

==========  =========  =========  ============================================
mode        scan_mode  scan_en    clock pins and resets
==========  =========  =========  ============================================
shift       1          1          clk and axi_clk on one 100 MHz test clock,
                                  rst_n and axi_rst_n high
capture     1          0          test clock pulses of the pattern, rst_n and
                                  axi_rst_n high for at least three edges of
                                  each clock before the pulse
functional  0          0          clk at 1.0 ns, axi_clk at 2.0 ns
==========  =========  =========  ============================================

In shift scan_en opens all 29 clock gates, the 17 in use and the 12 spare
ones. In capture each unit and rate-table gate follows its enable flop, which
is itself on a chain, each SRAM gate follows its SRAM's chip enable, and the
spare gates stay closed, because their enables are tied low. The scan shift
check shifted all eight chains at their traced lengths and polarities on the
final netlist.

=====  ========  =====  =============
chain  clock     flops  polarity
=====  ========  =====  =============
0      axi_clk   886    non-inverting
1      clk       833    inverting
2      clk       834    non-inverting
3      clk       833    inverting
4      clk       834    non-inverting
5      clk       833    inverting
6      clk       834    non-inverting
7      clk       834    non-inverting
=====  ========  =====  =============

The chains hold 6,721 flops, and their lengths lie within 6.0% of each other
(``views/txd_scan.txt``). No chain crosses between clocks, and there are no
lock-up latches. scan_in[0] and scan_out[0] are timed against axi_clk in the
shift models, the other scan pins against clk.

Chaining the two copies
~~~~~~~~~~~~~~~~~~~~~~~

When scan_out[k] of one copy drives scan_in[k] of the other, the chip has eight
chains of 1,666 to 1,772 flops, and each of them is non-inverting, since the
two halves of a chain have the same polarity. Chain 0 then runs from axi_clk
flops to axi_clk flops, the others from clk to clk. The link is timed by the
shift models. In the model check of run release-2.0-main, with the pins
joined directly and without lock-up latches, the links had at least
9,404.0 ps of setup slack at SS and 306.4 ps (SS) and 143.8 ps (FF) of hold
slack, and the models agreed with flat timing within 0.53 ps. The chip must
time the links with the skew of its test clock between the two copies.

Leaving scan
~~~~~~~~~~~~

Shift and capture overwrite every flop on the chains, CTRL, the slot state,
the counters and the rate tables among them. scan_mode does not force the
reset synchronizers into reset. After scan_mode and scan_en fall, both clocks
must run, both resets must be applied for at least their minimum lengths
(16 clk and 8 axi_clk cycles), and software must write all 24 rate-table
words and then set RUN, as at start-up. Until then the outputs have no
defined meaning and the predictor and the entropy coder must ignore them
(Interface chapter, Leaving scan).

Spare cells
-----------

Spare cells for metal-only changes are placed after global placement, in 30
groups near the cells of each unit, and the Floorplan chapter (Spare cells)
gives the rule and the names. Each group holds 4 NAND2x1, 4 NOR2x1, 3 INVx2,
2 BUFx2, 1 AO22x1 and 2 SDFHx1, each flop with an AND2x2 on its D, and its own
TIELOx1 and TIEHIx1, all RVT. Every unit also has one spare ICGx2, and each of
clk and axi_clk has one beside its pin with a tie cell of its own. The set is
614 cells: 420 gates, 60 flops, 60 reset gates, 12 clock gates and 62 tie
cells (``build/txd/place/spares.txt``).

A spare flop is clocked by the free-running clock of its unit's domain, clk
for the core units and axi_clk for the register file and the rate tables. It
resets to 0 with its domain through its AND2, and it is on a scan chain. A
spare clock gate has CLK on the free-running clock, SE on scan_en, ENA tied
low and GCLK open, so a change can add a gated clock in a unit or at the
root. The gates, reset gates, tie cells and tie nets are dont_touch, and a
metal change must clear dont_touch on the instance and its tie net before it
reconnects a pin. The flops and clock gates are not dont_touch, because the
tree builder connects their clock pins. The flow checks at route and at the
final stage that every listed spare is present, placed and tied, and ``make
check-spares`` checks the final netlist and DEF.

The centre of each group is given in block coordinates from the final DEF of
release 2.0, and the spare clock gates stand at their own sites.

===========  ======  =====  =========  ==============  ============================================
unit         groups  gates  tie cells  spare clock     group centres (um)
                                       gate (um)
===========  ======  =====  =========  ==============  ============================================
u_input      3       42     6          (20.1, 75.3)    (16.7, 75.2), (17.7, 56.5), (55.6, 79.2)
u_dct        7       98     14         (78.6, 57.2)    (44.4, 53.9), (51.6, 70.0), (59.0, 35.7),
                                                       (74.1, 57.3), (94.6, 62.5), (114.2, 56.7),
                                                       (130.9, 53.3)
u_idtx       4       56     8          (46.6, 94.5)    (27.6, 86.6), (43.8, 94.4), (67.4, 92.3),
                                                       (100.8, 35.9)
u_wht        2       28     4          (50.3, 68.9)    (46.3, 69.1), (92.3, 80.2)
u_select     3       42     6          (143.0, 96.4)   (118.9, 94.1), (139.8, 96.6), (141.3, 78.0)
u_output     3       42     6          (153.4, 43.7)   (96.3, 31.8), (149.8, 44.1), (161.9, 8.8)
u_regs       2       28     4          (133.7, 81.3)   (129.2, 80.8), (145.4, 96.0)
u_rate_dct   2       28     4          (130.6, 74.5)   (116.5, 74.3), (126.8, 74.6)
u_rate_idtx  2       28     4          (88.5, 88.0)    (85.3, 88.0), (88.8, 79.7)
u_rate_wht   2       28     4          (113.5, 83.7)   (95.4, 81.0), (110.1, 83.8)
clk          -       -      1          (80.1, 105.3)
axi_clk      -       -      1          (93.3, 106.1)
all          30      420    62         12
===========  ======  =====  =========  ==============  ============================================

Each group's centre is the middle of its cells in x and their mean row in y,
and a gate count here is the group's 14 gates without its flops and reset
gates. Release 2.0 has used no spare.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only stepping of release 2.0 starts from this checkout's routed
layout, which stays as built, and changes only wires and vias on the lower
metal layers. ``make trial`` (``flow/stepping.mk``) takes the routed build as
its base and works in a folder of its own. It applies a patch of pin moves to
the base's routed database with the metal-only stage of the flow, routes the
touched nets again, compares the DEF and every base layer of the GDS with the
base's, times every endpoint in the fan-out of the touched nets before and
after in both modes at SS and FF, synthesizes a copy of the RTL with the
stepping's version byte for the equivalence check, and signs the result off
with its own configuration. The patch may change M2, M3, V1 and V2, and M1
only as the lower layer of V1.

Each bit of the version byte has its own TIEHI and TIELO and a buffer whose
input sits on the net of the tie that gives the bit's value (Interface
chapter, Register interface). Placement keeps the ties, the buffer and their nets, so
a bit flips by one pin move: the buffer's input moves to the other tie net.
``make stepping-patch`` writes the patch for a version byte from the base's
final DEF. The committed patch ``flow/eco/trial_2_0.txt`` takes 0x20 to 0xDF
by eight moves, one on the A pin of each bit's buffer
(``u_regs.g_version[k].u_tie.u_buffer``), and it names the base by the
SHA-256 sum of its final DEF, which begins ``4a5730739a1d`` as in run
release-2.0-main.

In run trial-2.0 (runs/trial_stepping_2.0.rst) ``make trial`` applied this
patch to the release 2.0 layout. It moved 8 pins, left every cell as placed,
routed 16 nets again with new wire on M2 and M3 and vias on V1 and V2, and
left every base layer of the GDS equal to the base's. The eight endpoints in
the fan-out, ``u_regs.read_data[0]`` to ``[7]``, lost at most 3.15 ps of
setup (shift mode at SS) and 1.02 ps of hold (SS). The trial's sign-off passed
every check but the record, which has no row for a trial.

A change that needs more than a version bit takes gates from the group of its
unit. A fix to a gate enable, an SRAM enable or the AXI side can use a spare
flop on the free-running clock, which resets with its domain and is on a
chain, and a new gated clock can use the unit's spare clock gate. The set has
no spare SRAM gate or reset synchronizer stage.

Power
-----

Power at TT (0.70 V, 25 C) of one copy, from ``views/txd_power.rpt`` of
release 2.0 (run release-2.0-main). The sustained window paces one block
every 8 cycles over the 12 contexts, and the idle window has no blocks.

========================  ==============  ==============
part                      sustained       idle
========================  ==============  ==============
SRAMs (7)                 13.995 mW       0.902 mW
u_inbuf0                  1.650 mW        0.129 mW
u_inbuf1                  1.651 mW        0.129 mW
u_rec_idtx                1.820 mW        0.129 mW
u_rec_dct                 2.600 mW        0.129 mW
u_lvl_wht                 1.922 mW        0.129 mW
u_lvl_idtx                1.743 mW        0.129 mW
u_lvl_dct                 2.609 mW        0.129 mW
clock network (288)       3.568 mW        0.436 mW
registers (6,739)         7.792 mW        0.255 mW
other logic (32,236)      4.424 mW        0.005 mW
standard cells (39,263)   15.784 mW       0.696 mW
total                     29.779 mW       1.598 mW
========================  ==============  ==============

Idle standard-cell power is 4.4% of the sustained figure, against the
block's limit of 15%. With the SRAMs, an idle copy draws 5.4% of its
sustained power, 1.598 mW, of which 0.902 mW is SRAM leakage. The registers
include the 60 spare flops, which run on the free-running clocks, and the 12
spare clock gates, which drive no load. Each SRAM sits behind its own clock
gate, opened by its chip enable in the cycle of an access, and its clock pin
did not toggle in the idle window. The SRAM figures rest on the kit's
typical-only SRAM Liberty and are estimates. That Liberty charges 2.69 pJ for
every cycle at the clock pin, whether or not the SRAM is read or written. The
sign-off command's figure, which averages the whole workload run and adds
3 mW for each SRAM, is 44.272 mW in run release-2.0-main.

The sign-off command's static drop on the release 2.0 layout in run
release-2.0-main is 1.897% on VDD (13.3 mV, at u_rec_dct) and 2.109% on VSS
(14.8 mV, at u_inbuf0), against the block's limit of 3% per rail, which is
its share of the chip's budget. It was computed at TT with the workload's
activity, each SRAM at its Liberty power and the 3 mW of the limits, and the
20 feed points of each net under Supply as the only sources. Bump alignment
gives what is known of the drop at other alignments and orientations. A
sparser bump array over the block is not allowed.

Sign-off notes
--------------

The views in this chapter are of the release 2.0 layout (39,263 placed cells,
34,416 cells after synthesis), laid out by the flow from the synthesis of
the RTL with version byte 0x20. The whole sign-off passed on it in run
release-2.0-main: SIGNOFF PASS with 30 checks passed and frozen, antenna,
levels and record not applicable. No check was left unrun. The frozen check
does not apply, because release 2.0 has new base layers, and the record
check wrote its 19 figures to runs/signoff.csv without comparing them. The
fault check planted nine faults, and each was caught. A tenth, the clock gate
fault of the idle power check, is planted only by a release run. The worst
slacks are +48.5 ps of setup (func SS, inside ``u_dct.u_inv_row``) and
+11.6 ps of hold (func and shift FF, into an SI pin in ``u_input``). What the
sign-off does not cover is listed under Open items.

Open items
----------

- The chip's bump plan must confirm the bump array under Supply. The drop
  was run at the 14 alignments under Bump alignment, and no release was run
  between them.
- No timing of the real chip top with the two copies has been run. The model
  check covers a small top with registers at the pins.
- The skew between the clk and axi_clk pins is a requirement on the chip's
  clock tree that the block cannot check (Clocks, Clock pin skew).
- The sign-off command's DRC deck runs on 40 of the die's 198 windows a
  draw. On release 2.0, 30 draws (the default one and seeds 1 to 25, 27, 29,
  31 and 33) covered 150 windows with no marker beyond the rules that stock
  blocks also break. The other 48 windows rest on the flow's own deck, run on
  exactly those windows as a stand-in (runs/release_2.0.rst, DRC coverage).
- The RTL comparison is not a full proof. 596 of its 20,655 compare points
  (the dequantizer's product bits) rest on 64 random runs of 20,000 cycles
  (run release-2.0-main).
- LVS and the equivalence proof treat the SRAMs as black boxes. The GDS
  holds each SRAM as an empty cell of its LEF size, because the kit ships no
  layout for these macros, so the chip's GDS merge must supply them.
- The SRAM views are typical only, so timing, power and drop on the SRAMs
  are estimates. The hold slack at the SRAM inputs at FF, at least +25.0 ps
  (u_lvl_idtx, ``make macro-hold``), is an estimate for the same reason.
- The kit defines no antenna rules, and the abstract has no antenna data.
- The capture cycle is not timed by any mode of the block's constraints, and
  scan_en has no arc in either model, so its switch between shift and
  capture is untimed at the block's pins.
- The sequence for leaving scan (Scan) has not been simulated. The scan
  check covers shift only.
- In the functional mode the paths from scan_in to the flops' SI pins are
  timed with scan_en at 0, although no flop then takes SI. They are port
  paths, so the functional models carry setup and hold arcs on scan_in and
  chip timing checks them.
- OpenSTA and the layout tool read an output budget given with
  ``-reference_pin`` differently, from the late and the early clock arrival
  at that pin. Only the layout tool's read-back is held to the layout's
  slack (Hand-off views chapter, Read-back checks).
- The model check does not check the minimum period and pulse width arcs,
  the pin limits of the models or power. On release 2.0 its largest
  difference is 0.73 ps pessimistic, on axi_bready setup at SS.
- No make rule reads the SCANCHAINS section back into a layout tool, and no
  run record holds such a read-back.
- Release 2.0 has no metal-only stepping. The trial stepping checks that one
  can be made on this layout (Spare cells, Metal-only changes), and the
  sign-off command compares only the worst path of each check, so a later
  stepping needs its own fan-out timing.
- Two mutants survive in run release-2.0-main, the same two that were shown
  to change no output (Verification chapter, Mutants).
- The synthesized size is about a fifth below the planned 43,500 logic
  cells (Plan, Size), and the outline is the one sized from the synthesis
  of the frozen RTL.
