DRC of release 3.1
==================

Sign-off's drc check runs the flow's KLayout deck on 40 of the die's 198
windows of 9.717 by 9.941 um (18 columns by 11 rows), drawn from a seed.
Release 3.0 was drawn 16 times (the default draw of run release-3.0-main and
seeds 1 to 15), which covered 144 windows, each draw with 0 judged markers.
The other windows rest on the DRC stand-in (``make drc-standin``), which runs
the same deck on clips of those windows. Until this run the stand-in judged no
marker. It now fails on any marker of a rule outside
``flow/drc_standin_rules.toml``, or of a listed rule at a place that the list
does not allow for it (Own sign-off checks chapter, Stand-in).

Release 3.1 is a metal-only stepping of the 3.0 layout. A draw of the 3.0 GDS
still counts on 3.1 in every window where the two GDS files are equal, and
``scripts/drc_windows.py`` now finds the windows where they differ.

Runs
----

The 3.0 GDS is the release layout rebuilt from commit ae27601 (SHA-256
beginning ``aa0ac305a3b5``), the 3.1 GDS the stepping's final layout (SHA-256
beginning ``7c9bc9933f2b``, with its DEF beginning ``6276544a1ce4``). Every
run used 2 threads, the stand-in one deck run a window.

=======================  ===============================================  ===========================================
run                      command                                          result
=======================  ===============================================  ===========================================
drc-standin-3.0          ``make drc-standin THREADS=2``, with             pass: 54 windows, 65,434 markers, 0
                         ``DRC_STANDIN_GDS`` the 3.0 GDS                  refused, 1,324 s of deck time
drc-standin-drawn-3.0    ``make drc-standin-drawn``, the same GDS, 11     pass: 19,960 markers, 0 refused
                         windows that draws of 3.0 judged clean
drc-standin-fault-3.0    ``make drc-standin-fault``, the same GDS         caught: M2.S.1 refused in both planted
                                                                          windows
drc-standin-3.1          ``make drc-standin THREADS=2``, with             pass: 58 windows, 73,027 markers, 0
                         ``DRC_STANDIN_GDS`` the 3.1 GDS                  refused, 1,544 s of deck time
drc31-seed16 and on      sign-off's drc at seeds 16, 19, 20, 23, 24, 25,  8 PASS, 0 judged markers; 1 ERROR (seed
                         29 and 31 on the 3.1 GDS, one at a time (Draws   20, run again)
                         of 3.1)
drc-undrawn-3.1          ``make drc-undrawn`` on the 3.1 GDS with the 24  153 of 198 windows drawn on 3.1
                         draws
=======================  ===============================================  ===========================================

Windows that sign-off did not draw
----------------------------------

The 16 draws of 3.0 left these 54 windows undrawn (column 0 is the west
edge, row 0 the south edge). Rows 0 to 3 hold the SRAM row along the south
edge, and columns 15 to 17 the area east of ``u_lvl_dct``.

=====  =====================================  =====
row    columns not drawn on 3.0               count
=====  =====================================  =====
10     0, 1, 8, 9, 16, 17                     6
9      0, 15, 16, 17                          4
8      16                                     1
7      15, 16, 17                             3
6      14, 15, 16, 17                         4
5      17                                     1
4      0, 17                                  2
3      0, 2, 3, 4, 5, 8, 9, 11, 12, 13, 15,   12
       17
2      3, 4, 7, 8, 11, 13, 16, 17             8
1      0, 3, 4, 6, 7, 8, 12                   7
0      0, 1, 3, 7, 8, 9                       6
=====  =====================================  =====

The 3.1 GDS differs from the 3.0 GDS in 4 windows, 13,7, 14,7, 13,8 and 14,8,
which hold the register file's corner where the stepping connects its spares.
Draws of 3.0 had covered each of them (13,8 in the default draw), and none of
those draws counts on 3.1. On 3.1 the 16 draws of 3.0 therefore cover 140
windows, and 58 are not drawn: the 54 above and the 4 changed windows. The
stand-in judged all 58 in run drc-standin-3.1.

In 13,8 and 14,8 the stand-in found on 3.1 exactly the markers by rule
that it had found there on 3.0 (run drc-standin-drawn-3.0), so the
stepping's new M2 and M3 wires and V1 and V2 vias added no marker there.
13,7 and 14,7 were not run on 3.0 by the stand-in.

The stand-in's markers by rule
------------------------------

Counts are of markers whose centre lies in their window, in runs
drc-standin-3.0 and drc-standin-3.1. "Over macros" and "on cuts" are parts of
the 3.1 count, and "sign-off" is the distinct stock markers of the 16 draws of
3.0. Every marker of both runs passed.

===============  ===========  ===========  ======  ======  ========  ============  ================================
rule             3.0, 54      3.1, 58      over    on      sign-off  allowed       reason
                 windows      windows      macros  cuts
===============  ===========  ===========  ======  ======  ========  ============  ================================
ACTIVE.LUP.1     10           14           0       14      0         cuts, 30 um   taps outside the clip; whole
                                                                                   GDS checked by drc-latchup
GATE.ACTIVE.S.4  0            0            0       0       3         cells         kit's cell layouts
GATE.S.1         11           11           0       0       253       cells         kit's cell layouts
LIG.LISD.S.7     20           100          0       0       372       cells         kit's cell layouts
LIG.S.4-5        172          439          0       0       6,554     cells         kit's cell layouts
M1.S.2           174          441          0       0       6,645     cells         kit's cell layouts
M4.S.2           148          148          148     0       0         macros        macro pins 24 nm from supply
                                                                                   stripes
M4.S.3           273          277          271     0       102       vias, macros  via pads and macro pins
M4.S.4           2            4            0       0       66        vias, macros  via pads
M4.S.5           14           56           0       0       2,560     anywhere      router's M4 run length
M5.S.5           12           16           6       0       694       anywhere      router's M5 run length
M8.S.3           13,710       15,328       3,864   0       51,202    anywhere      power grid
M8.S.6           9,212        10,404       1,894   68      37,867    anywhere      power grid
M8.S.7           722          770          365     684     321       anywhere      power grid, die edges, cuts
M8.S.8           122          122          105     105     73        anywhere      power grid, die edges, cuts
M8.W.2           6,970        7,754        1,888   0       25,718    anywhere      power grid
M9.S.8           424          458          207     458     146       cuts          M9 straps cut by the clip
V0.S.1           8            30           0       0       119       cells         kit's cell layouts
V1.S.4           2            3            0       0       4         cells         kit's cell layouts
V2.M3.AUX.2      7,593        8,814        0       0       36,075    vias          the platform's M2 to M3 via
V4.M5.AUX.2      2,987        2,987        2,987   0       2,405     macros        grid vias onto macro pins
V5.M6.AUX.2      6,268        7,050        2,096   0       32,714    anywhere      router's and grid's V5
V6.M7.AUX.2      2,987        2,987        2,987   0       2,405     macros        grid vias onto macro pins
V7.M8.AUX.2      13,593       14,814       6,000   0       40,941    anywhere      the grid's V7 on M8 straps
all              65,434       73,027       22,818  1,329
===============  ===========  ===========  ======  ======  ========  ============  ================================

The column of cuts names the window cuts on 3.1: 684 M8.S.7, 458 M9.S.8, 105 M8.S.8 and
68 M8.S.6 markers reach a clip edge inside the die, and the 14 ACTIVE.LUP.1
markers lie within 30 um of one. Every listed place was set from these runs:
for a rule limited to cells, vias, macros or cuts, every marker of both 3.0
runs lay there. A first list that held M8.S.7 and M8.S.8 to macros and cuts
refused 54 markers of the same 54 windows at the die's north and south
edges, where the grid's wide straps run, so both are allowed anywhere.

The stand-in beside sign-off
----------------------------

Run drc-standin-drawn-3.0 ran the stand-in on 11 windows that draws of 3.0
had judged clean (12,8, 8,7, 9,5, 1,4, 5,1, 12,0, 14,1, 17,0, 13,8, 9,8 and
14,8). For 15 rules it found exactly sign-off's markers in those windows,
and neither found GATE.S.1 or GATE.ACTIVE.S.4 there. For the other seven
the stand-in's extra markers lie over macros or on cuts, where its clip and
its drawing of the macros differ from sign-off's, and it found 9 M8.S.6
markers fewer than sign-off:

=============  ========  ========  =============================================
rule           stand-in  sign-off  where the stand-in's own markers lie
=============  ========  ========  =============================================
ACTIVE.LUP.1   6         0         within 30 um of a cut
M4.S.2         24        0         over macros
M4.S.3         62        13        49 over macros
M8.S.6         2,674     2,683     156 over macros, 12 on cuts
M8.S.7         145       37        133 on cuts
M8.S.8         17        7         12 on cuts, 14 over macros
M9.S.8         89        8         all on cuts
=============  ========  ========  =============================================

Planted spacing fault
---------------------

Run drc-standin-fault-3.0 copied the 3.0 GDS with an M2 bar 54 nm wide and
200 nm long 10 nm from an M2 wire in two undrawn windows, 6,1 in the channel
between ``u_rec_idtx`` and ``u_rec_dct`` and 17,5 at the east edge, and ran
the stand-in on them:

.. code-block:: text

   drc_spacing: window 6,1: M2 bar (62.144,15.76;62.344,15.814) planted 10 nm from the wire (58.338,15.732;66.15,15.75)
   drc_spacing: window 17,5: M2 bar (168.8865,54.559;169.0865,54.613) planted 10 nm from the wire (165.189,54.531;172.784,54.549)
   drc_standin: refused: window 6,1 M2.S.1 at (62.129, 15.750; 62.359, 15.760) um, a rule outside the list
   drc_standin: refused: window 17,5 M2.S.1 at (168.871, 54.549; 169.102, 54.559) um, a rule outside the list
   drc_standin: FAIL, 2 markers outside the allowed rules and places: M2.S.1 2

The first plant was a bar of one track's width (18 nm) at the same gap, and
the deck gave no M2 marker at all, so the stand-in passed it. The deck's
M2.S.1 leaves out every marker that touches an edge of 36 nm or less, and
M2.S.2 every marker that touches a longer one, so two narrow M2 wires 10 nm
apart along their length break no rule of the deck. M3.S.1 and M3.S.2 are
written the same way, so by the deck's lines the same holds for M3, which
was not planted. Sign-off's draws run the same deck, and no check of this
project covers that case.

The stand-in was also seen to fail on a list with M1.S.2 misspelt (``rule
M1.S.22 ... is not a rule of the deck``) and, as above, on M8.S.7 and M8.S.8
held to macros and cuts (5 markers refused in window 9,0).
``scripts/drc_windows.py`` stopped on a draw whose GDS was neither the layout
judged nor an earlier one given.

Draws of 3.1
------------

The seeds were chosen from the draws of release 2.0 at seeds 16 to 33, since a
seed draws mostly the same windows on a layout of the same floorplan (35 or 36
of 40 for seeds 1 to 3 on 2.0 and 3.0). Seeds 16, 19, 23 and 20 each drew 3 or
4 windows on 2.0 that no draw of 3.0 covered, and seeds 16, 23 and 20 also
drew changed windows there. On 3.1 they drew fewer of them than on 2.0. Each
draw ran ``signoff run signoff/txd_1200.toml --only drc --seed N -j 2`` with
``-D layout=`` a folder holding the 3.1 GDS and DEF, one at a time.

=====  ===========================  ======  =============  ===============================================
seed   result                       time    stock markers  windows that no earlier draw had drawn on 3.1
=====  ===========================  ======  =============  ===============================================
16     PASS, 0 judged markers       711 s   74,591         13,7, 14,7 and 14,8 (changed), 15,9, 16,10,
                                                           17,3
19     PASS, 0 judged markers       664 s   76,804         0,4
23     PASS, 0 judged markers       662 s   74,518         none (13,7 and 14,8 again)
20     ERROR                        267 s                  the deck's run of window 14,5 ended with an
                                                           empty log and no report
24     PASS, 0 judged markers       686 s   76,484         14,6, 17,2, 6,1 (and 13,7 again)
20     PASS, 0 judged markers       724 s   74,970         none (0,4 again)
31     PASS, 0 judged markers       686 s   73,111         9,3 (and 14,7 again)
25     PASS, 0 judged markers       712 s   76,941         none (13,7 and 14,8 again)
29     PASS, 0 judged markers       688 s   74,029         13,8 (changed), 16,9
=====  ===========================  ======  =============  ===============================================

The first draw at seed 20 failed as a check that cannot run: one of its 40
deck runs stopped without a line of output, which the draw does not explain,
and the same draw run again passed. Its folder was set aside so that it does
not stand among the draws.

With the 8 passing draws of 3.1, 153 of the 198 windows are drawn on 3.1
(run drc-undrawn-3.1, ``make drc-undrawn`` on the 3.1 GDS), every one of
the 4 changed windows among them. Every rule that these draws counted as
stock is on the stand-in's list. The 45 windows that no draw of sign-off
covered on 3.1 were judged by the stand-in in run drc-standin-3.1:

=====  =====================================  =====
row    columns not drawn on 3.1               count
=====  =====================================  =====
10     0, 1, 8, 9, 17                         5
9      0, 17                                  2
8      16                                     1
7      15, 16, 17                             3
6      15, 16, 17                             3
5      17                                     1
4      17                                     1
3      0, 2, 3, 4, 5, 8, 11, 12, 13, 15       10
2      3, 4, 7, 8, 11, 13, 16                 7
1      0, 3, 4, 7, 8, 12                      6
0      0, 1, 3, 7, 8, 9                       6
=====  =====================================  =====

Not run and open
----------------

- The 45 windows that no draw of sign-off covered on 3.1 rest on the
  stand-in, which judges them against its list but is not sign-off's check.
  Most lie in the SRAM row (rows 0 to 3) and at the east and north edges,
  which a seed seldom draws: the 8 draws of 3.1 added 9 such windows.
- The stand-in cannot judge ACTIVE.LUP.1, which ``make drc-latchup`` checks
  over the whole GDS, and it allows the rules of its list wherever the list
  says, so a fault that breaks only such a rule there would pass.
- Narrow M2 or M3 wires too close along their length are marked by no rule of
  the deck.
