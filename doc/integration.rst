Integration notes
=================

The block is placed twice on the chip, once per encoder pipeline. Each copy
is the same hard macro, ``txd``, with its own clocks, resets, sample stream,
reconstruction port, entropy-coder port, register interface and scan chains.

The present release is 4.1, with version byte 0x41. It is a metal-only
stepping of release 4.0, whose base layers it keeps, in an outline of
159.84 x 100 um, laid out for the 1,200 MHz grade with clk at 833 ps and
axi_clk at 1,666 ps (``signoff/txd_1200.toml``). The 1,000 MHz bin is the
same layout with clk at 1,000 ps and axi_clk at 2,000 ps
(``signoff/txd.toml``), so a copy of either speed is the same hard macro.
The stepping moves the version byte's bit 0 to its tie-high net, routes the
signal nets of 84 M4 tip-to-tip pairs again, and adds supply metal over the
west end of the macro row (``runs/release_4.1.rst``). Every figure in this
chapter is of that layout and of the views built from it, and each names its
run. Figures of the release 4.0 layout that the stepping does not change
(outline, pins, clock tree) keep the run release-4.0-main that measured them.
Earlier releases are described in their run records.

========================================================  ===============================================
view                                                      used at the chip for
========================================================  ===============================================
``views/txd.lef``                                         placement, signal and supply pins, blockage
``views/txd_ss.lib``, ``views/txd_ff.lib``                functional timing at SS and FF
``views/txd_shift_ss.lib``, ``views/txd_shift_ff.lib``    scan shift timing at SS and FF
``views/txd_func.sdc``, ``views/txd_shift.sdc``           timing the block itself in each mode, port
                                                          budgets resolved
``views/txd_func_1000.sdc``                               the same in the functional mode of the 1,000
                                                          MHz bin
``views/txd_scan.def``                                    the eight chains for ATPG (DEF SCANCHAINS)
``views/txd_scan.txt``                                    summary of the chains, modes and clock gates
``views/txd_power.rpt``                                   power at TT, sustained and idle, by part and
                                                          by SRAM
``views/vt.rpt``                                          cells by threshold in all and by unit,
                                                          standard-cell leakage
``txd.gds``, ``txd.v``, ``txd.spef``                      GDS merge, flat timing and LVS of the top, from
                                                          ``build/txd/views/`` (not committed)
========================================================  ===============================================

The Hand-off views chapter describes how each view is made and checked. The
bin shares every view with the grade but the functional constraints, which it
has at 1,000 ps in ``views/txd_func_1000.sdc``. Only the clock period differs
between the two, and the port budgets are the same in picoseconds, so the
models, whose arcs do not depend on the period, serve both. Chip timing of the
bin uses the same models with its own clocks.

The chip must
-------------

====  ===========================================================================  ======================
item  requirement                                                                  section
====  ===========================================================================  ======================
1     place both copies with each origin on the 25 um grid of the bump array, in   Orientation, Bump
      R0, MX, MY or R180, at a placement that Bump alignment allows                alignment
2     keep chip cells and supply straps 1.08 um from the outline and route no      Blockage and keep-out
      wire over the block
3     confirm the bump array (50 um pitch, VDD and VSS in a checkerboard, 16 um    Supply
      pads), because the drop rests on it
4     supply the SRAM layouts in the GDS merge, since the block's GDS holds each   Hand-off views
      SRAM as an empty cell of its LEF size                                        chapter, Views
5     derive clk (833 ps, or 1,000 ps for the bin) and axi_clk from one divider,   Clocks
      axi_clk rising on every other clk edge, and keep the skew between the two
      pins of a copy within 10 ps
6     time each copy with its models, derated by the block's 5%                    Timing models
7     run both clocks while either reset is applied, hold rst_n and axi_rst_n      Resets and start-up
      for their minimum lengths, share rst_n with the predictor and the entropy
      coder, and write the 24 rate-table words before RUN
8     hold every port to its budget                                                Port budgets
9     chain scan_out[k] of one copy to scan_in[k] of the other if it joins the     Scan
      chains, and time the links with its test clock's skew
10    after scan, reset both domains and write the rate tables again               Scan
====  ===========================================================================  ======================

Placement
---------

Outline and pins
~~~~~~~~~~~~~~~~

The abstract measures 159.84 x 100 um with its origin at the lower left
corner. The seven SRAMs stand in a row along the south edge, which has no
signal pins. The 403 signal pins lie on the other three edges, on M4 along
the west and east edges and on M5 along the north edge, each 0.024 um wide
and 0.084 um deep. Positions are in block coordinates, from the lower edge of
the first pin to the upper edge of the last, as read from the final DEF of run
release-4.0-main. ``views/txd.lef`` has the same pin shapes.

=====  =====  ====  ===============  =================  ======================================
edge   layer  pins  inputs, outputs  span (um)          ports, span (um)
=====  =====  ====  ===============  =================  ======================================
west   M4     201   162, 39          y 44.06 to 86.33   rec_* 44.06 to 47.64, in_* 47.71 to
                                                        86.33
east   M4     74    1, 73            y 2.59 to 42.46    ec_*
north  M5     128   79, 49           x 25.63 to 156.50  scan_* 25.63 to 70.20, clk 73.54 to
                                                        73.56, rst_n, axi_rst_n and axi_clk
                                                        86.02 to 86.23, other axi_* 124.70 to
                                                        156.50
south         0
=====  =====  ====  ===============  =================  ======================================

Orientation
~~~~~~~~~~~

Both copies are planned in R0 (DEF ``N``). The supply pins are vertical M9
straps, VSS and VDD in turn every 1.16 um. The first and the last VSS strap
are centred 2.2 um from the west and the east edge, and the first and the
last VDD strap 3.36 um from them, so the pattern is symmetric about the
middle of the die. The power grid script stops when it is not
(``flow/pdn.tcl``). A copy mirrored east to west (MY or R180) therefore has
each net's straps where an R0 copy has them, and the straps need no shift
against the bump array (``scripts/bump_sources.py`` finds a shift of 0 um on
the final DEF). The mirror does move the macro row's west end, and with it
u_inbuf0, against the bump columns: with the array as it is, the nearest
column lies 8 to 25 um east of u_inbuf0 in MY and R180. A mirrored copy therefore needs the drop of its own placement,
which Bump alignment gives for all 32, and on release 4.0 MY and R180 with
the array as it is were over the bar. The signal pins follow the preferred
directions of the kit, horizontal on M4 and vertical on M5.

=========================  ==================================  ================================================
orientation (DEF)          pin edges                           use
=========================  ==================================  ================================================
R0 (N)                     as planned                          both copies, at the placements that Bump
                                                               alignment allows
MX (FS)                    north pins on the south edge,       only where the chip reaches those pins from the
                           macro row north, straps as R0       south, at the placements that Bump alignment
                                                               allows
MY (FN)                    stream and reconstruction east,     at the placements that Bump alignment allows
                           entropy coder west
R180 (S)                   as MY, and north pins on the south  at the placements that Bump alignment allows
                           edge, macro row north
R90, R270, FW, FE          M4 pins across M4, straps across    not allowed
                           M9
=========================  ==================================  ================================================

Any orientation other than R0 changes which straps the bumps feed, so each
orientation is allowed only at the placements that Bump alignment allows.

Blockage and keep-out
~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M9 and the threshold implant layers over its whole
area. The chip therefore routes no wire over the block, and its M8 and M9
mesh stops at the block. Around each signal pin the blockage of the pin's
layer is cut back by the layer's spacing, 0.024 um on both sides of the pin
and past its inner end, so that the chip can reach the pin along its own
track from the block edge. clk and axi_clk are declared USE CLOCK, and the
other signal pins USE SIGNAL. No shape of the abstract or of the GDS lies
outside the outline (read-back of run release-4.0-main, 0 of the abstract's
1,232 shapes).

Chip cells and chip supply straps are kept 1.08 um (four rows) from the
outline on all sides. This is the halo that the block keeps around its own
SRAMs so that the router can reach their pins.

Supply
~~~~~~

VDD and VSS are pins on the M9 straps (``views/txd.lef``), which are the only
supply shapes of the abstract. Inside the block the rails and the SRAM supply
stripes rise to M9 through via stacks, so M3 to M7 carry no supply straps.
Every strap starts at the south edge (y = 0). The VDD straps end at
y = 97.749 um, 2.251 um short of the north edge, and the VSS straps at
y = 97.780 um, 2.220 um short of it.

=====  =====  ==========  =====  ======  ===================  ===================  ========
net    layer  direction   width  straps  first strap, x (um)  last strap, x (um)   pitch
=====  =====  ==========  =====  ======  ===================  ===================  ========
VSS    M9     vertical    0.66   68      1.870 to 2.530       157.310 to 157.970   2.32 um
VDD    M9     vertical    0.66   67      3.030 to 3.690       156.150 to 156.810   2.32 um
=====  =====  ==========  =====  ======  ===================  ===================  ========

VSS and VDD alternate every 1.16 um, centre to centre. The supply enters
through the chip's bumps over the block, whose pads land on these straps, and
the static drop counts these feed points alone. The chip's M8 does not
connect to the block.

The drop assumes a bump array of 50 um pitch with VDD and VSS in a
checkerboard and 16 um pads, and the block's origin on a corner of the
array's cells (``scripts/bump_sources.py``). The bumps then lie at
(25 + 50i, 25 + 50j) um in block coordinates, VDD where i + j is even, and
each pad feeds the straps of its net within 8 um of its centre. Six bumps lie
over the outline. A sparser bump array over the block is not allowed.

==============  =====  ================  ===============================  ===================
bump (um)       net    M9 straps fed     centre x of those straps (um)    feed height y (um)
==============  =====  ================  ===============================  ===================
(25, 25)        VDD    7                 17.280 to 31.200                 25
(75, 25)        VSS    7                 67.160 to 81.080                 25
(125, 25)       VDD    7                 117.040 to 130.960               25
(25, 75)        VSS    7                 18.440 to 32.360                 75
(75, 75)        VDD    7                 68.320 to 82.240                 75
(125, 75)       VSS    7                 118.200 to 132.120               75
==============  =====  ================  ===============================  ===================

This gives 21 feed points for each net. They are those of
``signoff/txd_bumps.toml``, which ``make signoff`` writes from the final
layout.

Bump alignment
~~~~~~~~~~~~~~

``make ir-phases`` runs the sign-off command's drop check with the feed
points of 32 placements of the block on the bump array. In each of R0, MX,
MY and R180 the array lies with VDD or VSS at (25, 25) um of the placed
outline, as it is, moved 25 um east, 25 um north, or both. A move of 50 um
in x or y gives the other phase, so these eight put the lower left corner of
the placed outline on every point of a 25 um grid laid over the array.

The drop is taken at TT (0.70 V, 25 C), the power corner that both sign-off
configurations name, with the workload's activity and each SRAM at its
Liberty power plus 3.6 mW at the grade (the 3 mW of an active SRAM at
1,000 MHz, scaled with the clock) or plus 3 mW at the bin. TT is the corner
of the kit's SRAM views, which are typical only, and of the 3 mW, and a static
drop is an average over the workload, so no other corner is run. The limit of
record is 3% on each rail, the block's share of the chip's budget. A
placement is allowed when the grade's drop at TT is at most 2.7% on both
rails, so that it stays within 3% with a tenth more current than the
estimate, whose SRAM part rests on typical-only views.

The bar, the required placements and any placement that is not allowed are
set once, in ``flow/ir_phases.mk``:

================  ================================  ==============================================
variable          value                             meaning
================  ================================  ==============================================
``IR_BAR``        2.7                               drop in % that no allowed placement may
                                                    exceed, at either speed
``IR_REQUIRED``   all 32 placements                 the 28 that release 3.1 allowed and the four
                                                    that release 4.0 added; the run fails when one
                                                    of them is over the bar at the grade
``IR_EXCLUDED``   none                              placements not allowed
================  ================================  ==============================================

Release 4.0 did not allow MY and R180 with the array as it is (2.92 to 2.95%
at u_inbuf0, the SRAM at the west end of the macro row, whose nearest bump
column lies 8 to 25 um east of it). Release 4.1 adds supply metal above the
signal layers (``flow/eco_supply.tcl``): an M9 piece in each gap between two
M9 straps, joined to the M8 straps of its net by V8 arrays at both ends, and
the M8 straps carried to the die edges. The current of an SRAM pin then
spreads over M8 and the pieces to the straps of both neighbouring bump
columns. ``make release`` runs all 32 placements at both speeds on the
release layout, and the drop at every placement of release 4.1, with the
tables of release 4.0 beside it, is in the release record
(``runs/release_4.1.rst``). ``make ir-phases`` fails unless every required
placement is within the bar at the grade, every allowed placement is within
it at the bin, and the excluded list equals the placements over it (Own
sign-off checks chapter, Drop at bump alignments).

The drop at R0 with VDD at (25, 25), the placement of
``signoff/txd_bumps.toml``, is sign-off's own ir check in each whole sign-off
of the release.

Placements between the points of the grid were not run. With both copies on
the grid the origins differ by a multiple of 25 um in x and in y, and every
such step gives each copy one of the placements of ``make ir-phases``, so the
drop sets no other limit on the step.

Clocks
------

==========  ==========  ===========================  =================  ===============================
clock       pin         functional                   scan shift         pin load, SS / FF
==========  ==========  ===========================  =================  ===============================
clk         clk         833 ps (bin 1,000 ps)        10 ns              2.501 / 2.958 fF
axi_clk     axi_clk     1,666 ps (bin 2,000 ps),     10 ns, the same    0.760 / 0.838 fF
                        clk divided by 2             edges as clk
==========  ==========  ===========================  =================  ===============================

clk and axi_clk must come from one divider, with axi_clk rising on every
other rising edge of clk at the pins. Both clocks are timed with a 50% duty
cycle. Paths between the two clocks inside the block are timed as
synchronous, at one clk period in each direction. The skew between the two
clock pins of a copy must stay within 10 ps at every corner and in both
modes. The block's constraints add these 10 ps to the uncertainty of every
path between the clocks (40 ps setup, 18 ps hold), so its signed-off slack
holds while the chip keeps the skew. The models contain no path between the
clocks inside the block, so chip timing must check the skew itself. In scan
shift both pins carry the 100 MHz test clock with the same edges.

Each clock pin drives one buffer placed beside it, which drives the wire to
its tree's root: a BUFx12f on clk, and on axi_clk two BUFx4 delay cells ahead
of a BUFx16f. The pin loads are those of ``views/txd_ss.lib`` and
``views/txd_ff.lib``, of which 0.243 fF on clk and 0.235 fF on axi_clk are
wire. The clk pin loads its driver about 3.3 times as much as the axi_clk pin
at SS and 3.5 times at FF, so equal drivers do not give equal arrival, and
the chip's clock tree must balance the two pins.

Insertion delay
~~~~~~~~~~~~~~~

The models give the earliest and latest clock arrival at the block's registers
and SRAMs as minimum and maximum clock tree path arcs, the mean register
arrival as the pin attribute ``register_insertion_mean``, and on clk the
arrivals at the seven SRAM clock pins as ``macro_insertion_min``,
``macro_insertion_mean`` and ``macro_insertion_max``. All are taken from an
ideal edge at the pin without derate, so chip timing applies its own derates.
The figures are the values at zero transition in ``views/txd_ss.lib`` and
``views/txd_ff.lib`` of run release-4.0-main, and the shift models give the
same.

======  ==========  ==========  ====================  =====================
corner  clock       registers   registers, min /      SRAMs, min / mean /
                                mean / max            max
======  ==========  ==========  ====================  =====================
SS      clk         5,839       179.07 / 192.31 /     186.81 / 193.47 /
                                210.72 ps             199.43 ps
SS      axi_clk     889         189.76 / 199.41 /
                                210.19 ps
FF      clk         5,839       104.95 / 114.20 /     110.46 / 114.62 /
                                129.55 ps             118.07 ps
FF      axi_clk     889         112.00 / 118.20 /
                                125.01 ps
======  ==========  ==========  ====================  =====================

With the constraints' driver (BUFx4_ASAP7_75t_R) on each pin, the sign-off
command of run release-4.0-main gives mean arrivals of 204.1 ps on clk and
205.0 ps on axi_clk at SS, and 119.8 ps and 120.9 ps at FF, the same in both
modes. Its figures ``clock_skew_ns`` and ``port_skew_ns`` are 16.9 ps and
10.1 ps. The port skew is the largest offset of a port register's clock from
the mean arrival. In the functional mode it is at most 9.2 ps, against a bar
of 41.65 ps (5% of the period), and the 10.1 ps are in scan shift at FF.

Clock pin skew
~~~~~~~~~~~~~~

``make clock-margin`` removes the 10 ps allowance from the constraints of
each mode, delays one clock at its pin and finds, at SS and FF and in the
functional and the scan shift mode, the largest pin skew at which every path
between the clocks still passes (Own sign-off checks chapter, Clock pin
margin). Pin skew is the arrival difference at the two pins, with the
constraints' driver on each. The paths inside the block, between registers,
SRAMs and clock gates, are the chip's margin, because the models hide them.
The paths from and to ports are in the models, and chip timing checks them
with its own clocks. ``make release`` holds the margin to at least 10 ps at
the grade (``clock-margin``) and at the bin (``clock-margin-bin``), inside
the block and with the ports, with either pin late.

======  ==========  =============  ============================================  ===================
corner  late clock  inside,        path that fails 0.1 ps above the largest      with ports,
                    largest pass   pass, inside                                  largest pass
======  ==========  =============  ============================================  ===================
SS      axi_clk     87.9 ps        setup (func), u_regs.count_clear[2] to        80.4 ps func,
                                   u_select.count_wht[4]                         89.2 ps shift
SS      clk         98.0 ps        setup (func), u_rst_sync_core.sync_stage3     98.0 ps func,
                                   to u_regs.read_data[19]                       151.3 ps shift
FF      axi_clk     39.6 ps        hold, u_select.count_wht[13] to               39.6 ps
                                   u_regs.read_data[13]
FF      clk         65.8 ps        hold, u_rate_dct.entry[18][5] to              65.8 ps
                                   u_dct.u_quant.cost[1][5]
======  ==========  =============  ============================================  ===================

The figures are those of ``make clock-margin`` in run release-4.0-main, the
smaller of the two modes where they differ, and the check passed. Up to the
10 ps of the constraints the block keeps its signed-off slack. Beyond them
the first path between the clocks fails above 39.6 ps with axi_clk late and
above 65.8 ps with clk late, both hold paths at FF in both modes. Counting
the port paths gives the same limits at FF. At SS with the ports the first
failure with axi_clk late is the setup path from ``u_regs.table_request`` to
in_ready in the functional mode.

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
feeds the first stage of its synchronizer.

After power-up the chip brings up each copy in this order:

1. Start both clocks from the divider, with scan_mode and scan_en low.
2. Hold rst_n low for at least 16 clk cycles and axi_rst_n low for at least
   8 axi_clk cycles, then release both. in_ready stays low until the core
   reset ends, three cycles after rst_n rises.
3. Write all 24 rate-table words (RATE_DCT, RATE_IDTX and RATE_WHT, 0x100
   to 0x15C), which have no reset, and take each write response.
4. Set CTRL.RUN, for example by writing 0x0000000F, which also keeps the
   three type enables set. The first beat can transfer in the second clk
   cycle after the edge of this write.

The input accepts no block before RUN is set.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers of the
clock given, and all minimum delays are 0. They are the same in picoseconds
at the grade and at the bin. The figures are in the sign-off limits
(``signoff/txd_1200.limits.toml`` and ``signoff/txd.limits.toml``) and
``constraints/txd_func.sdc``.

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
one period of its clock from the mean clock arrival (833 ps and 1,666 ps at
the grade, 1,000 ps and 2,000 ps at the bin, with clock latency ignored), and
has no hold check.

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
1.05 late), like any other cell. The clock-to-output and clock tree path arcs
are written at nominal delay, while the setup and hold arcs already contain
the 5%. Without the derate the model's outputs come out optimistic at SS
(Hand-off views chapter, Timing models against flat timing).

No port path passes an SRAM, so the arcs do not rest on the SRAM views. The
block's internal paths into and out of its SRAMs, which the models hide, are
timed on the kit's typical-only SRAM views with a 10% derate, so the block's
slack on them is an estimate.


Scan
----

Scan is full, with eight chains from scan_in[k] to scan_out[k]. Each scan_out
is driven through an AND with scan_mode and is low while scan_mode is low.
The six reset synchronizer flops are on no chain, and the 60 spare flops
(Floorplan chapter, Spare cells) are on the chains of their clocks like any
other flop. The chains are described for ATPG in ``views/txd_scan.def`` (DEF
SCANCHAINS, flops in shift order under the component names of the final DEF,
with the polarity of each flop) and summarized in ``views/txd_scan.txt``.

==========  =========  =========  ============================================
mode        scan_mode  scan_en    clock pins and resets
==========  =========  =========  ============================================
shift       1          1          clk and axi_clk on one 100 MHz test clock,
                                  rst_n and axi_rst_n high
capture     1          0          test clock pulses of the pattern, rst_n and
                                  axi_rst_n high for at least three edges of
                                  each clock before the pulse
functional  0          0          clk and axi_clk from the divider
==========  =========  =========  ============================================

In shift scan_en opens all 29 clock gates, the 17 in use and the 12 spare
ones. In capture each unit and rate-table gate follows its enable flop
(``enable_dct`` and the others, ``gate_enable`` in the rate tables), which is
itself on a chain, each SRAM gate follows its SRAM's chip enable, and the
spare gates stay closed, because their enables are tied low. The capture
cycle is timed by no mode of the constraints.

=====  ========  =====  =============  =====  ==================================
chain  clock     flops  polarity       spare  clock gates (flops on the root)
                                       flops
=====  ========  =====  =============  =====  ==================================
0      axi_clk   886    non-inverting  16     register file, three rate tables,
                                              root (24)
1      clk       833    inverting      6      input, IDTX, root (175)
2      clk       834    non-inverting  4      input, DCT_DCT, IDTX, root (4)
3      clk       834    non-inverting  7      input, DCT_DCT, IDTX, root (8)
4      clk       833    inverting      11     input, DCT_DCT, IDTX, WHT, output,
                                              root (16)
5      clk       834    non-inverting  4      all six unit gates on clk, root
                                              (4)
6      clk       834    non-inverting  6      input, DCT_DCT, select, output,
                                              root (8)
7      clk       834    non-inverting  6      select, output, root (6)
=====  ========  =====  =============  =====  ==================================

The figures are those of ``views/txd_scan.txt`` and ``views/txd_scan.def``
of run release-4.0-main. The chains hold 6,722 flops and their lengths lie
within 6.0% of each other. No chain crosses between clocks, and there are no
lock-up latches. The root flops of each chain include its spare flops.
scan_in[0] and scan_out[0] are timed against axi_clk in the shift models, the
other scan pins against clk.

Chaining the two copies
~~~~~~~~~~~~~~~~~~~~~~~

When scan_out[k] of one copy drives scan_in[k] of the other, the chip has
eight chains of 1,666 to 1,772 flops. Each joined chain is non-inverting,
because its two halves have the same polarity. Chain 0 then runs from
axi_clk flops to axi_clk flops, the others from clk to clk. The link is timed
by the shift models. The chip must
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

Power
-----

Power of one copy at TT (0.70 V, 25 C) with clk at 833 ps, from
``views/txd_power.rpt`` of run release-4.0-main. The sustained window paces
one block every 8 cycles over the 12 contexts, and the idle window has no
blocks (Hand-off views chapter, Power report). The last column is sign-off's
average over the whole workload run, which adds 3.6 mW to each SRAM.

==========================  ============  ============  ============
part                        sustained     idle          sign-off
==========================  ============  ============  ============
SRAMs (7)                   16.735 mW     0.902 mW      37.641 mW
clock network (282 cells)   4.178 mW      0.498 mW      3.421 mW
of which clock nets         2.842 mW      0.259 mW
registers (6,740)           9.483 mW      0.314 mW      7.774 mW
other logic (32,701)        5.687 mW      0.025 mW      4.442 mW
standard cells (39,723)     19.348 mW     0.837 mW      15.637 mW
total                       36.083 mW     1.740 mW      53.278 mW
==========================  ============  ============  ============

Idle standard-cell power is 4.3% of the sustained figure and idle power of
the whole block 4.8%, against the block's limit of 15% on each. Of the
1.740 mW of an idle copy, 0.902 mW is SRAM leakage, because each SRAM sits
behind its own clock gate, opened by its chip enable in the cycle of an
access, and its clock pin does not toggle in the idle window. The view gives
the power of each SRAM. The registers include the 60 spare flops, which run
on the free-running clocks, and the 12 spare clock gates, which drive no
load. The SRAM figures rest on the kit's typical-only SRAM Liberty and are
estimates.

The bin has no power view of its own. Sign-off's figure for the bin, with
clk at 1,000 ps and 3 mW added to each SRAM, is 44.574 mW in run
release-4.0-main.

The static drop is given under Bump alignment. It was computed at TT with
each SRAM at its Liberty power and the 3.6 mW of the grade's limits (3 mW at
the bin), and the feed points of each net under Supply as the only sources.

Spare cells and metal-only changes
----------------------------------

The base layers carry 616 spare cells: 30 groups near the cells of each
unit, with spare flops on the free-running clocks, a spare clock gate for
each unit and each clock pin, and one reset inverter for each clock domain
(Floorplan chapter, Spare cells). Release 4.0 has used no spare, so every
cell below is left for a later stepping. The counts are those of the
placement's list, ``build/txd/place/spares.txt``, of run release-4.0-main.

============  ========  ======  ====  ====  ====  ====  ====  =====  =====  =====  ====
unit          clock     groups  NAND  NOR   INV   BUF   AO22  flops  reset  clock  tie
                                                                     gates  gates
============  ========  ======  ====  ====  ====  ====  ====  =====  =====  =====  ====
u_input       clk       3       12    12    9     6     3     6      6      1      6
u_dct         clk       7       28    28    21    14    7     14     14     1      14
u_idtx        clk       4       16    16    12    8     4     8      8      1      8
u_wht         clk       2       8     8     6     4     2     4      4      1      4
u_select      clk       3       12    12    9     6     3     6      6      1      6
u_output      clk       3       12    12    9     6     3     6      6      1      6
u_regs        axi_clk   2       8     8     6     4     2     4      4      1      4
u_rate_dct    axi_clk   2       8     8     6     4     2     4      4      1      4
u_rate_idtx   axi_clk   2       8     8     6     4     2     4      4      1      4
u_rate_wht    axi_clk   2       8     8     6     4     2     4      4      1      4
clk pin       clk                                                           1      1
axi_clk pin   axi_clk                                                       1      1
total                   30      120   120   90    60    30    60     60     12     62
============  ========  ======  ====  ====  ====  ====  ====  =====  =====  =====  ====

The two reset inverters, one on each clock, complete the 616.

Each bit of the version byte has its own TIELO and TIEHI beside a buffer
whose input sits on the net of the tie that gives the bit's value (Interface
chapter, Register interface). In the final DEF each bit's TIELO, TIEHI and
buffer abut in one row, in that order from the west, and the eight bits
stand in seven rows between x 135.2 and 145.7 um and y 76.4 and 81.0 um. For
0x40 the buffer of bit 6 is on its TIEHI and the other seven on their TIELO,
so a later stepping flips a bit by one short pin move on M2 and M3. A trial
stepping of the 4.0 layout is a record and no release (run record Trial
stepping of release 4.0).

Sign-off and open items
-----------------------

Release 4.0 has 33,987 cells after synthesis (sign-off counts 33,980
without the seven SRAMs) and 39,723 placed cells. Run release-4.0-main ran
the whole sign-off of both configurations on the 4.0 layout, each with its
34 checks, without ``--release`` and with ``--record``. Both ended in
SIGNOFF PASS (txd_1200 and txd). In each, 30 checks passed, frozen, antenna
and levels did not apply, and the record check wrote its 19 figures to
``runs/signoff.csv`` instead of comparing them. The frozen check does not
apply because release 4.0 has new base layers. In each run the faults check
caught the ten faults planted without ``--release``. The eleventh fault of
each configuration is planted only under the release bars, which neither run
used.

============================  ======================  ======================
sign-off figure               1,200 MHz (txd_1200)    1,000 MHz (txd)
============================  ======================  ======================
worst setup, func SS          +39.2 ps                +206.2 ps
worst output setup, func SS   +59.5 ps                +226.5 ps
worst setup, shift SS         +744.6 ps               +744.6 ps
worst hold, FF                +12.2 ps                +12.2 ps
power, workload run           53.278 mW               44.574 mW
drop at R0, VDD / VSS         2.223 / 2.535%          1.861 / 2.122%
============================  ======================  ======================

At both speeds the worst setup path at SS runs from
``u_input.active_row[2][82]`` to ``u_wht.row[2][6]``, the worst output path
from ``u_output.rec_data[20]`` to rec_data[20], the worst setup path in shift
from rst_n to the first stage of the core reset synchronizer, and the worst
hold path at FF from
``u_dct.u_inv_col.column_even[1][0]`` to the scan input of
``u_dct.u_inv_col.column_even[1][1]``. Hold does not depend on the period,
so the two speeds give the same hold figures.

Run release-4.0-clean, ``make release`` in a clean clone of the release
commit, rebuilt the same layout files and ran every release check with its
bar on them (Own sign-off checks chapter, Release checks):

===================  ====================================================================
make target          result
===================  ====================================================================
``ir-phases``        pass: 64 runs, 28 placements allowed within 2.7% at both speeds, the
                     excluded list equal to the placements over the bar (Bump alignment)
``drc-latchup``      clean: 0 markers, no device more than 12.40 um from a tie
``clock-margin``     at least 10 ps in both modes at SS and FF at both periods, the
                     smallest 39.6 ps with axi_clk late (Clock pin skew)
``gate-enables``     all 27 at least 0 ps at SS, the worst +47.9 ps at the enable of the
                     gate of u_lvl_wht, and at D of an enable flop +48.8 ps
                     (``enable_output``)
``macro-hold``       hold at least 0 ps at the inputs of all seven SRAMs at FF, the worst
                     +26.2 ps at wd_in[51] of u_inbuf1, an estimate
``release-version``  pass: release 4.0 with version byte 0x40
===================  ====================================================================

The model check passed on every boundary port (worst model against flat
-4.24 ps, ec_ready hold at SS, against a bound of -5 ps), the bin's whole
sign-off under the release bars passed with its eleven planted faults, and the
grade's release bars passed in the same clone. The DRC stand-in failed on two
markers, so ``make release`` ended at that step (below).

These are open or unchecked:

- No timing of the real chip top with the two copies has been run, and the
  skew between the clk and axi_clk pins is a requirement that the block
  cannot check.
- The DRC stand-in of run release-4.0-clean refused two markers of M4.S.3
  and M4.S.4 (tip to tip spacing of M4 ends on adjacent tracks) at (63.577,
  34.770) um in window 6,3, at a routed wire in channel 2. Sign-off's draw of
  that window judged it clean, since sign-off counts those rules as stock, and
  the router's rule check passed; the pair was not traced (run record DRC of
  release 4.0). Sign-off's drc and ten further draws covered 122 of the 160
  windows of the release GDS, and the other 38 rest on the stand-in.
- The RTL comparison is not a full proof. 635 of its 20,655 compare points
  (the dequantizer's product bits) rest on 20,000 random cycles.
- LVS and the equivalence proof treat the SRAMs as black boxes.
- The SRAM views are typical only, so timing, power and drop on the SRAMs
  are estimates, the hold slack at the SRAM inputs at FF among them.
- The kit defines no antenna rules, and the abstract has no antenna data.
- scan_en has no arc in either model, so its switch between shift and
  capture is untimed at the block's pins, and the sequence for leaving scan
  has not been simulated.
- In the functional mode the paths from scan_in to the flops' SI pins are
  timed with scan_en at 0, although no flop then takes SI. They are port
  paths, so the functional models carry setup and hold arcs on scan_in and
  chip timing checks them.
- OpenSTA and the layout tool read an output budget given with
  ``-reference_pin`` differently, from the late and the early clock arrival
  at that pin. Only the layout tool's read-back is held to the layout's
  slack (Hand-off views chapter, Read-back checks).
- The model check does not check the minimum period and pulse width arcs,
  the pin limits of the models or power, and no make rule reads the
  SCANCHAINS section back into a layout tool.
- Two mutants survive, the same two that were shown to change no output
  (Verification chapter, Mutants).
- The synthesized size is about a fifth below the planned 43,500 logic
  cells (Plan, Size).
