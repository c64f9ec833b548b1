DRC of release 4.0
==================

Release 4.0 is a new layout, so no draw of an earlier GDS counts on it. The
runs below were made on layout 4.0-h, the first release candidate on a die of
159.84 by 99.9 um (GDS SHA-256 beginning ``7072f40583c4``, DEF
``91d047e37848``, 39,092 cells), which sign-off's drc cuts into 160 windows of
9.99 um (16 columns by 10 rows); each draw runs the flow's deck on 36 of them.
Every run was pinned to the same 4 cores. The release layout (run 4.0-l,
100 um high) differs from 4.0-h in every window, so these draws do not count
on it; its own draws and stand-in are in Release layout, below.

On 4.0-h sign-off's draws at seeds 1 to 35 each passed with 0 judged markers
and together covered 136 of the 160 windows. The other 24 windows passed the
DRC stand-in, the planted faults were caught, and latch-up over the whole GDS
was clean.

Runs
----

=============================  ===============================================  ===========================================
run                            command                                          result
=============================  ===============================================  ===========================================
drc40h-seeds                   ``signoff run signoff/txd_1200.toml --only drc   35 PASS, 0 judged markers, 67,724 to 74,983
                               --seed N -j 4 --out build/signoff/drc40_seedN``  stock markers in 19 to 22 rules a draw, 310
                               for N from 1 to 35, one at a time                to 561 s each; 136 of 160 windows drawn
standin-trial-4.0-h            ``make drc-standin`` on 9 windows with the list  pass: 10,343 markers, every one of the 72
                               before this change, draws 1 and 2                M9.S.8 markers on a cut
drc-latchup-4.0-h              ``make drc-latchup THREADS=4``                   clean: 0 markers, no device more than 12.40
                                                                                um from a tie in its well; 2,513 s
drc-undrawn-4.0-h              ``make drc-undrawn`` with the 35 draws           24 windows not drawn
drc-standin-4.0-h              ``make drc-standin THREADS=4``                   pass: 24 windows, 23,486 markers, 0
                                                                                refused, 238 s of deck time, 152 s in all
drc-standin-drawn-4.0-h        ``make drc-standin-drawn THREADS=4``, 12         pass: 16,285 markers, 0 refused
                               windows that the draws judged clean
drc-standin-abutments-4.0-h    ``make drc-standin-drawn`` with                  pass: 8,674 markers, 0 refused
                               ``DRC_DRAWN_WINDOWS`` the other 7 drawn windows
                               at the SRAM abutments
drc-standin-fault-4.0-h        ``make drc-standin-fault THREADS=4``             caught: M2.S.1 refused in 9,0 and 15,3,
                                                                                M4.S.2 refused in 1,0 for the routed wire;
                                                                                61 s
=============================  ===============================================  ===========================================

The make targets ran with ``-o`` on the final GDS and DEF, which were copied
from the 4.0 build, so that make did not rebuild the layout. Latch-up and
draws 1 to 7 ran side by side. The final stand-in runs used the scripts of
commit 97b3089 and the window lists and rule places of commit 1bfbe10. The
list's evidence text was brought up to date after the runs.

Draws
-----

No seed's windows on this die were known beforehand, so the seeds ran in
order. Draws 16 to 30 added no window, and draws 31, 32 and 35 added five.
The windows that stay undrawn lie over the SRAMs, at the east edge of the
SRAM rows and in the two north corners.

=========  ==========================  ========================================================  ======
seeds      result                      windows that no earlier draw had drawn                    drawn
=========  ==========================  ========================================================  ======
1          PASS, 0 judged, 70,177      36 windows                                                36
           stock markers
2 to 8     each PASS, 0 judged         24, 18, 13, 7, 3, 7 and 7 windows                         115
9 to 15    each PASS, 0 judged         5,2, 10,4, 5,6, 11,9, 11,1, 12,2, 1,6, 3,9, 7,9, 2,0,     131
                                       1,3, 13,0, 0,2, 15,8, 9,9, 12,3
16 to 30   each PASS, 0 judged         none                                                      131
31 to 35   each PASS, 0 judged         9,3 (31), 6,0 and 4,3 (32), 7,0 and 13,2 (35)             136
=========  ==========================  ========================================================  ======

Every rule that the draws counted as stock is on the stand-in's list. The
default draw of ``make signoff`` (``build/signoff/txd_1200``) was not run
here. ``DRC_DRAWS`` takes it with the ``drc40_seed*`` folders.

Windows that sign-off did not draw
----------------------------------

Column 0 is the west edge and row 0 the south edge. The SRAMs stand in rows
0 to 4 (42 um tall).

=====  ===========================  =====
row    columns not drawn            count
=====  ===========================  =====
9      0, 15                        2
3      0, 3, 8, 11, 13, 15          6
2      1, 4, 7, 8, 11               5
1      0, 1, 3, 4, 7, 8, 12         7
0      0, 1, 8, 9                   4
=====  ===========================  =====

The stand-in's markers by rule
------------------------------

Counts are of run drc-standin-4.0-h on the 24 windows. "Over macros" counts the
markers whose centre lies over an SRAM, and "LEF" and "grid" those whose
shapes are the macros' LEF shapes alone or the grid's alone. "Sign-off" is
the distinct stock markers of the 35 draws over the whole die. No marker was
refused.

===============  =======  ======  =====  ======  ============  ========
rule             markers  over    LEF    grid    allowed       sign-off
                          macros
===============  =======  ======  =====  ======  ============  ========
GATE.ACTIVE.S.4  0        0                      cells         2
GATE.S.1         0        0                      cells         22
LIG.LISD.S.7     0        0                      cells         392
LIG.S.4-5        10       0                      cells         6,718
M1.S.2           10       0                      cells         6,793
M4.S.2           118      118     118            macros        0
M4.S.3           215      215     215            vias, macros  124
M4.S.4           0        0                      vias          84
M4.S.5           4        0                      anywhere      3,014
M5.S.5           2        0                      anywhere      920
M8.S.3           4,202    3,120          4,202   grid          47,390
M8.S.6           2,334    1,508          2,334   grid          34,436
M8.S.7           327      269            327     grid          323
M8.S.8           69       58             69      grid          93
M8.W.2           2,178    1,560          2,178   grid          24,156
M9.S.8           196      163            196     grid          134
V0.S.1           0        0                      cells         127
V1.S.4           0        0                      cells         6
V2.M3.AUX.2      876      0              876     grid          32,952
V4.M5.AUX.2      2,457    2,457          2,457   grid          2,972
V5.M6.AUX.2      2,215    1,614                  anywhere      33,823
V6.M7.AUX.2      2,457    2,457          2,457   grid          2,978
V7.M8.AUX.2      5,816    4,940          5,816   grid          38,918
ACTIVE.LUP.1     0        0                      cuts, 30 um   0
all              23,486   18,479  333    20,912                236,377
===============  =======  ======  =====  ======  ============  ========

Of the 333 markers on LEF shapes, 59 M4.S.2 and 60 M4.S.3 markers had a
routed wire that ends on the pin's inner edge, which is not counted as a
shape of its own. The run reported:

.. code-block:: text

   drc_standin: build/txd/final/txd.def: grid wires on 6 layers, 76 vias that only the special nets place, 7 macros placed as in the GDS
   drc_standin: 24 windows listed, 24 ran, 0 errors; allowed rules from flow/drc_standin_rules.toml: 24
   drc_standin: 4.1 to 33.7 s a window, 238 s in all; 31500 markers in the halos left to their windows
   drc_standin: pass, 23486 markers in 24 windows, all of allowed rules and places

The stand-in beside sign-off
----------------------------

``DRC_DRAWN_WINDOWS`` now holds 12 windows that the draws judged clean: the
three pairs of SRAMs placed back to back (4,0, 7,3, 12,0), SRAM pins facing
each channel (3,2, 5,1, 6,2, 9,1, 10,0, 13,1), the east and north edges
(15,5, 9,9) and the middle (9,6). For 11 rules the stand-in found exactly
sign-off's markers there (GATE.S.1 11, LIG.S.4-5 213, M1.S.2 215, M4.S.4 1,
M4.S.5 134, M5.S.5 78, M8.S.3 2,946, V1.S.4 2, V2.M3.AUX.2 1,458 and
V4.M5.AUX.2 and V6.M7.AUX.2 800 each). The others differ:

=============  ========  ========  ==========================================================
rule           stand-in  sign-off  where they differ
=============  ========  ========  ==========================================================
ACTIVE.LUP.1   4         0         all within 30 um of a cut
M4.S.2         82        0         all on the macros' LEF shapes, which sign-off does not draw
M4.S.3         153       1         152 on the macros' LEF shapes
M8.S.6         1,868     1,887     gap markers along the straps, cut by the clip
M8.S.7         168       27        the same, 141 on cuts
M8.S.8         33        15        the same, 18 on cuts
M9.S.8         101       0         sign-off's markers run the die's height and fall in row 4
M8.W.2         1,498     1,506     markers on a window's edge, which the stand-in gives to
                                   the neighbouring window
V5.M6.AUX.2    2,664     2,665     the same
V7.M8.AUX.2    3,056     3,058     the same
=============  ========  ========  ==========================================================

The one M4.S.3 and M4.S.4 marker that both found lies in 9,6 on the end of
the M4 pad of a grid stack (``VIA45_1_2_114_114``) at x 98.56 um, y 67.218 to
67.224 um. The deck marks that edge alone, so the stand-in sees the grid's
pad and passes it as a via. The router's VIA34 pads on the neighbouring
tracks lie 33 nm away, and whether one of them is the other side of the
gap was not traced.

SRAM abutments
--------------

Three pairs of SRAMs stand back to back: ``u_inbuf1`` and ``u_rec_idtx`` at x
47.608 um, ``u_rec_dct`` and ``u_lvl_wht`` at 76.346 um, and ``u_lvl_idtx``
and ``u_lvl_dct`` at 121.804 um. A warning of the layout tool that their pins
or obstructions lie too near was reported for these pairs. It is not in the
logs of the 4.0 build that were read here. The stand-in, which draws each macro's LEF pins
and supply stripes, ran on all 15 windows along these lines (columns 4, 7
and 12, rows 0 to 4): 5 in drc-standin-4.0-h, 3 in drc-standin-drawn-4.0-h and 7
in drc-standin-abutments-4.0-h. Within 0.5 um of the three lines and below the
macros' top it found only grid markers (M8.S.6 159, M8.S.7 154, M8.S.8 51,
M9.S.8 30 and V5.M6.AUX.2 44), and sign-off's 35 draws found there only the
same rules. No marker of M1 to M4 or V1 to V3 lies at an abutment. In both
fakeram LEFs the M4 stripes stop 48 nm short of the macro's edge, so the
stripes of two abutting macros end 96 nm apart, where the deck asks 40 nm
tip to tip, and the signal pins lie on the far edges. The obstructions on M1
to M4 cover each macro whole and meet at the shared edge. They are routing
blockages with no metal in the GDS, which the deck does not see, so the
layout tool's warning is not a DRC fault of the GDS.

Window placement
----------------

The survey found each window of a draw by the centre of its smallest layer
extent of at least 5 um. A window layout holds every shape and cell that
touches the window, and over an SRAM the cells fill only the channel's part
of it, so such a window was placed one column too far toward the channel.
Seed 16 put two windows on 6,2 and stopped the survey. The survey now takes
the joint extent of the window's V1 to V8 vias, which the grid's stacks put
over the macros too, and stops when a window does not fit its grid place and
the 2 um halo. Every window of the 35 draws fits within 0.64 um, and with the
3.x grid of 18 by 11 on the 4.0 draws it stops (``the window at (29.376,
69.312, 40.563, 80.52) does not fit grid place 3,8 and its halo``). The two
3.1 draws at hand (the release runs' default draws) place as before.

========================  =================================  ======================
draws 1 to 17             smallest extent                    vias
========================  =================================  ======================
windows placed elsewhere  9 of 612                           0
windows drawn             127 (6,0 not drawn; 3,0 and 5,0    131
                          to 5,3 missed)
survey                    stopped on seed 16                 passed
========================  =================================  ======================

Over all 35 draws the old placement put 16 of the 1,260 windows one column
off, each a window of rows 0 to 3 over an SRAM (3,0 once, 5,0 to 5,3 15
times) placed toward the channel beside it.

M9 straps
---------

In run standin-trial-4.0-h, the stand-in with the list as it was, every
M9.S.8 marker passed as a cut (72 of 72) and none was judged by shape. The
grid's M9 straps are 660 nm wide at a 1.16 um pitch, so neighbouring straps
run 500 nm apart over their whole length, where the deck's M9.S.8 asks 1,000
nm next to an edge of 1 um or more. The marker of each gap runs from one cut
edge of a clip to the other, so it lies within reach of a cut in every
window. Release 3.1's straps had the same width and pitch, and its 458
M9.S.8 markers in 58 windows, about one for each gap that a window holds,
were allowed as cuts in the same way. M9.S.8 is now judged on the
grid's shapes, with that geometry as its evidence. Only ACTIVE.LUP.1 remains
at cuts.

Grid evidence
-------------

The grid figures of ``flow/drc_standin_rules.toml`` were measured again on
the 4.0 DEF and on a layout of the grid alone (the DEF's special wires and the
GDS's placements of the 76 vias that only the special nets place), on which
the deck's lines of the grid rules ran flat over the whole die. The scripts
for this measurement were not kept. What changed from 3.1:

================  ===================================  ===================================
figure            3.1                                  4.0
================  ===================================  ===================================
M8 segments       0.8 to 1.76 um long, 770 nm wide     0.871 to 1.756 um, 770 nm wide
M6 fill at V5     396 nm long                          168, 282 or 396 nm long
V6 four-cut       via6_7_660_96_1_4, three-cut 350     616, 638 and 660 nm, three-cut 322
stacks
M9 straps         cut by the clip                      500 nm apart, 134 gaps
counts            run standin40-3.1, 58 windows        the grid alone over the die
================  ===================================  ===================================

The unchanged figures (M8 straps 400 nm at 810 nm, fill shapes 40 nm wide and
188, 282 or 396 nm long, gaps of 40, 80, 268 and 476 nm and steps of 185 nm,
the V2, V4 and V7 cuts) hold on 4.0. On the grid alone the deck marks every
V2 of the 16,905 rail stacks (33,810), the inner V4 and V6 of the 2,698
four-cut and 33 three-cut stacks (5,429 each), every V5 (19,636) and every V7
(44,701), and each of the 119 gaps between M8 straps as M8.S.7.

Planted faults
--------------

Run drc-standin-fault-4.0-h printed:

.. code-block:: text

   drc_macro_pin: window 1,0: u_inbuf0.u_macro pin rd_out[0] (net _06797_) at (18.856, 0.048; 18.880, 0.072) um, stripe from x 2.208 to 18.832 um, 24 nm away; M4 wire of the net drawn from x 18.868 to 18.856 um, its end 12 nm from the stripe, marker centre (18.838, 0.060) um over the macro
   drc_spacing: window 9,0: M2 bar (96.641,4.706;96.841,4.76) planted 10 nm from the wire (94.644,4.77;98.838,4.788)
   drc_spacing: window 15,3: M2 bar (152.36,32.266;152.56,32.32) planted 10 nm from the wire (150.57,32.238;154.35,32.256)
   drc_standin: refused: window 9,0 M2.S.1 at (96.626, 4.760; 96.856, 4.770) um, a rule outside the list
   drc_standin: refused: window 15,3 M2.S.1 at (152.345, 32.256; 152.575, 32.266) um, a rule outside the list
   drc_standin: refused: window 1,0 M4.S.2 at (18.844, 0.048; 18.844, 0.072) um, allowed only on a macro's own shapes; shapes of routed wire
   drc_standin: FAIL, 3 markers outside the allowed rules and places: M2.S.1 2, M4.S.2 1
   drc-standin-fault: caught in 9,0 15,3 1,0

The M2 windows were first 6,0 and 15,3, both undrawn after 30 draws, and seed
32 then drew 6,0. Every window of the channel between ``u_rec_idtx`` and
``u_rec_dct`` is now drawn, so the channel plant moved to 9,0, between
``u_lvl_wht`` and ``u_lvl_idtx``.

Latch-up
--------

Run drc-latchup-4.0-h reported:

.. code-block:: text

   drc_latchup: deck nmos line 2023 s, pmos line 2468 s, 2468 s in all; 0 markers; survey 44 s
   drc_latchup: rule distance 30 um; tap cells 2288 in the GDS, 2288 in the DEF; 421 wells
   nmos      68531   2288             12.40 um            0  11,7 at 114.418 77.787, _48469_ (INVx1_ASAP7_75t_R)
   pmos      75247   2288             12.40 um            0  11,7 at 114.418 77.922, _48469_ (INVx1_ASAP7_75t_R)
   drc_latchup: clean

The two deck processes peaked at 821 and 774 MB. The fakeram macros have no
layout in the GDS, so no device inside them was checked.

Not run and open
----------------

- 24 windows, 22 of them in the SRAM rows 0 to 3 and the two north
  corners, were drawn by no draw of sign-off and rest on the stand-in, which judges them against its list but is not
  sign-off's check.
- Sign-off's own draw in ``make signoff`` and a whole sign-off of 4.0 were
  not run here.
- The stand-in judges the shapes that a marker's box touches. Where the deck
  marks one edge of a gap, a routed wire or via across the gap is not judged
  (the M4.S.3 and M4.S.4 marker in 9,6).
- A fault that breaks only M4.S.5, M5.S.5 or V5.M6.AUX.2 passes anywhere,
  and one that breaks only a grid rule passes where all its shapes are the
  grid's.
- Narrow M2 or M3 wires too close along their length are marked by no rule of
  the deck. The router's rule check of the final DEF stands in for them and
  was not run here.
- The grid-alone measurement is not a make target.

Release layout
--------------

The release layout (run 4.0-l; GDS e508784f37d5, DEF aa9228fe38da, both the
same in runs release-4.0-main and release-4.0-clean) is 100 um high; sign-off
cuts it into the same 16 by 10 windows (10 um high). Its own draws:

======================  ===========================================================  ==========================================
run                     command                                                      result
======================  ===========================================================  ==========================================
release-4.0-main        sign-off's default draw in the whole sign-off of the grade   PASS, 0 judged markers, 67,165 stock markers
drc40-seeds-l           ``signoff run signoff/txd_1200.toml --only drc --seed N -j   10 PASS, 0 judged markers, 459 to 607 s each;
                        3 --out build/signoff/drc40_seedN`` for N from 1 to 10, one  with the default draw 122 of 160 windows
                        at a time, in the working checkout                           drawn (``make drc-undrawn``)
release-4.0-clean       ``make drc-latchup`` in make release                         clean: 0 markers, farthest device 12.40 um
                                                                                     from a tie, 2,288 taps
release-4.0-clean       ``make drc-standin`` in make release, on the 124 windows     FAIL: 195,057 markers, 2 refused
                        that the clean run's default draw left
======================  ===========================================================  ==========================================

Windows of the release GDS that no draw reached (column, row; column 0 west,
row 0 south): 0,0 1,0 2,0 6,0 7,0 8,0 9,0 13,0 0,1 3,1 4,1 7,1 8,1 12,1 0,2
1,2 4,2 7,2 8,2 11,2 13,2 0,3 1,3 3,3 4,3 8,3 9,3 11,3 12,3 13,3 15,3 1,6
15,6 0,9 3,9 7,9 9,9 15,9. Most lie in the SRAM rows 0 to 3, as on 4.0-h.
The clean run's stand-in judged all of them, with the rest of its 124
windows, and the markers that it found by rule over those 124 windows are:

.. code-block:: text

   M4.S.2     374   macros          M8.S.3   38,012   grid
   M4.S.3     736   1 refused       M8.S.6   26,499   grid
   M4.S.4      52   1 refused       M8.S.7    1,692   grid
   M4.S.5   2,019   anywhere        M8.S.8      180   grid
   M5.S.5     662   anywhere        M8.W.2   19,419   grid
   V4.M5.AUX.2  5,060  grid         M9.S.8    1,036   grid
   V5.M6.AUX.2 26,179  anywhere     V6.M7.AUX.2 5,060 grid
   V7.M8.AUX.2 34,122  grid         V2.M3.AUX.2 23,969 grid
   cell rules (GATE, LIG, M1.S.2, V0, V1.S.4) 9,914 cells; ACTIVE.LUP.1 72 cuts

   drc_standin: refused: window 6,3 M4.S.4 at (63.577, 34.770; 63.577, 34.776) um, allowed only in placed vias; shapes of routed wire
   drc_standin: refused: window 6,3 M4.S.3 at (63.577, 34.770; 63.577, 34.776) um, allowed only on a macro's own shapes or in placed vias; shapes of routed wire
   drc_standin: FAIL, 2 markers outside the allowed rules and places: M4.S.3 1, M4.S.4 1

Window 6,3 was drawn by sign-off at seed 2 and judged clean, because sign-off
counts M4.S.3 and M4.S.4 among the rules that stock blocks break, and the
router's rule check over the final DEF (``make route-drc``) found 0
violations. The deck's rule asks 40 nm between the tips of M4 wires on
adjacent tracks (after it sizes M4 by 48 nm along the track), which the
technology LEF that the router follows does not ask. The pair of shapes at
the marker was not traced, and the layout was not changed for it: make
release fails at the stand-in until it is, and the item is open (README).

