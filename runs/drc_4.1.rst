DRC stand-in for release 4.1
============================

The DRC stand-in (``make drc-standin``) runs the flow's KLayout deck on every
window of sign-off's grid, 16 columns by 10 rows of the 159.84 by 100 um die,
and fails on any marker that its list of rules does not allow where it stands.
Each marker is judged by the shapes on both sides of it. A marker passes only
where every one of those shapes is of a kind that the rule's entry allows (a
kit cell, a macro's own LEF shape, a wire or via of the power grid, or the own
pad of a placed via). A routed wire, a router patch or the via pad of a signal
net is never allowed, whether or not sign-off drew the window.

Cause
-----

``make release`` in a clean clone of release 4.0 stopped at the stand-in on an
M4.S.3 and an M4.S.4 marker at (63.577, 34.770) um in window 6,3. The shapes
there are a router patch of ``net3480`` (a DEF ``RECT`` from 63.527 to 63.577
um, y 34.752 to 34.776 um) and, 23 nm east on the adjacent track, the 160 by 24
nm M4 pad (63.600 to 63.760 um, y 34.818 to 34.842 um) of a VDD rail stack of
the grid (``VIA45_1_2_114_114``). The deck grows M4 by 48 nm across the track
and asks 40 nm between the tips.

Sign-off's draws count M4.S.3, M4.S.4, M4.S.5 and M5.S.5 among the rules that
stock blocks break, so a routed pair like this one passes every drawn window.
The stand-in before this change ran only on the windows that no draw reached,
judged only the shapes that a marker's box touches, and allowed M4.S.5, M5.S.5
and V5.M6.AUX.2 anywhere. Where the deck marks one edge of a gap alone, as on
the grid's pad in 9,6, the router's via across the gap was never seen.

Fix
---

``scripts/drc_standin.py`` runs the deck's own line of each edge rule (M4.S.2
to M4.S.5, M5.S.2 to M5.S.5, M8.S.3 and M8.W.2) again on the window's clip,
finds the edge pair of every marker and takes the shapes that end on both of
its edges. Each line must read in the deck exactly as the script holds it, and
a marker that the line does not give again is refused. A marked via cut is
judged on its via's own metal where that alone gives the marker, so that an
M6 wire joining a VIA56 pad takes no part in V5.M6.AUX.2. The DEF names the
owner of each shape: the net and whether the shape is its wire, patch or via,
``grid VDD`` or ``grid VSS``, or the macro's instance. A routed wire whose end
lies inside an SRAM pin adds no edge and is not counted.

``flow/drc_standin_rules.toml`` changed as follows.

=============  ======================  ======================  ==================================================
rule           allowed before          allowed now             evidence now
=============  ======================  ======================  ==================================================
M4.S.2         macro shapes            macro and grid shapes   fakeram pins 24 nm from a stripe's end, the grid's
                                                               ``VIA45_1_4_114_114`` pad flush on that end
M4.S.3         placed vias, macro      macro and grid shapes   the same pins tip to tip with the stripe
               shapes
M4.S.4         placed vias             not listed              no marker on grid or macro shapes alone
M4.S.5         anywhere                not listed              no marker without a routed shape
M5.S.5         anywhere                not listed              no marker without a routed shape
V5.M6.AUX.2    anywhere                own pad of a placed     tech LEF VIA56 and the grid's via5_6 draw M6 11 nm
                                       via, grid               past the cut on both vertical sides
=============  ======================  ======================  ==================================================

``make drc-standin`` now runs all 160 windows, gives each its kind from the
draws (``drawn.txt``) and writes every refused marker with its shapes and
owners to ``refused.txt``. A window's deck report is taken again only for the
same clip, deck text and KLayout version.

Runs
----

The GDS and DEF are those of release 4.0 (SHA-256 beginning ``e508784f37d5``
and ``aa9228fe38da``). The draws are sign-off's draws of that GDS at seeds 1
to 11 (``build/signoff/drc40_seed1`` to ``11``). The default draw of the
release run (``txd_1200``) was not at hand, and seeds 12 to 14 had no report
yet. The make targets ran with ``-o`` on the GDS and DEF, ``LAYOUT_SOURCE=flow``
and ``THREADS=6``.

=====================  ===============================================  ===============================================
run                    command                                          result
=====================  ===============================================  ===============================================
all160-before          the stand-in before this change on all 160       FAIL, 261,922 markers, 3 refused (M4.S.3 2,
                       windows                                          M4.S.4 1) in 6,3 and 4,5; 21 min 18 s
drc-standin-160-4.0    ``make drc-standin`` at c8657fc, every deck run  FAIL, 261,922 markers, 3,906 refused; 16 min
                       fresh                                            60 s, 5,567 s of deck time, judged in 100 s
drc-standin-fault-4.0  ``make drc-standin-fault`` at c8657fc            caught: M2.S.1 in 9,0 and 15,3, M4.S.2 at the
                                                                        pin wire in 1,0, M4.S.3 of the tip pair in 9,6
drc-lists-offgrid      ``make drc-window-lists DRC_FAULT_WINDOWS="9,0   exit 2 (below)
                       17,5"``
=====================  ===============================================  ===============================================

Run drc-standin-160-4.0 ended:

.. code-block:: text

   drc_standin: 160 windows listed, 160 ran (0 deck reports taken again), 0 errors; 124 of them drawn by sign-off
   drc_standin: 3.6 to 60.5 s a window, 5567 s in all; 488460 markers in the halos left to their windows; judged in 100 s
   drc_standin: owners of the shapes at the allowed markers: ... M4.S.2 grid+macros 12, macros 414; M4.S.3 grid+macros 20, macros 719; ... V5.M6.AUX.2 grid 19636, vias 15677 ...
   drc_standin: refused: window 6,3 (drawn) M4.S.3 at (63.577, 34.770; 63.577, 34.776) um, allowed only at grid or macro LEF shapes; marker side: M4 (63.527, 34.752; 63.577, 34.776) net3480 patch; across: M4 (63.600, 34.818; 63.760, 34.842) grid VDD via VIA45_1_2_114_114
   drc_standin: FAIL, 3906 markers outside the allowed rules and places: M4.S.3 126, M4.S.4 80, M4.S.5 2814, M5.S.5 886

The markers by rule, window kind and verdict (run drc-standin-160-4.0):

===============  =======  =======  ========  =======  ======================
rule             drawn    refused  not       refused  allowed at
                                   drawn
===============  =======  =======  ========  =======  ======================
ACTIVE.LUP.1     94       0        2         0        cuts
GATE.ACTIVE.S.4  2        0        0         0        cells
GATE.S.1         55       0        0         0        cells
LIG.LISD.S.7     392      0        0         0        cells
LIG.S.4-5        6,566    0        162       0        cells
M1.S.2           6,647    0        156       0        cells
M4.S.2           226      0        200       0        macros, grid
M4.S.3           510      123      355       3        macros, grid
M4.S.4           79       79       1         1        not listed
M4.S.5           2,776    2,776    38        38       not listed
M5.S.5           846      846      40        40       not listed
M8.S.3           44,420   0        7,172     0        grid
M8.S.6           32,381   0        4,030     0        grid
M8.S.7           1,647    0        502       0        grid
M8.S.8           99       0        103       0        grid
M8.W.2           22,625   0        3,641     0        grid
M9.S.8           1,045    0        295       0        grid
V0.S.1           127      0        0         0        cells
V1.S.4           3        0        3         0        cells
V2.M3.AUX.2      31,716   0        2,094     0        grid
V4.M5.AUX.2      1,964    0        3,465     0        grid
V5.M6.AUX.2      31,022   0        4,291     0        vias, grid
V6.M7.AUX.2      1,964    0        3,465     0        grid
V7.M8.AUX.2      35,633   0        9,068     0        grid
all              222,839  3,824    39,083    82
===============  =======  =======  ========  =======  ======================

Every edge marker was found again on the clip with a shape across its gap,
and every V5.M6.AUX.2 marker on its via's own pad (19,636 of them the grid's,
all of the grid's V5 cuts). In the 124 drawn windows the stand-in finds
exactly sign-off's counts of M4.S.5 (2,776) and M5.S.5 (846), and of M4.S.3
the 123 that sign-off counts are exactly the refused ones, the other 387
lying on the SRAMs' LEF shapes, which sign-off's draws do not draw (M4.S.4
79 against 77). Sign-off has thus counted every refused marker of the drawn
windows as stock.

Refused markers
---------------

The 206 tip to tip markers (M4.S.3 and M4.S.4) form 84 pairs of shapes. Each
pair is the 160 nm M4 pad of a VDD rail stack (``VIA45_1_2_114_114``), which
lies between the M4 tracks at the M2 rail, and a signal net's shape ending
under 40 nm from it on the neighbouring track. In 81 pairs that shape is the
router's VIA34 pad, and in three a router patch (``net3480`` in 6,3,
``_04017_`` in 4,5 and ``_19291_`` in 10,5). No pair has two signal nets. The
3,700 M4.S.5 and M5.S.5 markers are short runs of routed M4 and M5 on
adjacent tracks, with via pads, patches or wires of signal nets on both sides
(1,407 and 443 distinct pairs of shapes). The list of every refused marker
with its nets is ``refused.txt`` of the run.

Window lists
------------

Every window list of ``flow/drc.mk`` (``DRC_DRAWN_WINDOWS``,
``DRC_FAULT_WINDOWS``, ``DRC_FAULT_PIN_WINDOWS`` and
``DRC_FAULT_TIP_WINDOWS``) is checked against the grid before any stand-in
run, and the stand-in refuses a window file with a place off the grid. Run
drc-lists-offgrid printed:

.. code-block:: text

   drc_windows: DRC_DRAWN_WINDOWS: 12 places, all on the 16 x 10 grid
   drc_windows: DRC_FAULT_WINDOWS: 17,5 lies off the 16 x 10 grid
   make: *** [flow/drc.mk:34: drc-window-lists] Error 1

and ``scripts/drc_standin.py`` on a window file holding 17,5 stopped with
``drc_standin: .../offgrid.txt:2: 17,5 lies off the 16 x 10 grid``.

Planted faults
--------------

``make drc-standin-fault`` plants three kinds of fault on the GDS and DEF that
``DRC_STANDIN_GDS`` names. The new one draws the M4 wire end of one signal
net to 20 nm tip to tip from another net's wire end on the adjacent track, in
the first window of ``DRC_FAULT_TIP_WINDOWS`` that sign-off draws and where
the new piece keeps clear of every other M4 shape. Run drc-standin-fault-4.0
printed:

.. code-block:: text

   drc_macro_pin: window 1,0: u_inbuf0.u_macro pin rd_out[0] (net _06797_) at (18.856, 0.048; 18.880, 0.072) um, stripe from x 2.208 to 18.832 um, 24 nm away; M4 wire of the net drawn from x 18.868 to 18.856 um, its end 12 nm from the stripe, marker centre (18.838, 0.060) um over the macro
   drc_tip: window 9,6: M4 wire of net _22720_ (92.157, 60.192; 92.469, 60.216) drawn east to x 92.533 um, 20 nm tip to tip from the wire of net _22655_ (92.553, 60.240; 93.117, 60.264) on the adjacent track
   window 9,0 (not drawn) M2.S.1 at (96.365, 5.300; 96.595, 5.310) um, a rule outside the list; shapes: M2 (96.048, 5.310; 97.362, 5.328) net1142 wire, M2 (96.380, 5.246; 96.580, 5.300) no wire of the DEF
   window 15,3 (not drawn) M2.S.1 at (152.246, 36.036; 152.476, 36.046) um, a rule outside the list; shapes: M2 (150.840, 36.018; 153.882, 36.036) _09842_ wire, M2 (152.261, 36.046; 152.461, 36.100) no wire of the DEF
   window 1,0 (not drawn) M4.S.2 at (18.844, 0.048; 18.844, 0.072) um, allowed only at grid or macro LEF shapes; marker side: M4 (18.844, 0.048; 18.880, 0.072) _06797_ wire; across: M4 (2.208, 0.000; 18.832, 0.096) macro u_inbuf0.u_macro
   window 9,6 (drawn) M4.S.3 at (92.533, 60.192; 92.533, 60.216) um, allowed only at grid or macro LEF shapes; marker side: M4 (92.433, 60.192; 92.533, 60.216) _22720_ wire; across: M4 (92.545, 60.240; 92.585, 60.264) _22655_ via VIA34
   drc_standin: FAIL, 166 markers outside the allowed rules and places: M2.S.1 2, M4.S.2 2, M4.S.3 5, M4.S.4 3, M4.S.5 84, M5.S.5 70
   drc-standin-fault: caught in 1,0 15,3 9,0 9,6

The deck marks the planted tip pair on the new wire's end alone. The far
side is the VIA34 pad of ``_22655_``, 12 nm away, which the judgement finds
from the marker's edge pair. The other refusals of the run are the 4.0
layout's own markers in the four windows.

Windows that sign-off did not draw
----------------------------------

With draws 1 to 11, 36 windows of the 4.0 GDS were drawn by no draw (column,
row; column 0 west, row 0 south): 0,0 1,0 2,0 6,0 7,0 8,0 9,0 13,0 0,1 1,1 3,1
4,1 7,1 8,1 12,1 0,2 1,2 4,2 7,2 8,2 11,2 13,2 0,3 1,3 3,3 4,3 8,3 9,3 11,3
12,3 13,3 15,3 15,6 0,9 9,9 15,9. The stand-in judged them with the rest.

The 4.1 layout
--------------

After this record's runs on 4.0, M4.S.5 and M5.S.5 returned to the list at a
place of their own, ``lef_spacing``: a marker passes only where the deck's
edge pair is found again on the clip, every shape on both sides is a routed
or grid shape, and the gap is at least the technology LEF's 24 nm, the
spacing that the router keeps at any parallel run length. A gap under 24 nm
is refused. This is a decision on the list, not a fix: the 3,700 short runs
stay in the layout, and the next base layers need the rule given to the
router (README, open items).

The stepping 4.1 routes the signal nets of the 84 tip-to-tip pairs again
beside keep-out boxes (run record Release 4.1). Runs on 4.1 layouts:

======================  =====================================  ==========================================
run                     layout                                 verdict
======================  =====================================  ==========================================
drc-standin-160-4.1a    the 84 nets routed again, supply of    pass, 261,604 markers in 160 windows, none
                        the third attempt (1.99 um margin      refused: M4.S.3 739 on macros and grid,
                        strap)                                 M4.S.4 0, M4.S.5 2,812 and M5.S.5 892 at
                                                               lef_spacing
drc-standin-edge-4.1    release layout, the 20 windows of      pass, 26,735 markers, none refused
                        columns 0 and 15, where the margin
                        straps changed
drc-standin-fault-4.1   release GDS and DEF                    the three plants caught in 1,0, 9,0, 15,3
                                                               and 9,6, and no other marker refused
drc41-seed1 to 4        release GDS, sign-off's drc at seeds   PASS each, 36 windows a draw
                        1 to 4 (working checkout)
drc41-seed5 to 8        release GDS, sign-off's drc at seeds   PASS each, 0 judged markers, 66,417 to
                        5 to 8 (working checkout, after the    71,577 stock markers in 18 to 20 rules
                        release)
======================  =====================================  ==========================================

Draws 1 to 8 of the release GDS reached 114 of the 160 windows
(``scripts/drc_windows.py`` over their window layouts). The 46 that no draw
reached are 0,0 1,0 2,0 6,0 7,0 8,0 9,0 13,0 0,1 1,1 3,1 4,1 7,1 8,1 11,1
12,1 0,2 1,2 4,2 5,2 7,2 8,2 11,2 12,2 13,2 0,3 1,3 3,3 4,3 8,3 9,3 11,3
12,3 13,3 15,3 10,4 1,6 5,6 15,6 15,8 0,9 3,9 7,9 9,9 11,9 15,9, among them
every window over u_inbuf0's west end (column 0, rows 0 to 3). The stand-in
judged all 160 in run release-4.1-final.

The grid alone
--------------

An earlier text of this record said that the supply metal of 4.1 raised the
grid's markers (M8.S.3 from 38,012 to 51,592, and others). That compared the
124 drawn windows of run release-4.0-clean with all 160 windows, and a run on
the third attempt's supply metal. Over all 160 windows the release layout
(run release-4.1-tail) and 4.0 (run drc-standin-160-4.0) give the same
M8.S.3 (51,592), M8.S.6 (36,411), M8.S.7 (2,149) and V7.M8.AUX.2 (44,701);
M8.W.2 falls from 26,266 to 26,078, M8.S.8 rises from 202 to 216 and M9.S.8
from 1,340 to 1,360.

``make drc-grid-alone`` (``scripts/grid_alone.py``) runs the deck flat over
the whole die on a layout of the grid's own shapes from M2 up, the DEF's
special wires and the vias that the special nets place. Its V7, M8, V8 and
M9 equal those of the release GDS (no XOR area on any of the four). Run
grid-alone-4.1, on the base's DEF and the release DEF:

==============  ========  ========  ==========================================
rule            4.0       4.1       on 4.1
==============  ========  ========  ==========================================
M8.S.3          51,592    51,592    no M8 edge under 80 nm added
M8.S.6          36,303    36,303    187 fill shapes at the old strap ends now
                                    lie beside the carried-on strap
M8.S.7          364       364       the 119 strap gaps run from die edge to
                                    die edge
M8.S.8          47        48        one merged marker splits in two
M8.W.2          26,266    26,078    94 fill shapes no longer run past a strap
                                    end (188 markers)
M9.S.8          134       136       the two 550 nm gaps beside the margin
                                    straps
V2.M3.AUX.2     33,810    33,810    no shape added
V4.M5.AUX.2     5,429     5,429     no shape added
V5.M6.AUX.2     19,636    19,636    no shape added
V6.M7.AUX.2     5,429     5,429     no shape added
V7.M8.AUX.2     44,701    44,701    no shape added
M4.W.3          66        66        the 33 three-cut VIA45 stacks' M4 pads,
                                    which in the layout stand flush on
                                    u_inbuf0's M4 stripes
==============  ========  ========  ==========================================

The added metal is 3,954 M9 pieces, four M9 shapes in the margins, 240 M8
strap ends of 400 by 2,160 nm and 148,854 V8 cuts (141,654 under the pieces,
7,200 in the VSS margin arrays). It marks no V8 rule and no M9 rule other
than M9.S.8. The pieces lie 40 nm from the straps over 1.594 um and end in
50 nm steps at 1.794 um, 6 nm under the 1.8 um parallel run at which the
technology LEF asks more than 40 nm. The widened outer straps stand exactly
the LEF's 500 nm from their neighbours, and the V8 cuts 58 nm apart against
the LEF's 57 nm. The evidence of the grid entries M8.S.3, M8.S.6, M8.S.7,
M8.S.8, M8.W.2 and M9.S.8 now gives the 4.1 geometry and counts.

M4.W.3 is not on the list and is no marker of the layout: without the macro
the three-cut stacks' 322 by 96 nm pads stand alone, and in the GDS they
merge with u_inbuf0's stripes, which the stand-in draws from the LEF.
No sign-off draw at seeds 1 to 8 reached windows 0,0 to 0,3, where these
pads lie, so sign-off's view of them is not known. Its draws take the
fakeram macros as their LEF pins, which hold the stripes. On a flat clip of
the release GDS over x 0 to 12 um and y 0 to 42 um, without the macro's
shapes, the deck marks the 66 pad ends as M4.W.3 (besides markers at the
clip's cut edges). M4.W.3 is not among the stock rules that any draw has
reported, so a draw that sees the pads without the stripes may fail on
them. The stepping cannot move these pads, which are 4.0's grid;
for the next base layers the three-cut stacks are to take pads whose height
is an odd multiple of the M4 width, or sit off the stripes' ends.

On a copy of the release DEF without its SPECIALNETS section the target
fails (``grid_alone: nospecial.def: no SPECIALNETS``, make exit 2).

The M1 rails and their V1 cuts are left out: the deck's V1 lines on the
rails' 1,086,840 cuts had not finished after ten minutes on one thread. The
whole grid with every layer was run on 4.1 alone in 40 clips of 20 um with a
2 um halo, where no M1, V1 or M2 rule marked anything.

Not run and open
----------------

- ``make drc-standin`` fails on the 4.0 GDS, and ``make release`` with it,
  until the 84 tip to tip pairs and the 3,700 short runs are gone. The short
  runs are spread over the routed M4 and M5 and are not a matter of single
  nets. They need the router given the rules or a decision on the list.
- The 4.1 GDS was not run here.
- The run takes 17 minutes at 6 jobs (deck runs of 3.6 to 60.5 s a window).
- The judgement reads the DEF that the GDS was streamed from, and a shape of
  the GDS that the DEF does not hold counts as a routed wire. The fakeram
  macros have no layout, and only their LEF pins, stripes and obstructions are
  judged.
- ``make drc-grid-alone`` leaves out M1 and V1 (above).
- Latch-up was not run again.
