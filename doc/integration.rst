Integration notes
=================

The block is placed twice on the chip, once per encoder pipeline. Each copy
is the same hard macro, ``txd``, with its own clocks, resets, sample stream,
reconstruction port, entropy-coder port, register interface and scan chains.

The present release is 3.0, with version byte 0x30. Its layout is built for
the 1,200 MHz grade, clk at 833 ps and axi_clk at 1,666 ps
(``signoff/txd_1200.toml``). The 1,000 MHz bin is the same layout with clk at
1,000 ps and axi_clk at 2,000 ps (``signoff/txd.toml``), so a copy of either
speed is the same hard macro. Every figure in this chapter is of that layout
and of the views built from it, and each names its run. Run release-3.0-main
built the layout, its views and reports, and ran the whole sign-off of the
grade and of the bin on it.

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
1     place both copies in R0 with each origin on the 25 um grid of the bump       Orientation, Bump
      array, or in MX, MY or R180 only as the Orientation table allows             alignment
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

The abstract measures 174.906 x 109.350 um with its origin at the lower left
corner. The seven SRAMs stand in a row along the south edge, which has no
signal pins. The 403 signal pins lie on the other three edges, on M4 along
the west and east edges and on M5 along the north edge, each 0.024 um wide
and 0.084 um deep. Positions are in block coordinates, from the lower edge of
the first pin to the upper edge of the last, as read from ``views/txd.lef`` of
run release-3.0-main.

=====  =====  ====  ===============  =================  ======================================
edge   layer  pins  inputs, outputs  span (um)          ports, span (um)
=====  =====  ====  ===============  =================  ======================================
west   M4     201   162, 39          y 44.06 to 97.27   rec_* 44.06 to 48.79, in_* 48.86 to
                                                        97.27
east   M4     74    1, 73            y 2.78 to 48.22    ec_*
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

=========================  ==================================  ================================================
orientation (DEF)          pin edges                           use
=========================  ==================================  ================================================
R0 (N)                     as planned                          both copies, lower left corner on any point of
                                                               the 25 um grid of Bump alignment
MX (FS)                    north pins on the south edge,       only where the chip reaches those pins from the
                           macro row north; straps as R0       south, lower left corner on a point of the 25 um
                                                               grid that is not a corner of the array's cells
MY (FN)                    stream and reconstruction east,     only with the lower left corner 0.642 um east of
                           entropy coder west                  any point of the 25 um grid, which puts the
                                                               straps on the grid of an R0 copy
R180 (S)                   as MY, and north pins on the south  as MY, but not 0.642 um east of a point that lies
                           edge, macro row north               25 um straight south of a bump
R90, R270, FW, FE          M4 pins across M4, straps across    not allowed
                           M9
=========================  ==================================  ================================================

Any orientation other than R0 changes which straps the bumps feed, so each
orientation is allowed only at the placements that Bump alignment allows.
MX with its lower left corner on a corner of the array's cells, and R180 with
the array moved 25 um east, leave too little margin on the drop (over 2.7% at
TT, Bump alignment) and are not allowed, at either phase of the array.

Blockage and keep-out
~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M9 and the threshold implant layers over its whole
area. The chip therefore routes no wire over the block, and its M8 and M9
mesh stops at the block. Around each signal pin the blockage of the pin's
layer is cut back by the layer's spacing, 0.024 um on both sides of the pin
and past its inner end, so that the chip can reach the pin along its own
track from the block edge. clk and axi_clk are declared USE CLOCK, and the
other signal pins USE SIGNAL. No shape of the abstract or of the GDS lies
outside the outline (read-back of run release-3.0-main).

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
each pad feeds the straps of its net within 8 um of its centre. A sparser
bump array over the block is not allowed.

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
points of 32 placements of the block on the bump array. In each of R0, MX,
MY and R180 the array lies with VDD or VSS at (25, 25) um of the placed
outline, as it is, moved 25 um east, 25 um north, or both. A move of 50 um
in x or y gives the other phase, so these eight put the lower left corner of
the placed outline on every point of a 25 um grid laid over the array. A copy
mirrored east to west is moved a further 0.642 um east (Orientation).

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

The bar and the placements that are not allowed are set once, in
``flow/ir_phases.mk``:

===============  ===================================  ==========================================
variable         value                                meaning
===============  ===================================  ==========================================
``IR_BAR``       2.7                                  drop in % that no allowed placement may
                                                      exceed, at either speed
``IR_EXCLUDED``  ``mx mx_vss r180_x25 r180_vss_x25``  placements not allowed: MX with the array
                                                      as it is, and R180 with the array moved
                                                      25 um east, at both phases
===============  ===================================  ==========================================

``make ir-phases`` runs all 32 placements at both speeds and fails unless
every allowed placement is within the bar and the excluded list equals the
placements whose grade drop is over it (Own sign-off checks chapter, Drop at
bump alignments).

==================================  ===========  ==============  ==============  =======
placement                           feed points  1,200 MHz       1,000 MHz       allowed
                                    VDD / VSS    VDD / VSS       VDD / VSS
==================================  ===========  ==============  ==============  =======
R0, VDD at (25, 25)                 20 / 20      2.271 / 2.542%  1.901 / 2.128%  yes
R0, VDD at (25, 25), +25 x          23 / 24      1.891 / 2.190%  1.583 / 1.834%  yes
R0, VDD at (25, 25), +25 y          26 / 33      1.936 / 2.023%  1.621 / 1.694%  yes
R0, VDD at (25, 25), +25 x +25 y    32 / 38      2.014 / 1.858%  1.686 / 1.555%  yes
R0, VSS at (25, 25)                 20 / 20      2.576 / 2.268%  2.157 / 1.898%  yes
R0, VSS at (25, 25), +25 x          23 / 24      2.285 / 1.883%  1.913 / 1.576%  yes
R0, VSS at (25, 25), +25 y          34 / 27      2.063 / 1.907%  1.727 / 1.597%  yes
R0, VSS at (25, 25), +25 x +25 y    37 / 34      1.861 / 1.974%  1.558 / 1.652%  yes
MX, VDD at (25, 25)                 20 / 20      2.895 / 2.375%  2.424 / 1.988%  no
MX, VDD at (25, 25), +25 x          23 / 24      2.511 / 2.009%  2.102 / 1.682%  yes
MX, VDD at (25, 25), +25 y          26 / 33      2.077 / 1.973%  1.739 / 1.652%  yes
MX, VDD at (25, 25), +25 x +25 y    32 / 38      1.996 / 1.664%  1.671 / 1.393%  yes
MX, VSS at (25, 25)                 20 / 20      2.415 / 2.758%  2.022 / 2.309%  no
MX, VSS at (25, 25), +25 x          23 / 24      2.076 / 2.349%  1.737 / 1.966%  yes
MX, VSS at (25, 25), +25 y          34 / 27      2.011 / 2.024%  1.684 / 1.695%  yes
MX, VSS at (25, 25), +25 x +25 y    37 / 34      1.678 / 1.909%  1.405 / 1.598%  yes
MY, VDD at (25, 25)                 22 / 23      1.908 / 2.218%  1.597 / 1.856%  yes
MY, VDD at (25, 25), +25 x          21 / 21      2.251 / 2.534%  1.884 / 2.122%  yes
MY, VDD at (25, 25), +25 y          30 / 36      2.087 / 1.906%  1.747 / 1.596%  yes
MY, VDD at (25, 25), +25 x +25 y    28 / 35      1.894 / 1.981%  1.586 / 1.658%  yes
MY, VSS at (25, 25)                 22 / 23      2.358 / 1.945%  1.974 / 1.628%  yes
MY, VSS at (25, 25), +25 x          21 / 21      2.530 / 2.195%  2.119 / 1.837%  yes
MY, VSS at (25, 25), +25 y          36 / 33      1.898 / 2.016%  1.588 / 1.687%  yes
MY, VSS at (25, 25), +25 x +25 y    35 / 28      2.026 / 1.877%  1.696 / 1.572%  yes
R180, VDD at (25, 25)               22 / 23      2.601 / 2.076%  2.178 / 1.738%  yes
R180, VDD at (25, 25), +25 x        21 / 21      2.829 / 2.297%  2.369 / 1.923%  no
R180, VDD at (25, 25), +25 y        30 / 36      2.049 / 1.710%  1.716 / 1.431%  yes
R180, VDD at (25, 25), +25 x +25 y  28 / 35      2.051 / 1.921%  1.717 / 1.608%  yes
R180, VSS at (25, 25)               22 / 23      2.088 / 2.369%  1.747 / 1.983%  yes
R180, VSS at (25, 25), +25 x        21 / 21      2.401 / 2.749%  2.010 / 2.301%  no
R180, VSS at (25, 25), +25 y        36 / 33      1.701 / 1.940%  1.424 / 1.624%  yes
R180, VSS at (25, 25), +25 x +25 y  35 / 28      1.990 / 2.030%  1.666 / 1.700%  yes
==================================  ===========  ==============  ==============  =======

The figures of the 28 allowed placements are those of ``make ir-phases`` on
the release 3.1 layout in run release-3.1-clean, and they equal those of the
release 3.0 layout to the last digit. The four placements that are not
allowed were run on the release 3.0 layout in run drop-3.0 (run record Drop
at every placement) and on the release 3.1 layout in run drop31-excluded (run
record Release checks for 4.0), with the same figures. Every placement is within 3% at both speeds. The worst is MX with VDD at (25, 25), 2.895% (20.3 mV) at
the supply pins of u_inbuf0, and next come R180 with VDD at (25, 25) and the
array moved 25 um east, 2.829% there, and the same two placements at the other
phase, 2.758% and 2.749% on VSS. These four are the placements that are not
allowed, and every other is at most 2.601% (R180 with VDD at (25, 25)) at the
grade. The worst point of every run lies at the supply pins of an SRAM, except
on VSS in MY with VSS at (25, 25), +25 y, where it is a clock buffer at
(57.672, 11.88) um (14.1 mV at the grade). The first row is sign-off's own
drop, 15.9 mV on VDD at u_rec_dct and 17.8 mV on VSS at u_inbuf0.

In MX and R180 the macro row lies along the north edge of the placed copy,
so the bump rows fall at y 34.35 and 84.35 um of the block instead of 25 and
75 um. In the four placements a bump column lies near x 25 um of the block,
and the bump of u_inbuf0's column is the one at y 84.35 um, 63 um north of
its supply pins, and of the net whose drop is worst. Current runs north to
south on the M9 straps alone, because M8 runs east to west and M3 to M7 carry
no supply, and in MX 15 to 18 mV of the 20.3 mV lie on M9 between that bump
and the SRAM. At the other offsets a bump row lies at y 9.35 um, over the
SRAMs, or a bump of that net lands on the west edge at y 34.35 um, 13 um
north of u_inbuf0's supply pins. No strap can be widened or added on M8 or
M9 over the input buffers without a new M9 pattern, because the 0.66 um M9
straps stand at the 0.5 um spacing of wide metal and M8 is widened between
its stacks to within 40 nm of its neighbours. The 3.1 stepping keeps the
grid of release 3.0, so the allowed placements were narrowed instead.

Placements between the points of the grid were not run. With both copies on
the grid the origins differ by a multiple of 25 um in x and in y, and every
such step gives each copy one of the placements of the table, so the drop
sets no other limit on the step.

Clocks
------

==========  ==========  ===========================  =================  ===============================
clock       pin         functional                   scan shift         pin load, SS / FF
==========  ==========  ===========================  =================  ===============================
clk         clk         833 ps (bin 1,000 ps)        10 ns              2.479 / 2.936 fF
axi_clk     axi_clk     1,666 ps (bin 2,000 ps),     10 ns, the same    0.863 / 0.941 fF
                        clk divided by 2             edges as clk
==========  ==========  ===========================  =================  ===============================

clk and axi_clk must come from one divider, with axi_clk rising on every
other rising edge of clk at the pins. Paths between the two clocks inside
the block are timed as synchronous, at one clk period in each direction. The
skew between the two clock pins of a copy must stay within 10 ps at every
corner and in both modes. The block's constraints add these 10 ps to the
uncertainty of every path between the clocks (40 ps setup, 18 ps hold), so
its signed-off slack holds while the chip keeps the skew. The models contain
no path between the clocks inside the block, so chip timing must check the
skew itself. In scan shift both pins carry the 100 MHz test clock with the
same edges.

Each clock pin drives one buffer placed beside it, which drives the wire to
its tree's root: a BUFx12f on clk, and on axi_clk two BUFx4 delay cells ahead
of a BUFx10. The pin loads are those of ``views/txd_ss.lib`` and
``views/txd_ff.lib``, of which 0.221 fF on clk and 0.338 fF on axi_clk are
wire. The clk pin loads its driver about 2.9 times as much as the axi_clk pin
at SS and 3.1 times at FF, so equal drivers do not give equal arrival (the
model check's top shows it), and the chip's clock tree must balance the two
pins.

Insertion delay
~~~~~~~~~~~~~~~

The models give the earliest and latest clock arrival at the block's registers
and SRAMs as minimum and maximum clock tree path arcs, the mean register
arrival as the pin attribute ``register_insertion_mean``, and on clk the
arrivals at the seven SRAM clock pins as ``macro_insertion_min``,
``macro_insertion_mean`` and ``macro_insertion_max``. All are taken from an
ideal edge at the pin without derate, so chip timing applies its own derates.
The figures are the rising values at zero transition in ``views/txd_ss.lib``
and ``views/txd_ff.lib`` of run release-3.0-main, and the shift models give
the same. Each 10 ps of transition at the pin adds about 3 ps at SS and 2 ps
at FF over the first 20 ps.

======  ==========  ==========  ====================  =====================
corner  clock       registers   registers, min /      SRAMs, min / mean /
                                mean / max            max
======  ==========  ==========  ====================  =====================
SS      clk         5,838       191.08 / 203.25 /     198.25 / 206.29 /
                                214.70 ps             214.01 ps
SS      axi_clk     889         201.12 / 211.94 /
                                220.60 ps
FF      clk         5,838       109.88 / 118.40 /     116.15 / 120.18 /
                                128.27 ps             124.17 ps
FF      axi_clk     889         116.29 / 121.04 /
                                131.16 ps
======  ==========  ==========  ====================  =====================

With the constraints' driver (BUFx4_ASAP7_75t_R) on each pin, the sign-off
command of run release-3.0-main gives mean arrivals of 214.2 ps on clk and
216.7 ps on axi_clk at SS, and 123.6 ps and 123.3 ps at FF.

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
with its own clocks. The shift mode gives the functional figures inside the
block, and at FF also with the ports.

======  ==========  =============  ===========================================  ===================
corner  late clock  inside,        path that fails 0.1 ps above the largest     with ports,
                    largest pass   pass, inside                                 largest pass
======  ==========  =============  ===========================================  ===================
SS      axi_clk     97.8 ps        hold, u_select.count_idtx[5] to              76.8 ps func,
                                   u_regs.read_data[5]                          97.8 ps shift
SS      clk         121.2 ps       setup (func), u_rst_sync_core.sync_stage3    121.2 ps func,
                                   to u_regs.read_data[12]                      144.5 ps shift
FF      axi_clk     40.2 ps        hold, u_select.count_idtx[5] to              40.2 ps
                                   u_regs.read_data[5]
FF      clk         61.1 ps        hold, u_regs.count_clear[1] to               61.1 ps
                                   u_select.count_idtx[13]
======  ==========  =============  ===========================================  ===================

The figures are those of ``make clock-margin`` in run release-3.0-main, the
smaller of the two modes where they differ. Up to the 10 ps of the constraints
the block keeps its signed-off slack. Beyond them the first path between the
clocks fails above 40.2 ps with axi_clk late and above 61.1 ps with clk late,
both hold paths at FF in both modes. Counting the port paths gives the same
limits, because the flow keeps 25 ps of hold margin on the scan inputs (Clock
tree chapter, Repair margins). At SS with the ports the first failure with
axi_clk late is the setup path from ``u_rst_sync_axi.sync_stage3`` to in_ready
in the functional mode. With clk late at SS the functional mode fails first on
the setup path from the core reset synchronizer to the register file, and the
shift mode on the hold path of the FF row at 144.5 ps.

The bin (``make clock-margin-bin``, clk at 1000 ps, run checks31-bin on the
layout of release 3.0) has the same figures at FF. At SS its setup paths gain
167 ps and hold binds there too, at 97.8 ps with axi_clk late and 144.5 ps
with clk late, inside the block and with the ports.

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

The model check of run release-3.0-main held every one of the 790 boundary
ports within its bounds, and the Hand-off views chapter gives its results.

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
1      clk       833    inverting      4      input, IDTX, root (165)
2      clk       834    non-inverting  8      input, DCT_DCT, IDTX, WHT, root
                                              (11)
3      clk       833    inverting      6      input, DCT_DCT, IDTX, WHT, root
                                              (13)
4      clk       834    non-inverting  8      all six unit gates on clk, root
                                              (12)
5      clk       833    inverting      6      all six unit gates on clk, root
                                              (6)
6      clk       834    non-inverting  8      DCT_DCT, select, output, root (9)
7      clk       834    non-inverting  4      select, output, root (4)
=====  ========  =====  =============  =====  ==================================

The figures are those of ``views/txd_scan.txt`` and the final netlist of run
release-3.0-main. The chains hold 6,721 flops and their lengths lie within
6.0% of each other. No chain crosses between clocks, and there are no lock-up
latches. The root flops of each chain include its spare flops. scan_in[0] and
scan_out[0] are timed against axi_clk in the shift models, the other scan pins
against clk.

Chaining the two copies
~~~~~~~~~~~~~~~~~~~~~~~

When scan_out[k] of one copy drives scan_in[k] of the other, the chip has
eight chains of 1,666 to 1,772 flops, and each of them is non-inverting, since
the two halves of a chain have the same polarity. Chain 0 then runs from
axi_clk flops to axi_clk flops, the others from clk to clk. The link is timed
by the shift models. In the model check of run release-3.0-main, with the pins
joined directly and without lock-up latches, the links had at least 9,412.2 ps
of setup slack at SS and 316.9 ps (SS) and 150.2 ps (FF) of hold slack, and
their models agreed with flat timing within 0.49 ps. The chip must time the
links with the skew of its test clock between the two copies.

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
``views/txd_power.rpt`` of run release-3.0-main. The sustained window paces
one block every 8 cycles over the 12 contexts, and the idle window has no
blocks (Hand-off views chapter, Power report). The last column is sign-off's
average over the whole workload run, which adds 3.6 mW to each SRAM.

==========================  ============  ============  ============
part                        sustained     idle          sign-off
==========================  ============  ============  ============
SRAMs (7)                   16.731 mW     0.902 mW      37.655 mW
clock network (303 cells)   4.356 mW      0.471 mW      3.561 mW
of which clock nets         2.892 mW      0.258 mW
registers (6,739)           9.473 mW      0.313 mW      7.768 mW
other logic (32,337)        5.573 mW      0.022 mW      4.355 mW
standard cells (39,379)     19.402 mW     0.806 mW      15.684 mW
total                       36.133 mW     1.708 mW      53.339 mW
==========================  ============  ============  ============

Idle standard-cell power is 4.2% of the sustained figure and idle power of
the whole block 4.7%, against the block's limit of 15% on each. Of the
1.708 mW of an idle copy, 0.902 mW is SRAM leakage, because each SRAM sits
behind its own clock gate, opened by its chip enable in the cycle of an
access, and its clock pin does not toggle in the idle window. The view gives
the power of each SRAM. The registers include the 60 spare flops, which run
on the free-running clocks, and the 12 spare clock gates, which drive no
load. The SRAM figures rest on the kit's typical-only SRAM Liberty and are
estimates.

The bin has no power view of its own. The same report made with the bin's
design file, clk at 1 ns, on the same layout (run release-3.0-main) gives:

==========================  ============  ============  ============
1,000 MHz bin               sustained     idle          sign-off
==========================  ============  ============  ============
SRAMs (7)                   14.098 mW     0.902 mW      31.538 mW
standard cells (39,379)     16.172 mW     0.677 mW      13.086 mW
total                       30.269 mW     1.579 mW      44.624 mW
==========================  ============  ============  ============

The idle ratios are 4.2% for the standard cells and 5.2% for the whole
block. Sign-off's figure of the bin adds 3 mW to each SRAM.

The static drop is given under Bump alignment. It was computed at TT with
each SRAM at its Liberty power and the 3.6 mW of the grade's limits (3 mW at
the bin), and the feed points of each net under Supply as the only sources.

Spare cells and metal-only changes
----------------------------------

The base layers carry 616 spare cells: 30 groups near the cells of each
unit, with spare flops on the free-running clocks, spare clock gates and one
reset inverter for each clock domain (Floorplan chapter, Spare cells).
Release 3.0 has used no spare. Each bit of the version byte has its own TIEHI
and TIELO beside a buffer whose input sits on the net of the tie that gives
the bit's value (Interface chapter, Register interface), so a later stepping
flips a bit by one short pin move on M2 and M3. ``make trial`` flips all
eight bits (0x30 to 0xCF) on the routed layout by metal alone and signs the
result off against the base (Own sign-off checks chapter, Metal-only
stepping). Such a trial is a record and no release.

Sign-off and open items
-----------------------

Release 3.0 has 34,294 cells after synthesis (sign-off counts 34,287 without
the seven SRAMs) and 39,379 placed cells. In run release-3.0-main the whole
sign-off passed on the layout at the grade (SIGNOFF PASS txd_1200, 30 checks)
and at the bin (SIGNOFF PASS txd, 30 checks), and each caught the ten planted
faults of a run without ``--release``. The frozen check does not apply,
because release 3.0 has new base layers, and neither do antenna and levels.
The release bars, which plant the eleventh fault, were not part of these
runs.

============================  ======================  ======================
sign-off figure               1,200 MHz (txd_1200)    1,000 MHz (txd)
============================  ======================  ======================
worst setup, func SS          +38.7 ps                +205.7 ps
worst output setup, func SS   +50.8 ps                +217.8 ps
worst setup, shift SS         +733.0 ps               +733.0 ps
worst hold, FF                +10.5 ps                +10.5 ps
power, workload run           53.339 mW               44.624 mW
drop at R0, VDD / VSS         2.271 / 2.542%          1.901 / 2.128%
============================  ======================  ======================

At both speeds the worst setup path runs from ``u_input.active_row[1][64]``
to ``u_dct.u_fwd.column_major[0][8]``, the worst output path ends at in_ready,
and the worst hold path runs from in_desc[0] to ``u_input.cap_desc[0]`` in
both modes. Hold does not depend on the period, so the two speeds give the
same hold figures.

Slack by kind of path at 833 ps, from ``make path-kinds`` on the final
netlist and SPEF of run release-3.0-main (Own sign-off checks chapter, Slack
by kind of path), in ps:

===========  ========  ========  ========  ========  ========  ========
mode,        setup                         hold
corner       register  input     output    register  input     output
===========  ========  ========  ========  ========  ========  ========
func, SS     +36.8     +41.3     +52.8     +28.0     +49.6     +134.0
func, TT     +249.4    +141.2    +125.6    +18.8     +25.9     +88.0
func, FF     +346.3    +188.6    +161.3    +11.3     +11.9     +61.8
shift, SS    +9,125.4  +733.0    +6,549.6  +28.0     +49.6     +134.0
shift, TT    +9,412.7  +807.9    +6,683.6  +18.8     +25.9     +88.0
shift, FF    +9,513.3  +850.0    +6,758.8  +11.3     +11.9     +61.8
===========  ========  ========  ========  ========  ========  ========

No endpoint fails and no path runs from an input to an output. The worst
register setup path at SS runs inside the DCT_DCT lane's forward transform
(``u_dct.u_fwd.coef_even[8]`` to ``u_dct.u_quant.product_high[0][16]``), the
worst output path to in_ready, and the worst hold paths at FF are a scan link
in the selector and the input port in_desc[0]. Release 2.0's figures stand in
the run record Release 2.0 (Slack by kind of path, 1.2 against 2.0).

These are open or unchecked:

- No timing of the real chip top with the two copies has been run, and the
  skew between the clk and axi_clk pins is a requirement that the block
  cannot check.
- Sign-off's drc check ran the deck on 144 of the die's 198 windows in 16
  draws (the default and seeds 1 to 15), each with no marker beyond the rules
  that stock blocks also break. The other 54 windows rest on the flow's deck
  as a stand-in (Own sign-off checks chapter, DRC draws; run record Release
  3.0, DRC and latch-up). The latch-up rule
  ACTIVE.LUP.1, run alone over the whole GDS, was clean (Own sign-off checks
  chapter, Latch-up rule).
- The RTL comparison is not a full proof. 631 of its 20,657 compare points
  (the dequantizer's product bits) rest on 20,000 random cycles.
- LVS and the equivalence proof treat the SRAMs as black boxes.
- The SRAM views are typical only, so timing, power and drop on the SRAMs
  are estimates, the hold slack at the SRAM inputs at FF among them, at
  least +25.1 ps (u_rec_dct, ``make macro-hold`` of run release-3.0-main).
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
  cells (Plan, Size), and the outline is the one sized from the synthesis
  of the frozen RTL.
