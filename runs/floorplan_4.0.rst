Floorplan of release 4.0
========================

Release 4.0 gets new base layers, laid out by this checkout's own flow in a
1.6:1 outline of at most 16,000 um2 (about 159.84 x 99.9 um), 3,126 um2 less
than the 19,126 um2 of release 3.1. The map below shows where the 3.1 layout
leaves rows unused and where its global route is tight.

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
regions with other extents). No 4.0 layout has been mapped yet.
