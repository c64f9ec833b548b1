Floorplan of release 4.0
========================

Release 4.0 gets new base layers, laid out by this checkout's own flow in an
outline of 159.84 x 100 um (15,984 um2), 3,142 um2 less than the 19,126 um2
of release 3.1 and within the limit of 16,000 um2. The map of the 3.1 layout
shows where it leaves rows unused and where its global route is tight. Twelve
layouts, runs 4.0-a to 4.0-l, were made on the new outline, and the map of
the release layout shows how the smaller core is filled.

Release 3.1 map
---------------

.. image:: floorplan_3.1_map.png

The picture is generated. ``make layout-map
MAP_IMAGE=runs/floorplan_3.1_map.png`` drew it from the final database of
release 3.1 (commit 77e1ef1, the build of run release-3.1-clean, copied into
the build folder) with ``flow/layout_map.tcl`` and ``flow/layout_map.py``, in
7 s on two threads. The figures below are from the summary and log of that
run, except for the few marked as counted from its files. A second run gave
the same picture and summary byte for byte.

The left panel is the standard-cell density in 34 x 21 bins of 5.017 x 5.104
um that tile the core. Each bin's value is the LEF area of its cells (well taps
included, filler left out) over the area of the placement rows in it. The
macros and their 1.08 um halos have no rows and the row on the south edge is
blocked, so they count in no bin. The right panel is the congestion of a global
route per gcell of 0.57 um. It is the number of routes over the number of free
tracks, summed over the horizontal layers (M2, M4, M6) and over the vertical
layers (M3, M5, M7), and the worse of the two is drawn. A track is free when
no obstruction or supply shape takes it. The blocked tracks are read from a
second route of the same design with every net left out. The global route is
run anew on the final netlist with the routed wires set aside in memory, on
the flow's layers and adjustments, and without timing weights.

Density
~~~~~~~

The rows hold 5,896.2 um2 of cells (5,822.1 um2 of logic and 74.1 um2 of taps)
on 13,602.6 um2, 43.3% on average. Of the 18,285.1 um2 core, the macros take
4,213.4 um2 and the halos and the blocked south row 469.1 um2.

========  =====  ==============
density   bins   rows (um2)
========  =====  ==============
0-10%     139    3,370.5
10-20%    23     481.4
20-30%    21     486.0
30-40%    22     515.4
40-50%    47     1,101.4
50-60%    89     2,177.4
60-70%    157    3,822.4
70-80%    59     1,428.7
80-90%    8      158.3
90-100%   5      61.2
========  =====  ==============

The 162 bins under 20% hold 3,851.9 um2 of rows, 28.3% of all rows, with
143.4 um2 of cells in them. Joined by their edges, with the bins beside the
macro row kept apart from those above it, they form these regions (extents
are those of the bins):

===================================  ==============  =============  ====  ==========  =======
region                               x (um)          y (um)         bins  rows (um2)  density
===================================  ==============  =============  ====  ==========  =======
east edge above the macro row        142.6 to 172.7  40.8 to 107.2  55    1,408.5     1.4%
east of u_lvl_dct                    142.6 to 172.7  10.2 to 40.8   27    691.5       2.7%
channel of u_inbuf0 and u_inbuf1     17.2 to 32.3    0 to 40.8      21    359.4       4.8%
north edge, west                     2.2 to 37.3     91.9 to 107.2  14    358.5       2.1%
north edge, middle                   72.4 to 107.5   97.0 to 107.2  12    307.3       5.0%
channel of u_lvl_wht and u_lvl_idtx  92.5 to 107.5   0 to 35.7      13    251.8       6.0%
channel of u_rec_idtx and u_rec_dct  57.3 to 67.4    5.1 to 30.6    8     192.7       8.7%
above the west end of u_inbuf1       27.2 to 37.3    40.8 to 56.1   4     90.6        10.5%
===================================  ==============  =============  ====  ==========  =======

These eight regions hold 3,660.3 um2, and the other 191.6 um2 lies in single
bins through the logic.

The east side is the largest empty area. In the strip east of u_lvl_dct the
output unit fills the lowest 10 um and one column of bins beside the macro's
pin edge (x 137.6 to 142.6 um, 69 to 95%). Above y 10.2 um, 27 of the 36 bins
east of that column are under 20%, and together they are 2.7% full. Above the
macro row every bin along the east edge is under 20% up to the north edge,
over a width of 10 to 15 um below y 61 um and 20 to 30 um above it. The two
regions have 2,100 um2 of rows at under 3%, two thirds of the area by which
the 4.0 outline is smaller.

The halo leaves a band of 1.08 um without rows along the top of the macro row
(y 42.0 to 43.08 um). Above it the rows fill at about the block's density,
except in three places. Over u_lvl_dct the rows from y 46.3 to 49.6 um are
13 to 24% full, a white band 16.7 um long. Over u_inbuf0 and channel 1 the
first four rows are 24% and 16% full. West of the DCT_DCT band, above the west
end of u_inbuf1, a gap 10 um wide runs up to y 56 um between it and the input
unit. The density over each span of the macro row, in steps of four rows
(1.08 um) from y 43.08 um, is:

============  ==============  =============================================
span          x (um)          density by step (%)
============  ==============  =============================================
u_inbuf0      2.2 to 18.9     24, 38, 38, 48, 47, 44, 49, 58, 53, 52
channel 1     18.9 to 30.9    16, 40, 44, 49, 45, 43, 40, 48, 54, 50
u_inbuf1      30.9 to 47.6    57, 48, 45, 48, 53, 51, 46, 39, 34, 21
u_rec_idtx    47.6 to 56.0    67, 74, 63, 72, 62, 64, 71, 68, 78, 70
channel 2     56.0 to 68.0    73, 66, 58, 71, 77, 76, 76, 69, 68, 71
u_rec_dct     68.0 to 76.3    46, 69, 74, 67, 73, 38, 57, 27, 50, 56
u_lvl_wht     76.3 to 93.1    58, 65, 71, 67, 68, 72, 71, 64, 73, 71
channel 3     93.1 to 105.1   68, 65, 60, 66, 64, 61, 58, 67, 58, 63
u_lvl_idtx    105.1 to 121.8  57, 58, 62, 76, 69, 56, 58, 63, 68, 55
u_lvl_dct     121.8 to 138.5  54, 42, 36, 13, 22, 24, 46, 58, 60, 60
east strip    138.5 to 172.7  40, 38, 39, 39, 41, 37, 45, 42, 44, 46
============  ==============  =============================================

Along the north edge two bands are nearly empty, west of x 37.3 um and between
x 72.4 and 107.5 um. In the top bin row (y 102.1 to 107.2 um) 18 of the 34
bins are under 20%.

The channels between the macros, from the south edge to the macro tops (y
42.0 um), are sparsely filled. Each has 410.1 um2 of rows, close to the 413
um2 that the Floorplan chapter derives.

=====================  ==============  ==========  ==========  =======
channel                x (um)          cells       rows        density
                                       (um2)       (um2)
=====================  ==============  ==========  ==========  =======
u_inbuf0, u_inbuf1     18.9 to 30.9    39.5        410.1       9.6%
u_rec_idtx, u_rec_dct  56.0 to 68.0    112.3       410.1       27.4%
u_lvl_wht, u_lvl_idtx  93.1 to 105.1   117.7       410.1       28.7%
east of u_lvl_dct      138.5 to 172.7  423.8       1,381.3     30.7%
=====================  ==============  ==========  ==========  =======

Units
~~~~~

Cells are given to top-level units as in the floorplan picture: registers
and clock gates by name (11,785 cells), and every other cell by the unit that
most of its nearest named neighbours have (27,564 cells). The 30 cells that no
named cell reaches count as top level. The bounding box of a unit is set by a
few outlying cells (u_input reaches x 139.2 um), so the table also gives the
box from the 5th to the 95th percentile of the cell centres in x and in y.

========================  ======  =========  ===================================  ======  ===================================  =====
unit                      cells   cell area  bounding box, x and y (um)           area    90% box, x and y (um)                area
                                  (um2)                                           (um2)                                        (um2)
========================  ======  =========  ===================================  ======  ===================================  =====
u_input                   4,053   671.9      3.4 to 139.2, 43.2 to 89.9           6,341   6.5 to 47.2, 46.8 to 85.2            1,561
u_dct                     10,929  1,651.0    20.1 to 143.4, 5.1 to 96.1           11,222  38.6 to 128.8, 35.0 to 70.1          3,166
u_idtx                    6,072   943.0      9.7 to 103.9, 22.1 to 107.2          8,014   21.5 to 87.5, 67.6 to 104.9          2,462
u_wht                     1,014   150.9      27.3 to 112.0, 44.5 to 96.4          4,395   30.0 to 95.6, 65.2 to 93.6           1,859
u_rate_*                  3,624   580.8      71.5 to 151.8, 67.8 to 107.2         3,165   74.5 to 127.3, 71.4 to 92.2          1,097
u_select                  3,903   624.9      90.1 to 148.7, 62.1 to 107.2         2,642   108.4 to 145.0, 67.6 to 104.6        1,355
u_output                  4,222   684.7      50.3 to 172.5, 0.3 to 104.0          12,670  128.8 to 168.3, 1.8 to 60.9          2,334
u_regs                    505     72.4       68.4 to 151.8, 74.8 to 107.2         2,703   115.7 to 149.3, 79.0 to 106.2        916
top level                 625     57.4       3.8 to 163.3, 2.4 to 107.2           16,705  14.6 to 146.6, 38.7 to 103.5         8,550
clock and repair buffers  4,432   385.1      2.3 to 172.6, 0.3 to 107.2           18,216  5.2 to 148.5, 15.3 to 101.9          12,417
========================  ======  =========  ===================================  ======  ===================================  =====

The 90% boxes overlap, since the units interleave at their edges. u_wht spreads
its 150.9 um2 of cells over a box of 1,859 um2 (Design review, H37), and
u_regs its 72.4 um2 over 916 um2. u_output covers the east strip below y 61 um
and leaves the east edge above it empty.

Congestion
~~~~~~~~~~

The global route of the map routed 41,902 nets with 339,738 um of wire. Its
first routes were short of tracks on 3,073 gcell edges, and it ended with no
overflow. The router names the area from (134.5, 11.4) to (136.8, 13.7) um,
over u_lvl_dct at its pin edge, as its tightest, at 116% of what detailed
routing can fill, with 2.2% of the die above 100%.

=====  =========  ===========  ===========  =====
layer  direction  free tracks  used tracks  used
=====  =========  ===========  ===========  =====
M2     H          488,115      58,563       12.0%
M3     V          608,335      94,369       15.5%
M4     H          483,190      125,362      25.9%
M5     V          530,969      55,913       10.5%
M6     H          392,475      96,959       24.7%
M7     V          391,132      26,326       6.7%
=====  =========  ===========  ===========  =====

The router's own usage by layer (12.06, 15.62, 26.12, 10.60, 24.81 and 6.78%)
agrees with these sums to 0.3 points.

=============  ======  =====
congestion     gcells  share
=============  ======  =====
0-50%          50,480  86.4%
50-70%         5,122   8.8%
70-80%         1,074   1.8%
80-90%         881     1.5%
90-100%        84      0.1%
full           805     1.4%
over capacity  0       0%
=============  ======  =====

Of the 889 gcells at 90% or more, 776 lie over the macros (743 horizontal, 33
vertical) and 113 in the logic (110 horizontal, 3 vertical). Every gcell has a
free track in at least one direction.

Over a macro M2 to M4 are blocked, and the via stacks of the SRAM supply
stripes take about a fifth of M5 to M7 (22, 17 and 23% of their tracks over
u_lvl_dct). M6 is then the one horizontal layer across the macros, with about
7.4 free tracks per gcell. The routes take 53% of them over u_lvl_dct, 49%
over u_lvl_idtx and 3% over u_inbuf0 (means over the gcells inside each
macro, counted from the map's gcell file). The tight regions lie over
u_lvl_idtx and u_lvl_dct, all horizontal. Of the
202 nets that the guides of the same global route take through the seven
regions over the macros, 196 have a cell of the output unit on them and 141
end at a macro pin. Many of these reach the pins of u_inbuf0 and u_inbuf1 in
channel 1, of u_lvl_idtx in channel 3 or of the reconstruction macros, while
the output unit sits east of u_lvl_dct. By the units of the table above:

==============  ============  ==============  ======  ======  ==================================================
x (um)          y (um)        over            gcells  nets    nets by what they join
                                              at 90%
==============  ============  ==============  ======  ======  ==================================================
128.2 to 137.9  13.1 to 18.2  u_lvl_dct       80      70      25 u_lvl_dct and u_output, 13 u_output alone,
                                                              12 buffers and u_output, 7 u_inbuf1 and u_output
104.3 to 112.3  5.7 to 8.6    u_lvl_idtx      37      67      19 u_lvl_idtx and u_output, 10 buffers and
                                                              u_output, 9 u_output alone, 8 u_inbuf1 and
                                                              u_output, 7 u_inbuf0 and u_output
124.3 to 133.9  6.3 to 8.6    u_lvl_dct       35      40      10 u_inbuf1 and u_output, 8 u_output alone,
                                                              8 u_inbuf0 and u_output
133.4 to 137.9  5.7 to 11.4   u_lvl_dct       31      70      17 u_inbuf1 and u_output, 15 u_inbuf0 and
                                                              u_output, 14 u_lvl_dct and u_output
104.3 to 110.0  14.8 to 18.2  u_lvl_idtx      28      53      14 u_lvl_dct and u_output, 12 u_lvl_idtx and
                                                              u_output, 6 u_output alone
108.9 to 116.3  1.1 to 2.9    u_lvl_idtx      25      22      6 u_output alone, 4 u_inbuf0 and u_output,
                                                              4 u_inbuf1 and u_output
82.7 to 83.2    76.4 to 88.9  logic           22      406     333 u_rate_* alone, 25 buffers and u_rate_*,
                                                              12 u_idtx and u_rate_*
128.2 to 133.4  1.1 to 2.9    u_lvl_dct       17      23      8 u_output alone, 4 u_inbuf0 and u_output
==============  ============  ==============  ======  ======  ==================================================

"u_output" here includes the unnamed logic that the vote gives to the output
unit.

In the logic, 98 of the 113 gcells at 90% or more lie in the rate tables (x
80 to 115 um, y 70 to 95 um), and 15 at the pin edges of u_lvl_idtx and
u_rec_dct in channels 3 and 2 (y 0 to 20 um), as counted from the map's gcell
file. The ten worst are full horizontal gcells in the tables, at x 83 um and
from x 97 to 107 um between y 75 and 89 um, with 10 to 13 of the 15 M2 tracks
blocked and every free track of M2, M4 and M6 in use. Of the 406 nets through
the column at x 83 um, 333 join only rate-table cells. In the run record
Floorplan of release 2.0 the tightest area of the baseline's global route was
in the tables as well.

What was not done
~~~~~~~~~~~~~~~~~

Release 3.1 is a metal-only stepping and has no placed database of its own,
so the map is of the final layout, after the clock tree, repair and the
leakage swaps. The placed database of the 3.0 base, before its clock tree,
was mapped once to see that the target reads a placed layout. It gave
165 bins and 3,893.1 um2 of rows under 20% density (28.6%) and 688 full
gcells, and its picture was not kept. The map's
global route has no timing weights, where the flow's own is timing-driven, so
its congestion is not that of the release's route. Read from the final DEF in
place of the database, the same target gave the same density figures and a
slightly different global route (818 full gcells against 805, the same hot
regions with other extents).

Outline of release 4.0
----------------------

The Floorplan chapter (Outline) derives the outline. Synthesis of the 4.0 RTL
gives 5,320.9 um2 of cells with every flop counted at the size of its scan
twin, the spare cells add 67.8 um2 and the macros 4,213.4 um2. At 63% these
need a core of 15,241 um2, and at 1.6:1 with whole sites and rows that core
would make a die of 16,033 um2, over the limit. The core is therefore that of
the largest 1.6:1 die of whole sites and rows within 16,000 um2, 159.84 x
99.9 um, with a core of 155.52 x 97.74 um (15,200.5 um2). It holds the cells,
spares and macros at 63.2%, or at 62.7% without the spares, which is the
figure that the floorplan log gives. Runs 4.0-a to 4.0-i used that die. From
run 4.0-j on the die is 100 um high, with 2.26 um north of the same core
(15,984 um2, 1.598:1), so that a copy flipped north to south keeps the bump
row over its SRAMs (run drop-4.0-h below).

The 63% rests on the 3.1 map and on the placements below. Without its 162
bins under 20% density the 3.1 layout filled its rows to 59.0% (5,752.8 um2
of cells on 9,750.7 um2), so the logic already ran at about that density
where it was placed. Every placement on the 4.0 outline routed with positive
setup slack, no overflow in placement's global route estimate and no router
marker.

Placements tried
----------------

Each run took the flow from synthesis through routing in a build folder of
its own, and all but 4.0-a and 4.0-e went on through leakage recovery to the
final stage. The setup slack is the worst at SS and the insertion the mean
clk arrival at the registers at SS, both from the routing stage's log. Rows
under 20% is the share of the placement rows in bins under 20% density by
``make layout-map`` on the final database.

================  ======================================  =======  ======  ======  =========  ===========  ================================
run               change                                  routed   cells   cell    insertion  rows under   outcome
                                                          setup            area    at SS      20%
                                                          (ps)             (um2)   (ps)
================  ======================================  =======  ======  ======  =========  ===========  ================================
4.0-a             the outline alone, with the settings    +29.5    39,753  5,840   228.9      not mapped   kept as the start
                  of 3.1
4.0-b             ICGx4 LVT clock gates, the WHT lane's   +34.7    39,561  5,827   197.2      not mapped   kept, but a mirrored copy still
                  registers in a region beside its rate                                                    needed a 1.66 um shift of the
                  table, a first symmetric M9 pattern                                                      bumps
4.0-c             M9 straps symmetric about the middle    +37.0    39,546  5,834   200.4      not mapped   kept
                  of the die and checked, spare reset
                  inverters dont_touch
4.0-d             RTL with version byte 0x40              +30.9    39,229  5,817   210.4      9.1%         kept as the base of 4.0-e and
                                                                                                           4.0-f
4.0-e             clock tree slew aim of 55 ps against    +31.8    39,052  5,797   204.5      not mapped   dropped, no tree level saved
                  45 ps
4.0-f             placement density 0.58 against 0.62,    +32.3    38,891  5,789   194.7      6.0%         kept
                  rate-table and WHT regions sized to
                  their cells
4.0-g             select and register-file guides 0.04    +33.1    39,076  5,798   195.0      6.2%         dropped, the north-east corner
                  of the core width further east                                                           stayed empty
4.0-h             guide boxes of the WHT lane and the     +35.0    39,092  5,804   196.5      6.9%         dropped, a copy flipped north to
                  rate tables matched to their regions                                                     south lost the bump row over its
                                                                                                           SRAMs (drop 4.08%)
4.0-i             tree builder offered 20 ps of useful    +35.0    39,092  5,804   196.5      as 4.0-h     dropped, the layout of 4.0-h
                  skew                                                                                     byte for byte
4.0-j             die 100 um high, north margin 2.26 um   +34.1    39,318  5,823   not        not mapped   kept, sign-off hold only +7.9 ps
                                                                                   recorded
4.0-k             hold margin of 10 ps in the repair on   +34.2    39,722  5,857   not        not mapped   dropped, sign-off setup +32.6 ps
                  extracted wires                                                  recorded
4.0-l             setup margin of 40 ps in that repair    +40.6    39,723  5,857   202.6      5.4%         the release layout (run
                  as well                                                                                  release-4.0-main)
================  ======================================  =======  ======  ======  =========  ===========  ================================

Each run adds its change to the run above it, except 4.0-f, which starts from
4.0-d, 4.0-h, which starts from 4.0-f, and 4.0-j, which starts from 4.0-h.
Run 4.0-i repeats 4.0-h from the clock tree on.

Run 4.0-a placed the 3.1 settings in the smaller core. It routed with +29.5
ps, but the clk tree's insertion rose to 228.9 ps at SS against 213.5 ps in
3.1, with eight levels. Each unit clock gate (ICGx2 RVT) drove a single
BUFx12f, and below u_gate_input that buffer drove one more BUFx12f. The 156
registers of the WHT lane lay in islands 20 to 105 um apart, in a box of
3,314 um2 for 58.6 um2 of registers (Design review, H37). Run 4.0-b took
ICGx4 LVT for every clock gate and held the WHT lane's registers in a region
beside the WHT rate table. The insertion came down to 197.2 ps and the tree
to seven levels, and sign-off's slack, clocks, electrical, placement, macros,
grid and routing checks passed with +36.0 ps setup and +10.9 ps hold. Its M9
pattern was not yet symmetric, so a copy mirrored east to west needed a 1.66
um shift of the bump array.

Run 4.0-c draws the M9 straps symmetric about the middle of the die and fails
the power grid step when they are not, so a mirrored copy needs no shift. On
its placement repair removed a spare reset inverter, and the spare check
failed at routing, so the spare reset inverters have been dont_touch since.
Run 4.0-d took the RTL with version byte 0x40. Sign-off's slack and power
checks gave +26.8 ps setup (in_valid to ``u_input.cap_data[15]``), +11.2 ps
hold and 53.255 mW. Its map found 9.1% of the rows in bins under 20% density,
most of them in an empty north-east corner (x 142.6 to 157.7 um, y 63.5 to
97.7 um, 318.7 um2 of rows at 3.1%), in channel 1 and in the unused top of
the WHT region. The static drop at R0 of the grade was 2.53%, and the four
placements that 3.1 excluded came to 2.14 to 2.59%.

Run 4.0-e aimed the tree at 55 ps of slew at the leaves instead of 45 ps. The
tree kept its seven levels and the insertion fell by 5.9 ps to 204.5 ps,
while the register clock pins saw 50 to 54 ps. With no level saved, the run
was dropped and the sharper edges of 4.0-d kept.

Run 4.0-f lowered the placement density from 0.62 to 0.58, so that the cells
spread over the whole of the smaller core, and cut the three regions to the
size of their cells, because the unused part of a region had stayed empty.
The rows under 20% fell to 6.0%, the clk tree lost a level and the insertion
fell to 194.7 ps. Sign-off's slack and power checks gave +30.7 ps setup and
53.255 mW. Run 4.0-g moved the select and register-file guides 0.04 of the
core width east to fill the north-east corner. The corner stayed empty (171.6
um2 of rows at 5.4%) and the rows under 20% rose to 6.2%, so it was dropped.

Run 4.0-h is 4.0-f with the start boxes of the WHT lane and the rate tables
set equal to their regions, and it was the first layout to be called
release-4.0-main. Sign-off gave +35.4 ps setup, +11.3 ps hold and 53.240 mW,
and its map (run map-4.0-h) found 6.9% of the rows under 20% density. The
drop at the grade's placements (run drop-4.0-h, stopped after 16 of them)
found MX with the bump array moved 25 um north at 3.87% with VDD and 4.08%
with VSS on the array's corner, and at 3.33% and 3.46% with the array moved
25 um east as well. With that move the bump rows lie 0,
50 and 100 um above the lower edge of the placed outline. A copy flipped
north to south has its SRAMs along the upper edge, and on the 99.9 um die
the row there falls 0.1 um outside the outline, so the SRAMs are fed from
the middle row alone. Run 4.0-i offered the tree builder 20 ps of useful
skew to shorten the worst path, and gave the layout of 4.0-h byte for byte
(run record Worst setup path of release 3.1 and the residual copies).

Run 4.0-j keeps the core and raises the die to 100 um, so that the bump row
lies on the outline's edge. MX with VSS on the corner and the array 25 um
north fell to 2.01%, and R180 with the same move came to 2.20%. The 0.1 um
move of the north pins gave a placement of its own, and sign-off gave +32.7
ps setup, +7.9 ps hold and 53.239 mW, both slacks below release 3.1's +38.7
and +10.5 ps. Run 4.0-k raised the hold margin of the repair on extracted
wires from 5 to 10 ps. Hold came to +12.2 ps, but setup stayed at +32.6 ps
(53.265 mW), so it was dropped. Run 4.0-l raised the setup margin of that
repair from 5 to 40 ps as well, which gave +39.2 ps setup and +12.2 ps hold
at 53.278 mW. It is the release layout, run release-4.0-main. On it every
placement of the grade stays within the 2.7% bar but MY and R180 with the
array on the block's corner, which reach 2.92 to 2.95% at the supply pins of
u_inbuf0 and are not allowed (Integration notes, Bump alignment).

Release 4.0 map
---------------

.. image:: floorplan_4.0_map.png

The picture is generated. ``make layout-map MAP_IMAGE=runs/floorplan_4.0_map.png``
drew it with ``flow/layout_map.tcl`` and ``flow/layout_map.py`` from a copy of
the final database of run release-4.0-main (layout of commit c73fe50) in a
build folder of its own, in 14 s on two threads. A second run gave the same
picture and summary byte for byte. The panels are those of the 3.1 map. The
core of 155.52 x 97.74 um is tiled by 31 x 20 bins of 5.017 x 4.887 um, as
on the 99.9 um die, whose core is the same.

===============================  ======================  ======================
figure                           3.1 (run map-3.1)       4.0 (run map-4.0)
===============================  ======================  ======================
rows                             13,602.6 um2            10,522.1 um2
cells on the rows                5,896.2 um2, 43.3%      5,923.9 um2, 56.3%
bins under 20% density           162                     26
rows in them                     3,851.9 um2, 28.3%      571.6 um2, 5.4%
cells in them                    143.4 um2               37.8 um2
channel 1 (u_inbuf0, u_inbuf1)   9.6%                    48.5%
channel 2 (u_rec_idtx,           27.4%                   54.1%
u_rec_dct)
channel 3 (u_lvl_wht,            28.7%                   56.6%
u_lvl_idtx)
strip east of u_lvl_dct, below   30.7% of 1,381.3 um2    57.3% of 752.6 um2
the macro tops
u_wht, 90% box                   1,859 um2               1,023 um2
nets, wire of the global route   41,902, 339,738 um      42,287, 352,014 um
gcell edges short of tracks in   3,073                   2,581
the first routes
full gcells                      805 (1.4%)              549 (1.1%)
gcells at 90% or more            889 (776 over macros)   630 (544 over macros)
gcells over capacity             0                       0
tightest area by the router      over u_lvl_dct, 116%    beside the WHT rate
                                                         table, 112%
===============================  ======================  ======================

The map of the 99.9 um layout of run 4.0-h (run map-4.0-h) had 6.9% of its
rows in 33 bins under 20% density, 603 full gcells and 711 gcells at 90% or
more.

Density
~~~~~~~

The rows under 20% fell from 28.3% in 3.1 to 5.4%. Of the 26 bins, 19 form
four regions:

===================================  ==============  ============  ====  ==========  =======
region                               x (um)          y (um)        bins  rows (um2)  density
===================================  ==============  ============  ====  ==========  =======
north-east corner                    147.6 to 157.7  78.2 to 97.7  7     171.6       4.2%
above u_lvl_dct, below the north     127.6 to 137.6  58.6 to 68.4  4     98.1        11.9%
band
foot of channel 1                    17.2 to 27.2    0 to 19.5     6     91.0        6.2%
north-west corner                    2.2 to 7.2      88.0 to 97.7  2     49.0        9.0%
===================================  ==============  ============  ====  ==========  =======

The four regions hold 409.7 um2 of rows, and the other 161.9 um2 lie in seven
single bins. The north-east corner is what is left of the 2,100 um2 that the
east edge and the strip east of u_lvl_dct left empty in 3.1. It lies in the
start area of the register file, whose 70.1 um2 of cells gather west of it
(90% box x 106.1 to 146.5 um), and neither the lower density of 4.0-f nor
the guides of 4.0-g filled it. The bands over the macro row that were thin
in 3.1 are filled: over u_lvl_dct the first ten steps of four rows from y
43.08 um are 54 to 64% full, against 13 to 60% in 3.1, and over channel 1 49
to 68% against 16 to 54%. The thinnest steps left are over channel 3 (31%
at y 45.2 to 46.3 um), over u_lvl_idtx (36%) and over u_inbuf1 (39%). In the
top bin row 4 of the 31 bins are under 20%, against 18 of 34 in 3.1.

Congestion
~~~~~~~~~~

The global route of the map ended with no overflow, and every gcell has a free
track in at least one direction. Track use rose on every layer with the
smaller core:

=====  =========  ===========  ===========  =====  ==========
layer  direction  free tracks  used tracks  used   3.1 used
=====  =========  ===========  ===========  =====  ==========
M2     H          366,240      60,909       16.6%  12.0%
M3     V          483,059      99,421       20.6%  15.5%
M4     H          382,359      124,593      32.6%  25.9%
M5     V          446,937      59,913       13.4%  10.5%
M6     H          331,102      103,089      31.1%  24.7%
M7     V          326,937      28,440       8.7%   6.7%
=====  =========  ===========  ===========  =====  ==========

Of the 630 gcells at 90% or more, 544 lie over the macros (504 horizontal, 40
vertical) and 86 in the logic (84 horizontal, 2 vertical). Over the macros
the tight regions are again over u_lvl_idtx and u_lvl_dct, on M6, the one
horizontal layer free over them. The largest, from x 112.9 to 118.6 um and y
14.2 to 16.0 um over u_lvl_idtx, has 18 gcells at 90% or more. Of the 65
nets that the guides of the map's route take through the hot regions over
the macros, 62 have a cell of the output unit on them and 39 end at a macro
pin. The output unit's 90% box reaches from x 103.6 to 155.5 um, over both
level macros, which it reads. In the logic the hot gcells lie in columns near
the east edges of the two rate-table regions, at x 76 um (y 68.4 to 75.8 and
78.7 to 83.8 um) and at x 97 um (y 76.4 to 84.4 um). Of the 255 nets through
the column at x 97 um, 132 join only rate-table cells. The router names the
area from (98.0, 73.0) to (100.3, 75.2) um, across the east edge of the WHT
table's region, as its tightest, at 112%.

Checks
~~~~~~

``make check-floorplan`` passed all 46 checks on the floorplan and placement
of the release layout (starting utilization 62.7% against 63%, at most 47
loads on a net of the scan_en tree), and ``make rate-lookup`` gave the lookup
figures that the Floorplan chapter quotes (u_rate_wht 13.0 um from its lane,
worst lookup slack +41.4 ps from the lane's registers). The map's build
folder held only the copied databases, so these two targets first ran the
flow there from synthesis, held to two processor cores (run rebuild-4.0-l).
That build's floorplan, placed, clock tree, routed and final databases,
netlist and parasitics are byte for byte those of run release-4.0-main, and
its stage logs give the same figures.

What was not done
~~~~~~~~~~~~~~~~~

Runs 4.0-a, 4.0-b, 4.0-c, 4.0-e, 4.0-j and 4.0-k were not mapped, so their
share of rows under 20% is not known, and the insertion of runs 4.0-j and
4.0-k was not recorded. The drop of run 4.0-h was stopped after 16 of the 32
placements of the grade. The map's global route has no timing weights, so
its congestion is not that of the release's own route, which the routing
stage's log gives. The clock gate enables and the clock pin margin of the
release layout were run in its own build, not for this record, and the Clock
tree chapter quotes them.
