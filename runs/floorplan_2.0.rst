Floorplan of release 2.0: the DCT_DCT lane in one band
=======================================================

Release 2.0 is laid out anew by its own flow (``LAYOUT_SOURCE=flow``), so the
placement guides could change. Design review finding H22 shows the DCT_DCT
lane spread over three bands: the forward path along the north edge, the
quantizer and the lane's own registers across the middle, and the inverse
column pass down between the macros. Finding H23 shows a scan_in hold path
setting the chip's clock pin margin. This record covers both.

All runs used one synthesis and one floorplan of commit c70cc8e (34,536 cells
with the macros, outline and pins unchanged), exported to a folder of their
own, so that only the guides, and for H23 the repair margin, differed. The
spare cell changes and the version tie cells made at the same time are not in
these runs.

Cause
-----

The worst setup paths of the baseline are long logic paths, 760 to 830 ps of
cells, in the inverse column pass (``u_dct.u_inv_col.half`` and
``u_dct.read_bank`` to ``column_odd``, a 45-load select) and in the IDTX
reconstruction. Wire adds 20 to 70 ps to them. In the baseline picture the
forward path is a thin strip under the north edge (standard deviation of its
cells 23.6 um across, 4.0 um up), the lane as a whole has a standard
deviation of 24.7 um in y, and its worst path at the 1.2 layout ran 47 um
inside ``u_dct.u_fwd``. The rate tables sit together in the middle with the
selector and the WHT lane around them. The tightest area of the global route,
118% of what detailed routing can fill, is there, and about three quarters
of the estimated wire in the busiest 1% of the die lies in nets inside the
tables, their entries and select logic.

Repeatability
-------------

A first comparison gave the baseline +49.5 ps of setup after routing and the
band +41.9 ps. To see how much of that is placement and how much is the
repair's response to small changes, each layout was run twice more with the
start box of the reset synchronizers moved by 0.01 of the core width east
(``-p``) or west (``-q``), nothing else changed. The same guides then gave
+37.3 to +49.5 ps in the baseline and +39.8 to +44.4 ps in the band. One
run's setup slack therefore decides nothing, and the candidates are compared
by the three runs together. Placement is repeatable: the same inputs gave the
same placed DEF twice.

Candidates
----------

Each run is named floorplan-2.0- and the name below, as floorplan-2.0-band.

============  ====================================================================
run           guides
============  ====================================================================
base          the present guides: forward path along the north edge, IDTX, WHT
              and the selector across the middle, inverse path above the macros
band          the lane in one band above the macro row (0.40 to 0.70 of the core
              height), forward path east in its upper half to the quantizer and
              the DCT_DCT table beside the level macros, inverse path back west in
              its lower half to the reconstruction stage above the input and
              reconstruction macros; IDTX, WHT with their tables, the selector and
              the register file in the band along the north edge, tables held at
              0.42 to 0.48 and 0.56 to 0.62
north         the lane in one band along the north edge, folded the same way;
              IDTX, WHT, their tables and the selector above the macro row
north-tables  as north, with the tables held where the baseline holds them across,
              at 0.34 to 0.40 and 0.50 to 0.56
tables-west   as band, with the tables moved west beside the lanes' centres
tables-wide   as band, with regions of 0.08 by 0.24 of the core instead of 0.06
              by 0.18, to thin the tables' select logic
tables-near   as tables-wide, closer to the lanes
tables-shift  as band, with both tables 0.06 of the core width west
============  ====================================================================

Placement, worst setup slack after placement repair at SS, half-perimeter
wire, and the global route of the placed design (its total wire, the gcell
edges short of tracks in the first routes and the share of the die above
100%):

=================  ========  ===========  ==========  ==============  ======  ============================
run                setup     HPWL         global      first-route     die     table to lane, um
                             um           route, um   short edges     >100%   (DCT, IDTX, WHT)
=================  ========  ===========  ==========  ==============  ======  ============================
base               +3.2 ps   232,992      317,105     788             0.6%    24.1, 18.1, 14.6
base-p             +3.8 ps   233,257      317,157     737             0.7%    24.4, 18.2, 13.9
base-q             +10.2 ps  233,316      317,953     741             0.6%    23.5, 18.2, 14.6
band               +3.1 ps   234,686      317,730     346             0.4%    20.1, 29.3, 33.7
band-p             +3.5 ps   233,817      316,849     477             0.3%    21.2, 29.7, 33.8
band-q             -22.6 ps  234,813      318,251     516             0.3%    21.2, 29.5, 32.9
north              +11.4 ps  230,338      314,062     710             1.0%    8.1, 42.0, 27.3
north-tables       +16.9 ps  233,706      317,875     626             0.7%    13.3, 25.8, 15.7
north-tables-p     +8.2 ps   232,764      317,057     696             0.8%    13.8, 26.1, 15.1
north-tables-q     +14.9 ps  234,176      319,701     898             1.2%    13.2, 25.7, 13.9
tables-west        +14.3 ps  237,887      322,766     866             1.1%    34.9, 20.7, 22.3
tables-wide        +12.0 ps  235,782      319,046     552             0.4%    21.7, 27.4, 30.1
tables-near        -3.5 ps   238,076      321,806     654             0.9%    28.6, 23.6, 28.6
tables-shift       +0.7 ps   234,953      319,387     667             0.7%    30.0, 21.5, 25.0
=================  ========  ===========  ==========  ==============  ======  ============================

The table distance here is from the centre of the table's entries to the
centre of the lane's named cells (the quantizer for DCT_DCT). The -22.6 ps of
band-q is one path in the selector (``idtx_product`` to ``pending_gap``, 4 um
apart and 77 ps of wire) that the tree step's repair then mended; it routed at
+44.4 ps. Placement repair leaves such paths, so the placement slack varies
most of all.

Moving the tables nearer their lanes within the band layout (tables-west,
tables-near, tables-shift) brought the lanes no closer, since IDTX and WHT
settle where the sample bus from the input and their macros pull them, and
it gave up the band's gain in congestion as the tables' select logic came
together again. Larger regions (tables-wide) did not help either. None of
these went further.

Routed
------

The band and north-tables guides went through the tree and routing in all
three variants, beside the baseline. Setup and hold are the flow's figures
after repair on extracted wires, setup at SS and hold at FF:

================  ========  ========  ===========  ===========  ==============  ======
run               setup     hold      routed wire  vias         first-route     die
                                      um                        short edges     >100%
================  ========  ========  ===========  ===========  ==============  ======
base              +49.5 ps  +11.0 ps  250,738      407,264      763             0.9%
base-p            +37.3 ps  +11.2 ps  249,831      404,747      835             1.1%
base-q            +41.7 ps  +9.7 ps   249,523      401,627      788             0.7%
band              +41.9 ps  +10.8 ps  251,216      408,528      417             0.4%
band-p            +39.8 ps  +12.8 ps  251,000      400,511      567             0.5%
band-q            +44.4 ps  +9.3 ps   251,394      408,551      524             0.4%
north-tables      +53.3 ps  +11.7 ps  251,308      407,577      779             0.8%
north-tables-p    +57.2 ps  +9.8 ps   250,865      406,202      759             0.9%
north-tables-q    +33.0 ps  +11.2 ps  250,468      403,434      988             1.2%
band-margin       +47.5 ps  +11.8 ps  251,276      402,158      382             0.4%
================  ========  ========  ===========  ===========  ==============  ======

No run left a router marker or an antenna violation. The worst paths stay the
inverse column pass's select paths and the IDTX reconstruction in every run.

``make rate-lookup`` on the routed layouts (distance between the table's and
the whole lane's cells, and the worst lookup slack at SS from the table and
from the lane's index registers):

===========  ==============  ===========================  ===========================
table        distance, base  distance, band and band-p    slack, band and band-p,
             and base-p                                   from table; from index
===========  ==============  ===========================  ===========================
u_rate_dct   53.8, 53.4 um   61.5, 61.9 um                +444.8, +445.8; +263.3, +267.2 ps
u_rate_idtx  18.5, 18.7 um   29.5, 29.9 um                +509.3, +518.2; +146.1, +179.1 ps
u_rate_wht   14.9, 14.2 um   34.0, 34.0 um                +439.4, +487.5; +81.0, +108.0 ps
===========  ==============  ===========================  ===========================

In the baseline the slacks from the table were +468.1 and +476.9 ps (DCT_DCT),
+517.0 and +517.9 ps (IDTX) and +446.1 and +438.9 ps (WHT), and from the
lane's index +289.6 and +283.9, +136.3 and +144.8, and +77.4 and +72.6 ps.

The leakage swaps of the final stage take most of the lane-index slack. On the
final layouts:

===========  =====================  =====================  =====================
table        base                   band                   band-margin
===========  =====================  =====================  =====================
u_rate_dct   +468.0 / +289.6 ps     +444.8 / +263.3 ps     +443.0 / +262.2 ps
u_rate_idtx  +517.0 / +58.2 ps      +508.6 / +51.1 ps      +510.3 / +56.5 ps
u_rate_wht   +415.6 / +50.5 ps      +437.7 / +46.0 ps      +431.3 / +48.9 ps
===========  =====================  =====================  =====================

The band's tables lie 11 and 19 um further from their lanes' centres. After
routing their lookups had lost no slack, and on the final layouts the
lane-index lookups of IDTX and WHT are 1.6 to 7.1 ps below the baseline's,
still 46 ps or more and not among the block's worst paths.

What was kept
-------------

The band guides are kept (``flow/guides.tcl``). Against the baseline's three
runs they hold setup (+39.8 to +44.4 ps against +37.3 to +49.5 ps, the worst
of the three 2.5 ps better) and hold (+9.3 to +12.8 ps against +9.7 to
+11.2 ps), they halve the congestion of the first routes (417 to 567 short
gcell edges against 763 to 835, 0.4 to 0.5% of the die above 100% against
0.7 to 1.1%), and the lane's cells keep within one band (standard deviation
11.3 um in y against 24.7 um).

Two figures are lost. Routed wire is 0.5% longer (251,000 to 251,394 um against
249,523 to 250,738 um), just above the baseline's spread, with vias equal.
The extra wire is where the IDTX lane reaches its macros across the DCT_DCT
band (IDTX to u_rec_idtx +550 to +650 um of half-perimeter wire) and where the
input unit, which feeds both bands, spreads (+900 to +1,650 um), against
-2,100 to -2,700 um inside the tables and -1,450 to -1,900 um inside the
inverse column pass. The lane-index lookups of IDTX and WHT also end 1.6 to 7.1 ps lower
on the final layouts (above). The band is kept for the congestion and the
compact lane with these losses stated. The north-tables guides had the best setup in two of
three runs but the worst in the third (+33.0 ps), more congestion than the
baseline in that run, the IDTX table 26 um from its lane and 0.4% more wire,
so they were not kept.

The floorplan and scan check passes on the band's placement (``make
check-floorplan``, 46 of 46). The macro row, pins and grid were not changed:
the band needs no other macro order, since the DCT_DCT lane's macros already
lie under the parts of the band that use them.

Pictures at placement, made with the project's floorplan picture script from
the placed DEF: the baseline (floorplan_2.0_base.png) and the kept band
(floorplan_2.0_band.png).

.. image:: floorplan_2.0_base.png

.. image:: floorplan_2.0_band.png

Scan input hold margin (H23)
----------------------------

The first flop of the axi_clk chain (chain 0, 870 flops) takes scan_in[0]
on its SI pin. The kit's scan flop checks hold at SI in every mode, and
scan_in's budget counts from clk, so with axi_clk late at the chip's pins this
port path is a clk to axi_clk hold check with no logic in it. The flow now
gives the scan inputs 25 ps of hold margin during repair after the tree and
after global routing (``flow/hold_margin.tcl``): repair sees scan_in arrive
25 ps earlier than the constraints say and adds the delay. The sign-off
constraints are unchanged. With the repair margin of 12 ps, the scan inputs
then keep at least 37 ps at FF in the flow's estimate, above the 33 ps that
the worst clk to axi_clk path inside the block had in release 1.2 (a margin
of 43.0 ps less the 10 ps that the constraints allow).

Run band-margin is the band's placement (identical DEF) taken through the
tree, routing, the leakage swaps and the final stage with the margin, against
run band without it. ``make clock-margin`` on both final layouts, at FF in
both modes:

==========================================  ==============================  ==============================
figure                                      band                            band-margin
==========================================  ==============================  ==============================
axi_clk late, inside the block              40.7 ps                         41.4 ps
axi_clk late, with the ports                35.0 ps, scan_in[0] to          41.4 ps, u_select.count_dct[6]
                                            u_rate_wht.entry[7][6]/SI       to u_regs.read_data[6]/D
clk late, inside / with the ports           53.1 / 53.1 ps                  52.6 / 52.6 ps
scan_in[0] to [7] hold at FF, func          26.5 26.9 25.5 23.8 33.9 32.2   57.4 65.9 49.7 63.1 54.7 66.9
                                            21.5 38.0 ps                    48.6 57.6 ps
scan_in hold at FF, shift                   the same                        the same
setup at SS / hold at FF, final             +41.9 / +10.8 ps                +47.5 / +11.8 ps
cells, final                                39,370                          39,404
==========================================  ==============================  ==============================

With the margin the port paths no longer set the chip's margin: with the
ports it equals the figure inside the block. The baseline's final layout
(old margin script, same figures by its commit) gave 32.2 ps both inside and
with the ports, because its scan_in[0] happened to have 31.5 ps of hold
against 23.5 ps for the inside path; the margin makes that order hold on
every layout rather than by chance. The stage reports of the tree and routing
steps time the scan inputs with the margin in place, so their hold figure
reads the scan inputs up to 25 ps low.

Not run
-------

Sign-off (``signoff run``), equivalence, DRC, the static drop and the GDS
were not run on any of these layouts, and the hold margin was tried at
25 ps only. The spare cell changes to placement and the version tie cells
were made at the same time and are not in these runs, so the figures must be
taken again on the release build. The stage stamps of the tree and routing
steps do not yet list ``flow/hold_margin.tcl`` among their inputs, so a change
to that file alone does not rerun them.
