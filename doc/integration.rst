Integration notes
=================

The block is placed twice on the chip, once per encoder pipeline. Each copy
is the same hard macro, ``txd``, with its own clocks, resets, sample stream,
reconstruction port, entropy-coder port, register interface and scan chains.

The figures in this chapter are those of the release 1.0 layout and of the
views built from it (runs release-main and release-clean,
runs/release_1.0.rst), unless another run is named. They are renewed at each
release. The eleven views committed in ``views/`` are those that the
sign-off's rebuilt check found equal to the build of release 1.0, and the
Hand-off views chapter describes how each is made and checked.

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
``views/txd_power.rpt``                                   power at TT, sustained and idle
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
and 0.084 um deep. Positions below are in block coordinates and were read
from ``views/txd.lef``.

=====  =====  ====  ===============  =================  ======================================
edge   layer  pins  inputs, outputs  span (um)          ports, span (um)
=====  =====  ====  ===============  =================  ======================================
west   M4     201   162, 39          y 44.06 to 90.65   rec_* 44.06 to 47.64, in_* 49.73 to
                                                        90.65
east   M4     74    1, 73            y 2.11 to 39.86    ec_*
north  M5     128   79, 49           x 28.03 to 171.38  scan_* 28.03 to 76.92, clk 80.45,
                                                        rst_n, axi_rst_n and axi_clk 94.18 to
                                                        94.39, other axi_* 136.42 to 171.38
south         0
=====  =====  ====  ===============  =================  ======================================

Orientation
~~~~~~~~~~~

Both copies are placed in R0 (DEF ``N``). The supply pins are vertical M9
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
R0 (N)                      the pattern under Supply         as planned                      both copies
MX (FS)                     same x positions as R0, so on    clocks, resets, register        only where the chip reaches
                            the same grid                    interface and scan on the       those pins from the south,
                                                             south edge, macro row north     and a new drop run
MY (FN)                     VSS centred at 2.452 + 2.32k um  stream and reconstruction on    only with the origin moved as
                            from the origin, on the grid of  the east edge, entropy coder    above, a bump phase made for
                            an R0 copy only with the origin  on the west                     that copy and a new drop run
                            moved 0.642 um east
R180 (S)                    as MY                            as MY, and north pins south     as MY
R90 (W), R270 (E), FW, FE   horizontal, across M9            M4 pins on the north and        not allowed
                                                             south edges, across M4
==========================  ===============================  ==============================  ==============================

The static drop was computed for R0 only. Any other orientation changes
which straps the bumps feed, and the 0.21 points of margin on VSS (under
Power) leave little room for that.

Blockage and keep-out
~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M9 and the threshold implant layers over its whole
area, from y = -0.040 um to the north edge. The chip therefore routes no
wire over the block, and its M8 and M9 mesh stops at the block.

Chip cells and chip supply straps are kept 1.08 um (four rows) from the
outline on all sides. This is the halo that the block keeps around its own
SRAMs so that the router can reach their pins, and it also clears the block's
shapes that cross the south edge, by 0.046 um in the GDS (read-back of run
release-main, runs/release_1.0.rst) and 0.040 um in the abstract's blockage.

Supply
~~~~~~

VDD and VSS are pins on the M9 straps (``views/txd.lef``), which are the only
supply shapes of the abstract. Inside the block the rails and the SRAM supply
stripes rise to M9 through via stacks, so M3 to M7 carry no supply straps. The
VDD straps run from y = -0.009 um, just past the south edge, to y = 107.230 um,
2.120 um short of the north edge. The VSS straps end at y = 107.199 um, and
the 27 of them over the three macro channels and the strip east of the macro
row start at y = -0.040 um, the others at y = -0.009 um.

=====  =====  ==========  =====  ======  ===================  ===================  ========
net    layer  direction   width  straps  first strap, x (um)  last strap, x (um)   pitch
=====  =====  ==========  =====  ======  ===================  ===================  ========
VSS    M9     vertical    0.66   74      2.764 to 3.424       172.124 to 172.784   2.32 um
VDD    M9     vertical    0.66   73      3.924 to 4.584       170.964 to 171.624   2.32 um
=====  =====  ==========  =====  ======  ===================  ===================  ========

VSS and VDD alternate every 1.16 um, centre to centre. The supply enters
through the chip's bumps over the block, whose pads land on these straps, and
the static drop counts these feed points alone. A chip M9 strap may also meet
a strap of the same net end-on at the south edge. The chip's M8 does not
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

Two copies
~~~~~~~~~~

Each copy must have its origin on a corner of the bump array with a VDD bump
at (25, 25) in block coordinates. The origins of the two copies therefore
differ by (50a, 50b) um with a + b even. In one row the smallest such step is 200 um,
which leaves 25.094 um between the outlines and 22.93 um between the
keep-outs. Stacked, the step is also 200 um and leaves 90.65 um. A step that
puts the second copy on the other phase of the checkerboard is not covered
by the drop run.

Clocks
------

==========  ==========  ===========================  =================  ==================
clock       pin         functional                   scan shift         pin load, SS / FF
==========  ==========  ===========================  =================  ==================
clk         clk         1.0 ns                       10 ns              9.08 / 9.53 fF
axi_clk     axi_clk     2.0 ns, clk divided by 2     10 ns, the same    1.363 / 1.592 fF
                                                     edges as clk
==========  ==========  ===========================  =================  ==================

clk and axi_clk must come from one divider, with axi_clk rising on every
other rising edge of clk at the pins. Paths between the two clocks inside the
block are timed as synchronous, at 1 ns in each direction. The skew between
the two clock pins of a copy must stay within 10 ps at every corner and in
both modes. The block's constraints add these 10 ps to the uncertainty of
every path between the clocks (40 ps setup, 18 ps hold), so its slack holds
only while the chip keeps the skew. The models contain no path between the
clocks inside the block, so chip timing must check the skew itself.

Note that the clk pin loads its driver six to seven times as much as the
axi_clk pin (pin loads from ``views/txd_ss.lib`` and ``views/txd_ff.lib``), so
equal drivers do not give equal arrival. In the model check each pin had a
separate BUFx12f, and clk arrived 9.9 ps after axi_clk at SS (model check of
run release-main, runs/release_1.0.rst). The chip's clock tree must balance the
two pins to the limit.

In scan shift both pins carry the 100 MHz test clock with the same edges.

Insertion delay
~~~~~~~~~~~~~~~

Both trees inside the block are built to one insertion-delay target. The
models give it as minimum and maximum clock tree path arcs, which contain the
block's 5% derates. The figures below are the rising arcs at 10 ps of
transition at the pin, from ``views/txd_ss.lib`` and ``views/txd_ff.lib``.
The shift models give the same rising arcs. Each further 10 ps of transition
adds about 2 to 3 ps at SS and 1 to 2 ps at FF.

======  ==========  ==========  ==========
corner  clock       min         max
======  ==========  ==========  ==========
SS      clk         167.97 ps   196.95 ps
SS      axi_clk     196.03 ps   211.05 ps
FF      clk         98.73 ps    118.44 ps
FF      axi_clk     107.86 ps   118.28 ps
======  ==========  ==========  ==========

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

rst_n and axi_rst_n are asynchronous and have no budget. Each reaches only
the first stage of its synchronizer, bounded to one period of its clock
(1,000 ps and 2,000 ps without clock latency), and has no hold check.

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
nominal delay, while the setup, hold and clock tree path arcs already
contain the 5%. When the model check was set up, the model instances kept
out of the derate gave outputs 17 to 29 ps optimistic at SS against flat
timing (Hand-off views chapter, Timing models against flat timing).

No port path passes an SRAM, so the arcs do not rest on the SRAM views. The
block's internal paths into and out of its SRAMs, which the models hide, are
timed on the kit's typical-only SRAM views with a 10% derate, so the block's
slack on them is an estimate.

The model check places two copies on a small top, with a register at every
pin and the scan outputs of the first copy joined to the scan inputs of the
second, and times each boundary path with the models and flat. Its bounds
are 2.0 ps optimistic and 5.0 ps pessimistic at each of the 790 boundary
ports. The figures are slack in ps from the model check of run release-main
(runs/release_1.0.rst, Model check), which ended in PASS.

=====  ======  ===============  =============  ===============================  ====================
mode   corner  worst setup,     worst hold,    largest model - flat             whole top flat,
               model / flat     model / flat                                    setup / hold
=====  ======  ===============  =============  ===============================  ====================
func   SS      339.1 / 338.0    39.1 / 38.2    -1.98, u_a/ec_data[43] setup     25.3 / 36.9
func   FF      660.7 / 659.8    4.6 / 3.7      -1.51, u_a/ec_type[0] setup      396.2 / 3.7
shift  SS      8946.1 / 8946.3  39.1 / 38.2    -1.98, u_a/ec_data[60] setup     8946.3 / 36.9
shift  FF      9462.3 / 9462.4  4.6 / 3.7      -1.51, u_a/ec_type[0] setup      9461.5 / 3.7
=====  ======  ===============  =============  ===============================  ====================

Scan
----

Scan is full, with eight chains from scan_in[k] to scan_out[k]. Each scan_out
is driven through an AND with scan_mode and is low while scan_mode is low.
The six reset synchronizer flops are not scanned. The chains are described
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

In shift scan_en opens every clock gate. In capture each gate follows its
enable flop, which is itself on a chain. The scan shift check shifted all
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

The chains hold 6,661 flops and their lengths lie within 4.9% of each other
(``views/txd_scan.txt``). No chain crosses between clocks, and there are no
lock-up latches. scan_in[0] and scan_out[0] are timed against axi_clk in the
shift models, the other scan pins against clk.

Chaining the two copies
~~~~~~~~~~~~~~~~~~~~~~~

When scan_out[k] of one copy drives scan_in[k] of the other, the chip has eight
chains of 1,654 to 1,740 flops, and each of them is non-inverting, since the
two halves of a chain have the same polarity. Chain 0 then runs from axi_clk
flops to axi_clk flops, the others from clk to clk. The link is timed by the
shift models. In the model check, with the pins joined directly and without
lock-up latches, the links had at least 9,459.2 ps of setup slack at SS and
266.5 ps (SS) and 116.9 ps (FF) of hold slack, and the models agreed with flat
timing within 1.0 ps (run release-main, runs/release_1.0.rst, Model check). The
chip must time the links with the skew of its test clock between the two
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

Power
-----

Power at TT (0.70 V, 25 C) of one copy, from ``views/txd_power.rpt``. The
sustained window paces one block every 8 cycles over the 12 contexts, and the
idle window has no blocks.

========================  ==============  ==============
part                      sustained       idle
========================  ==============  ==============
SRAMs (7)                 20.067 mW       19.732 mW
clock network (304)       3.473 mW        0.399 mW
registers (6,667)         7.733 mW        0.188 mW
other logic (31,299)      4.335 mW        0.004 mW
standard cells            15.541 mW       0.591 mW
total                     35.608 mW       20.324 mW
========================  ==============  ==============

Idle standard-cell power is 3.8% of the sustained figure, against the
block's limit of 15%. The SRAM figures rest on the kit's typical-only SRAM
Liberty and are estimates. That Liberty charges energy at every clock edge,
and the SRAM clock pins hang on the ungated root tree, so by these views the
SRAMs draw almost as much power idle as loaded, and an idle copy draws about
20 mW. The chip's standby budget must allow for this until real SRAM views
are available. The sign-off command's figure, which averages the whole
workload run and adds 3 mW for each SRAM, is 53.558 mW.

The sign-off command's static drop on the release 1.0 layout is 2.32% on VDD
(16.2 mV, at u_rec_dct) and 2.79% on VSS (19.6 mV, at u_inbuf0), within
0.21 points of the block's limit of 3% per rail, which is its share of the
chip's budget. It was computed at TT with the workload's activity, each SRAM
at 5.9 mW (its Liberty clock power and the 3 mW of the limits) and the 20 feed
points of each net under Supply as the only sources. A sparser bump array over
the block is therefore not allowed.

Sign-off notes
--------------

The views in this chapter are of the release 1.0 layout (38,270 placed
cells). It carries the RTL change of commit 427c500 (CTRL acts at the edge
where the AXI reset acts, and the output clock gate opens for the decision)
and the power grid whose rails and SRAM stripes rise straight to M9, with the
outline unchanged. The whole sign-off and the release bars passed on this
layout with no check left unrun, in the working checkout and from a clean
clone of commit 4739e15 (runs release-main and release-clean,
runs/release_1.0.rst). What the sign-off does not cover is listed under Open
items.

Open items
----------

- The chip's bump plan must confirm the bump array under Supply. No
  orientation other than R0, and no copy on the other phase of the
  checkerboard, has a drop run.
- No timing of the real chip top with the two copies has been run. The model
  check covers a small top with registers at the pins.
- The skew between the clk and axi_clk pins is a requirement on the chip's
  clock tree that the block cannot check (Clocks).
- The DRC deck ran on 40 of the die's 198 windows, as the sign-off command
  chooses, and found no marker beyond the rules that stock blocks also
  break.
- The RTL comparison is not a full proof. 596 of its 20,615 compare points
  (the dequantizer's product bits) rest on 20,000 random cycles (run
  release-main).
- LVS and the equivalence proof treat the SRAMs as black boxes. The GDS
  holds each SRAM as an empty cell of its LEF size, because the kit ships no
  layout for these macros, so the chip's GDS merge must supply them.
- Timing, power and drop on the SRAMs rest on their typical-only views and
  are estimates. The SRAM clock pins are on the ungated root tree, so idle
  power depends on the real SRAMs.
- The kit defines no antenna rules, and the abstract has no antenna data.
- The capture cycle is not timed by any mode of the block's constraints, and
  scan_en has no arc in either model, so its switch between shift and
  capture is untimed at the block's pins.
- The model check does not check the minimum period and pulse width arcs,
  the pin limits of the models or power. On an earlier layout the model
  writer gave ec_ready a falling hold arc 2.9 ps above the timer's worst
  path, for a cause not found. On the release 1.0 layout ec_ready lies
  1.3 ps below flat timing at SS, and the arc was not examined again.
- No make rule reads the SCANCHAINS section back into a layout tool, and no
  run record holds such a read-back.
- Two mutants survive, both shown to change no output.
- The synthesized size is about a fifth below the planned 43,500 logic
  cells (Plan, Size), and the outline is the one sized from the synthesis
  of the frozen RTL.
