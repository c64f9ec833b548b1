Integration notes
=================

The block is placed twice on the chip, once per encoder pipeline. Each copy
is the same hard macro, ``txd``, with its own clocks, resets, sample stream,
reconstruction port, entropy-coder port, register interface and scan chains.

Release 1.2 is a metal-only change of release 1.1: three spare gates of the
register file are connected in metal and seven nets are routed again, and
every cell, pin and supply wire stays where release 1.1 placed it. The
figures in this chapter are those of the release 1.2 layout and of the views
built from it, each with the run that gave it (runs/release_1.2.rst). Run
release-1.2-main built the layout and ran the whole sign-off in the working
checkout, and run release-1.2-clean rebuilt it with ``make release`` from a
clean clone, with the same final DEF, GDS, netlist and SPEF. Figures that
were not measured again on release 1.2 are release 1.1's and name their run
(runs/release_1.1.rst), and figures of release 1.0 stand beside some of them
(run release-main, runs/release_1.0.rst). The eleven views committed in
``views/`` are those that the sign-off's rebuilt check of run
release-1.2-clean found equal to the build. The Hand-off views chapter
describes how each is made and checked.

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
west   M4     201   162, 39          y 44.06 to 93.72   rec_* 44.06 to 47.64, in_* 48.58 to
                                                        93.72
east   M4     74    1, 73            y 2.50 to 29.02    ec_*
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
run release-1.2-clean). The abstract of release 1.2 equals release 1.1's. The
row along the south edge holds no cells and has no rail, and the M9 straps
end at the die edge. In release 1.0 that row's via stacks and the abstract's
blockage reached 0.040 um past the south edge.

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
(Orientation). The table gives the worst drop of each rail in run
release-1.1-main (runs/release_1.1.rst), with the release 1.0 layout run the
same way beside it. The alignments were not run again on release 1.2, whose
cells and supply wires are those of release 1.1. Each pad feeds the straps of
its net within 8 um of its centre, as under Supply.

================================  ===========  ================  ================  =======  =======
alignment                         feed points  VDD, 1.1          VSS, 1.1          VDD,     VSS,
                                  VDD / VSS                                        1.0      1.0
================================  ===========  ================  ================  =======  =======
R0, VDD at (25, 25)               20 / 20      1.890% (13.2 mV)  2.116% (14.8 mV)  2.319%   2.793%
R0, VSS at (25, 25)               20 / 20      2.144% (15.0 mV)  1.887% (13.2 mV)  2.832%   2.316%
R0, VDD at (25, 25), +25 x        23 / 24      1.570% (11.0 mV)  1.820% (12.7 mV)  1.986%   2.345%
R0, VSS at (25, 25), +25 x        23 / 24      1.899% (13.3 mV)  1.563% (10.9 mV)  2.451%   1.956%
R0, VDD at (25, 25), +25 y        26 / 33      1.604% (11.2 mV)  1.687% (11.8 mV)  2.095%   2.133%
R0, VSS at (25, 25), +25 y        34 / 27      1.721% (12.0 mV)  1.580% (11.1 mV)  2.144%   2.060%
R0, VDD at (25, 25), +25 x +25 y  32 / 38      1.678% (11.7 mV)  1.549% (10.8 mV)  2.163%   1.915%
R0, VSS at (25, 25), +25 x +25 y  37 / 34      1.552% (10.9 mV)  1.645% (11.5 mV)  1.916%   2.074%
MX, VDD at (25, 25)               20 / 20      2.410% (16.9 mV)  1.972% (13.8 mV)  3.164%   2.435%
MX, VSS at (25, 25)               20 / 20      2.006% (14.0 mV)  2.296% (16.1 mV)  2.475%   3.020%
MY, VDD at (25, 25)               22 / 23      1.583% (11.1 mV)  1.842% (12.9 mV)  1.996%   2.371%
MY, VSS at (25, 25)               22 / 23      1.960% (13.7 mV)  1.614% (11.3 mV)  2.527%   2.038%
R180, VDD at (25, 25)             22 / 23      2.160% (15.1 mV)  1.722% (12.1 mV)  2.781%   2.173%
R180, VSS at (25, 25)             22 / 23      1.731% (12.1 mV)  1.967% (13.8 mV)  2.182%   2.532%
================================  ===========  ================  ================  =======  =======

Every alignment is within the limit of 3% per rail. The worst is MX with VDD
at (25, 25), 2.410% at the supply pins of u_inbuf0, 0.590 points under the
limit. The worst point of every run lies at the supply pins of an SRAM
(u_inbuf0, u_rec_idtx, u_rec_dct or u_lvl_wht). In release 1.0 MX missed the
limit at both phases (3.164% on VDD and 3.020% on VSS, both at u_inbuf0).

Each orientation of the Orientation table is therefore allowed at the
alignments that it was run at: R0 with its origin on any point of the 25 um
grid, and MX, MY and R180 with the outline's lower left corner placed as
above, at either phase. Alignments between these points were not run, and
neither was any alignment of the mirrored orientations other than the two
phases.

Two copies
~~~~~~~~~~

With both copies in R0 and each origin on the 25 um grid of the bump array,
the origins of the two copies differ by a multiple of 25 um in x and in y,
and every such step gives each copy one of the alignments run. The drop sets
no other limit on the step, which is left to the keep-outs and to the
routing between the facing pin edges.

Clocks
------

==========  ==========  ===========================  =================  ===============================
clock       pin         functional                   scan shift         pin load, SS / FF (release 1.0)
==========  ==========  ===========================  =================  ===============================
clk         clk         1.0 ns                       10 ns              2.443 / 2.900 fF (9.08 / 9.53)
axi_clk     axi_clk     2.0 ns, clk divided by 2     10 ns, the same    0.739 / 0.816 fF (1.363 /
                                                     edges as clk       1.592)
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
a BUFx8. Of the pin loads (``views/txd_ss.lib``, ``views/txd_ff.lib``),
0.185 fF on clk and 0.213 fF on axi_clk are wire. The clk pin still loads its
driver about 3.3 times as much as the axi_clk pin at SS and 3.6 times at FF,
so equal drivers do not give equal arrival. In the model check of run
release-1.2-clean each pin had its own BUFx12f, and clk arrived 7.6 ps after
axi_clk at SS, as in release 1.1 (9.9 ps in release 1.0). The chip's clock
tree must balance the two pins.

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
SS      clk         5,836       180.31 / 194.36 /     190.10 / 198.21 /
                                207.60 ps             206.48 ps
SS      axi_clk     881         192.27 / 202.24 /
                                210.90 ps
FF      clk         5,836       101.09 / 112.13 /     109.62 / 114.73 /
                                124.53 ps             120.93 ps
FF      axi_clk     881         111.04 / 115.93 /
                                122.25 ps
======  ==========  ==========  ====================  =====================

From an ideal edge the mean register arrival on clk is 7.9 ps earlier than on
axi_clk at SS and 3.8 ps earlier at FF. With the constraints' driver
(BUFx4_ASAP7_75t_R) on each pin, the sign-off command of run release-1.2-clean
gives mean arrivals of 206.2 ps on clk and 205.8 ps on axi_clk at SS, and
117.7 ps on both at FF.

Clock pin skew
~~~~~~~~~~~~~~

``make clock-margin`` removes the 10 ps allowance from the constraints of
each mode, delays one clock at its pin and finds, at SS and FF and in the
functional and the scan shift mode, the largest pin skew at which every path
between the clocks still passes. Each figure is confirmed by a run that
passes at it and one that fails 0.1 ps above it. Pin skew is the arrival
difference at the two pins, with the constraints' driver on each.

The paths inside the block, between registers, SRAMs and clock gates, are
the chip's margin, because the models hide them. The paths from and to
ports are in the models, and chip timing checks them with its own clocks.
There are 1,933 register pairs between the clocks, 205 from clk to axi_clk
and 1,728 from axi_clk to clk. The figures are from run release-1.2-main on
the release 1.2 layout (runs/release_1.2.rst). The same scripts gave the same
FF figures on the release 1.1 layout. The shift mode gives the functional
figures inside the block.

======  ========  =============  =============  ===================================  ===========
corner  axi_clk   inside,        inside, 1.0    path that fails 0.1 ps above         with ports,
                  largest pass   (failing)      the largest pass, inside             largest pass
======  ========  =============  =============  ===================================  ===========
SS      late      115.3 ps       91.3 ps        hold, u_select.count_none[1] to      82.0 ps
                                                u_regs.read_data[1]
SS      early     108.9 ps       136.8 ps       hold, u_rate_wht.entry[20][4] to     108.9 ps
                                                u_wht.cost[1][4]
FF      late      43.0 ps        34.1 ps        hold, u_select.count_none[1] to      36.2 ps
                                                u_regs.read_data[1]
FF      early     44.9 ps        55.5 ps        hold, u_rate_wht.entry[20][4] to     44.9 ps
                                                u_wht.cost[1][4]
======  ========  =============  =============  ===================================  ===========

The chip must keep the pins within 43.0 ps with axi_clk late and 44.9 ps
with axi_clk early, both at FF and on hold, inside the block. With the port
paths counted the limit with axi_clk late is 36.2 ps at FF, where the hold
path from scan_in[0] to an SI pin fails first; the kit's scan flop checks SI
whatever scan_en is, so that figure is pessimistic. At SS with the ports the
first failure with axi_clk late is the setup path from CTRL.RUN
(``u_regs.ctrl[0]``) to in_ready in the functional mode (82.0 ps) and the
scan_in hold path in the shift mode (99.5 ps). Release 1.0's figures are the
offsets at which the first path failed, as that release's script gave them.
Up to the 10 ps of the constraints the block keeps its signed-off slack.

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
release-1.2-clean, which ended in PASS with the same figures as release 1.1.

=====  ======  ===============  =============  ===============================  ====================
mode   corner  worst setup,     worst hold,    largest model - flat             whole top flat,
               model / flat     model / flat                                    setup / hold
=====  ======  ===============  =============  ===============================  ====================
func   SS      366.4 / 366.5    26.1 / 26.2    -1.46, u_a/ec_ready hold         32.8 / 26.2
func   FF      671.1 / 671.1    0.3 / 0.2      -0.46, u_a/ec_last setup         396.2 / 0.2
shift  SS      8918.0 / 8917.9  26.2 / 26.2    -1.46, u_a/ec_ready hold         8917.9 / 26.2
shift  FF      9450.2 / 9450.2  0.3 / 0.2      -0.46, u_a/ec_data[11] setup     9450.2 / 0.2
=====  ======  ===============  =============  ===============================  ====================

The worst hold slack at FF, 0.2 ps flat, is on the path from ec_data[62] of
``u_a`` into the model check's own capturing register, and depends on that
top's clock tree.

Scan
----

Scan is full, with eight chains from scan_in[k] to scan_out[k]. Each scan_out
is driven through an AND with scan_mode and is low while scan_mode is low.
The six reset synchronizer flops and the 50 spare flops (Spare cells) are on
no chain. The chains are described
for ATPG in ``views/txd_scan.def`` (DEF SCANCHAINS, flops in shift order
under the component names of the final DEF, with the polarity of each flop),
summarized in ``views/txd_scan.txt``.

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

In shift scan_en opens all 17 clock gates. In capture each unit and
rate-table gate follows its enable flop, which is itself on a chain, and each
SRAM gate follows its SRAM's chip enable. The scan shift check shifted all
eight chains at their traced lengths and polarities on the final netlist.

=====  ========  =====  =============
chain  clock     flops  polarity
=====  ========  =====  =============
0      axi_clk   870    non-inverting
1      clk       827    inverting
2      clk       827    inverting
3      clk       827    inverting
4      clk       828    non-inverting
5      clk       827    inverting
6      clk       827    inverting
7      clk       828    non-inverting
=====  ========  =====  =============

The chains hold 6,661 flops, as in release 1.0, and their lengths lie within
4.9% of each other (``views/txd_scan.txt``). No chain crosses between clocks, and there are no
lock-up latches. scan_in[0] and scan_out[0] are timed against axi_clk in the
shift models, the other scan pins against clk.

Chaining the two copies
~~~~~~~~~~~~~~~~~~~~~~~

When scan_out[k] of one copy drives scan_in[k] of the other, the chip has eight
chains of 1,654 to 1,740 flops, and each of them is non-inverting, since the
two halves of a chain have the same polarity. Chain 0 then runs from axi_clk
flops to axi_clk flops, the others from clk to clk. The link is timed by the
shift models. In the model check, with the pins joined directly and without
lock-up latches, the links had at least 9,464.5 ps of setup slack at SS and
258.6 ps (SS) and 121.0 ps (FF) of hold slack, and the models agreed with
flat timing within 0.72 ps (run release-1.1-main, runs/release_1.1.rst, Model
check; not read again on release 1.2). The chip must time the links with the skew of its test clock between the two
copies.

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

Spare cells for metal-only changes are placed after global placement, in 25
groups near the cells of each unit (one group for u_wht, u_regs and each rate
table, three for u_input, u_select and u_output, four for u_idtx, seven for
u_dct). Each group is one row about 6 um long with 4 NAND2x1, 4 NOR2x1,
3 INVx2, 2 BUFx2, 1 AO22x1 and 2 SDFHx1, all RVT, and its own TIELOx1 and
TIEHIx1, so 400 gates and 50 tie cells in all, about 1% of the cells. A gate
is named spare_<unit>_<kind>_<n>, with the unit's name less its ``u_`` (for
example spare_input_nand_0) and kind nand, nor, inv, buf, mux or flop. The
mux is an AO22x1, because the library has no 2:1 mux, and a spare inverter on
the select makes one. The tie cells spare_<unit>_tielow_<g> and
spare_<unit>_tiehigh_<g> drive the nets spare_<unit>_low_<g> and
spare_<unit>_high_<g>. NAND inputs are tied high and every other input low,
and all spare outputs are open. A spare flop is clocked from its unit's gated
clock through the tree, with D, SI and SE tied low, and is on no scan chain.

The combinational spares, the tie cells and the tie nets are dont_touch, so
repair and the leakage swaps leave them. A metal change must clear
dont_touch on the instance and its tie net before it reconnects a pin. The
flops are not dont_touch, because the tree builder must connect their clock
pins. The spares are counted in every cell, area and threshold figure from
placement on, and left out of the synthesis and floorplan figures and the
unit sizes. The flow checks at route and at the final stage that every
listed spare is present, placed and tied, and ``make check-spares`` checks
the final netlist and DEF. The list is written to
``build/txd/place/spares.txt``.

The groups stand as release 1.1 placed them (run release-1.1-main), and
release 1.2 moved none of them. The centre of each group is given in block
coordinates as placement reported it.

===========  ======  =====  =========  ==============================  ============================================
unit         groups  gates  tie cells  spare flops clocked by          group centres (um)
===========  ======  =====  =========  ==============================  ============================================
u_input      3       48     6          ``u_gate_input.u_icg``          (16.9, 53.5), (20.0, 77.8), (59.0, 74.5)
u_dct        7       112    14         ``u_gate_dct.u_icg``            (26.2, 98.8), (53.4, 49.1), (58.5, 28.9),
                                                                       (81.7, 99.1), (84.4, 54.0), (115.5, 86.4),
                                                                       (116.9, 51.3)
u_idtx       4       64     8          ``u_gate_idtx.u_icg``           (42.3, 92.9), (44.7, 66.7), (63.0, 88.6),
                                                                       (102.7, 35.6)
u_wht        1       16     2          ``u_gate_wht.u_icg``            (76.0, 70.5)
u_select     3       48     6          ``u_gate_select.u_icg``         (120.0, 65.9), (131.1, 87.2), (138.9, 68.0)
u_output     3       48     6          ``u_gate_output.u_icg``         (99.9, 34.8), (150.5, 39.4), (163.6, 10.3)
u_regs       1       16     2          ``u_gate_regs.u_icg``           (126.1, 95.8)
u_rate_dct   1       16     2          ``u_rate_dct.u_gate.u_icg``     (103.2, 92.6)
u_rate_idtx  1       16     2          ``u_rate_idtx.u_gate.u_icg``    (70.9, 77.8)
u_rate_wht   1       16     2          ``u_rate_wht.u_gate.u_icg``     (92.9, 77.2)
all          25      400    50
===========  ======  =====  =========  ==============================  ============================================

Metal-only changes
~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1's routed layout with three spares of u_regs
connected in metal (runs/release_1.2.rst gives the patch). Every other group
is as placed. The u_regs group now has 3 NAND2, 4 NOR2, 2 INV, 2 BUF and 2
SDFH left, and no AO22.

==========  ========================  ==============================================
ID bit      in the 1.2 layout         a later metal-only stepping
==========  ========================  ==============================================
0           spare_regs_nand_0 pin B   moves that pin from spare_regs_low_0 to
            on the tie-low net        spare_regs_high_0
1           spare_regs_mux_0 pin B2   moves that pin from spare_regs_high_0 to
            on the tie-high net       spare_regs_low_0
2 to 7      folded into the read      needs an AND of the ID select (net _27367_)
            multiplexer               with a tie level, ORed into the bit's read
                                      term: three or four gates a bit
==========  ========================  ==============================================

The spares left in u_regs make two more such bits (a NAND2 tied high serves
as an inverter). Further bits take gates from the u_select group at
(131.1, 87.2) or the u_rate_dct group at (103.2, 92.6). The spare flops are
clocked only by their units' gated clocks, have no reset and are on no scan
chain, and there is no spare clock gate, so a change that needs a flop on
the ungated clock, a reset flop or a new gate enable has no spare for it
until new base layers add one.

Power
-----

Power at TT (0.70 V, 25 C) of one copy, from ``views/txd_power.rpt`` of
release 1.2 (run release-1.2-main, rebuilt equal in run release-1.2-clean). The
sustained window paces one block every 8 cycles over the 12 contexts, and the
idle window has no blocks.

========================  ==============  ==============
part                      sustained       idle
========================  ==============  ==============
SRAMs (7)                 13.994 mW       0.902 mW
u_inbuf0                  1.651 mW        0.129 mW
u_inbuf1                  1.652 mW        0.129 mW
u_rec_idtx                1.820 mW        0.129 mW
u_rec_dct                 2.599 mW        0.129 mW
u_lvl_wht                 1.922 mW        0.129 mW
u_lvl_idtx                1.743 mW        0.129 mW
u_lvl_dct                 2.608 mW        0.129 mW
clock network (270)       3.373 mW        0.305 mW
registers (6,717)         7.784 mW        0.189 mW
other logic (31,892)      4.404 mW        0.004 mW
standard cells (38,879)   15.561 mW       0.499 mW
total                     29.555 mW       1.401 mW
========================  ==============  ==============

Idle standard-cell power is 3.2% of the sustained figure, against the
block's limit of 15%. With the SRAMs, an idle copy draws 4.7% of its
sustained power, 1.401 mW, of which 0.902 mW is SRAM leakage. In release
1.0, with the SRAM clock pins on the ungated root tree, an idle copy drew
20.324 mW. Each SRAM now sits behind its own clock gate, opened by its chip
enable in the cycle of an access, and its clock pin did not toggle in the
idle window. The SRAM figures rest on the kit's
typical-only SRAM Liberty and are estimates. That Liberty charges 2.69 pJ for
every cycle at the clock pin, whether or not the SRAM is read or written. The
sign-off command's figure, which averages the whole workload run and adds
3 mW for each SRAM, is 44.050 mW in run release-1.2-clean (43.877 mW in
release 1.1 and 53.558 mW in release 1.0). The rise from release 1.1 comes
from the netlist SRAM model of release 1.2, whose read data turns unknown
outside the cycle after a read, and the power run counts those transitions
as toggles (runs/release_1.2.rst).

The sign-off command's static drop on the release 1.2 layout in run
release-1.2-clean is 1.90% on VDD (13.3 mV, at u_rec_dct) and 2.12% on VSS
(14.9 mV, at u_inbuf0), against the
block's limit of 3% per rail, which is its share of the chip's budget. It
was computed at TT with the workload's activity, each SRAM at its Liberty
power and the 3 mW of the limits, and the 20 feed points of each net under
Supply as the only sources. Bump alignment gives the drop at other
alignments and orientations. A sparser bump array over the block is not
allowed.

Sign-off notes
--------------

The views in this chapter are of the release 1.2 layout (38,879 placed
cells), which is release 1.1's routed layout with the metal-only change of
the version byte (Spare cells, Metal-only changes). Release 1.1 carries the
RTL change of commit 6c06dfd, which puts a clock gate in front of each SRAM
macro, opened by its chip enable, a buffer beside each clock pin, the port
buffers on the reset pins, an empty row along the south edge with the M9
straps cut to the die edge, the IDTX and WHT rate tables beside their lanes
and 25 groups of spare cells. The whole sign-off with its frozen check passed
on the release 1.2 layout with no check left unrun: SIGNOFF PASS with 31
checks in run release-1.2-main, whose record check only wrote its figures,
and with 32 checks, the record compared, in run release-1.2-clean. The
frozen check found no cell added, removed, moved or resized and seven nets
routed again. What the sign-off does not cover is listed under Open items.

Open items
----------

- The chip's bump plan must confirm the bump array under Supply. The drop
  was run at the 14 alignments under Bump alignment, which move the array in
  steps of 25 um, and not between them.
- No timing of the real chip top with the two copies has been run. The model
  check covers a small top with registers at the pins.
- The skew between the clk and axi_clk pins is a requirement on the chip's
  clock tree that the block cannot check (Clocks, Clock pin skew).
- The sign-off command's DRC deck runs on 40 of the die's 198 windows a
  draw. On the release 1.2 layout 49 draws (the default and seeds 1 to 48,
  run release-1.2-main) covered 166 windows, all without a marker beyond the
  rules that stock blocks also break. The other 32 windows, most of them
  over the SRAM row, were not checked (runs/release_1.2.rst, DRC coverage).
- The RTL comparison is not a full proof. 595 of its 20,622 compare points
  (the dequantizer's product bits) rest on 64 random runs of 20,000 cycles
  (run release-1.2-clean).
- LVS and the equivalence proof treat the SRAMs as black boxes. The GDS
  holds each SRAM as an empty cell of its LEF size, because the kit ships no
  layout for these macros, so the chip's GDS merge must supply them.
- The SRAM views are typical only, so timing, power and drop on the SRAMs
  are estimates.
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
  the pin limits of the models or power. On an earlier layout the model
  writer gave ec_ready a falling hold arc 2.9 ps above the timer's worst
  path, for a cause not found. On the release 1.1 layout ec_ready hold lies
  1.46 ps below flat timing at SS, the largest difference of the check, and
  the arc was not examined again. Release 1.2 gives the same difference.
- No make rule reads the SCANCHAINS section back into a layout tool, and no
  run record holds such a read-back.
- Release 1.2 is the first metal-only change made with the spare cells. Its
  timing was compared with release 1.1's at every endpoint in the fan-out of
  the touched nets (runs/release_1.2.rst, Fan-out of the touched nets), but
  the sign-off command itself compares only the worst path of each check.
- Two mutants survive, both shown to change no output.
- The synthesized size is about a fifth below the planned 43,500 logic
  cells (Plan, Size), and the outline is the one sized from the synthesis
  of the frozen RTL.
