Floorplan
=========

The block is a 1.6:1 rectangle with its seven SRAM macros in one row along the
south edge and the logic north of it. Pins of the sample stream and the
reconstruction port are on the west edge, the entropy-coder port on the east
edge, and the register interface, clocks, resets and scan on the north edge.
Signals are routed on M1 to M7. The supply mesh is on M8 and M9 above the
rails on M1 and M2, joined to them by via stacks, so M3 to M7 carry no supply
strap. The scripts are ``flow/floorplan.tcl`` and the files that it
sources, with their settings in ``flow/config.tcl``. Every object is found by
query, by master and parent name for the macros and by port name for the pins.

Outline
-------

The core is sized from the cell area of a synthesis and the macro area, at
52% utilization over the whole core. It was last sized from the synthesis of
the frozen RTL (run signoff-2, runs/signoff_2.rst), and later netlists keep
that outline, because its die area is a locked limit:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52}

The cell area counts every flip-flop at the size of its scan twin, because the
swap to scan flops follows the floorplan (SDFHx1 is 0.3645 um2 against 0.2916
um2 for DFFHQNx1). The macro area is five fakeram_256x64 of 16.72 x 42.0 um
and two fakeram7_256x32 of 8.36 x 42.0 um, 4,213 um2 in all. The die is then
1.6 times as wide as it is high, and the core lies inside it with a margin of
2.16 um on the west, east and north sides and none on the south side, where
the macro row stands flush with both die and core. 2.16 um is a whole number
of rows (0.27 um) and of M4 track pitches (0.048 um), so the macro pins fall
on M4 tracks and the rows start on the macro edges. Core width and height are
rounded up to whole sites and rows, which leaves the utilization a little
under 52%.

============================  ============  ==================  ====================  ====================
figure                        planned       first-place         release 1.0           release 1.1
============================  ============  ==================  ====================  ====================
cells after synthesis         43,500        34,742              33,999                34,497
cell area with scan flops     5,500 um2     5,333 um2           5,319 um2             5,361 um2
macro area                    4,210 um2     4,213 um2           4,213 um2             4,213 um2
core                          172 x 108 um  170.96 x 107.46 um  170.586 x 107.190 um  170.586 x 107.190 um
die                                         175.28 x 109.62 um  174.906 x 109.350 um  174.906 x 109.350 um
starting utilization          52%           51.9%               52.1%                 52.4%
============================  ============  ==================  ====================  ====================

The measured columns are the first placement of the complete RTL
(runs/first_placement.rst), release 1.0 (run release-main,
runs/release_1.0.rst) and release 1.1 (run release-1.1-main,
runs/release_1.1.rst). The cells after synthesis of both releases are
sign-off's count, which leaves out the seven SRAM macros, as the placed counts
do. The first placement gives the synthesis log's count, which includes them.
Both releases have the frozen core. Their netlists are a little larger than
the one that sized it, so they start just over 52%. The netlist of release
1.1, with a clock gate in front of each SRAM, has 498 more cells than that of
release 1.0. The first synthesis has about a fifth fewer
logic cells than the 43,500 of the plan. The core is sized from the count that
synthesis gives, and neither logic nor padding is added to reach the planned
figure.

The row on the south edge is kept empty, with no cells, taps or rail. A
cell's layout reaches up to 46 nm below its boundary, and the via stacks of a
rail on the edge reach 40 nm below it, so in release 1.0 the shapes of that row
hung past the die and the abstract had pins and obstructions below it (Design
review, H4). The floorplan takes out the row and its taps before the power
grid is drawn, so that the grid puts no rail there, and then puts the row back
under a placement blockage, so that the core stays flush with the macros.

Macro row
---------

The fakeram views have all their pins on M4 along the west edge of the LEF.
Neighbours are therefore mirrored in pairs so that their pin edges face one
shared channel, and the backs of adjacent pairs abut. From west to east:

===========  ================  ===========  ===============================
instance     macro             orientation  pin edge faces
===========  ================  ===========  ===============================
u_inbuf0     fakeram_256x64    MY           channel 1
u_inbuf1     fakeram_256x64    R0           channel 1
u_rec_idtx   fakeram7_256x32   MY           channel 2
u_rec_dct    fakeram7_256x32   R0           channel 2
u_lvl_wht    fakeram_256x64    MY           channel 3
u_lvl_idtx   fakeram_256x64    R0           channel 3
u_lvl_dct    fakeram_256x64    MY           the strip east of the row
===========  ================  ===========  ===============================

u_inbuf0 starts at the west edge of the core. The row is 136.3 um long, five
macros of 16.72 um, two of 8.36 um and three channels of 12 um, and the strip
east of it takes the rest of the core width (about 34 um in the frozen core). The
output unit, which reads the level macros and drives the east pins, fills most
of that strip.

Each channel is 12 um wide. A halo of 1.08 um (four rows) keeps cells off the
macro edges so that the router can reach the pins, which leaves 9.84 um of
rows, about 413 um2 beside the 42 um macro edge. A channel serves two macros
with up to 278 signal pins. The SRAM inputs need about 50 ps of hold at every
corner, about five buffers an input (74 inputs on a 256x64 macro, 0.073 um2 a
BUFx2), so hold buffers take some 54 um2, or 13% of the channel, and the rest
holds the address and data logic at the block's density. The pins escape
north on M3 and M5, which give about 480 vertical tracks across the channel.
At 6 um the tracks would fall short of the pin count and the hold buffers
would take a third of the rows.

Pins
----

==================================  ======  ==============================
ports                               edge    section
==================================  ======  ==============================
in_*, rec_*                         west    above the macro row
ec_*                                east    whole edge
axi_* (but axi_clk, axi_rst_n)      north   78% to 98% of the width
clk, axi_clk, rst_n, axi_rst_n      north   46% to 54% of the width
scan_en, scan_mode, scan_in,        north   16% to 44% of the width
scan_out
==================================  ======  ==============================

Horizontal pins are on M4 and vertical pins on M5. The register interface
sits above the register file in the north-east, and the clock pins in the
middle of the north edge, where the clock trees start.

Power grid
----------

=========  =========  ========  ========  =========================================
layer      direction  width     pitch     role
=========  =========  ========  ========  =========================================
M1, M2     rails      0.018 um  0.54 um   standard-cell rails
M8         straps     0.40 um   1.62 um   over every third rail line, each over a
           (along                         rail of its own net; 0.77 um between the
           rails)                         stacks, in pieces under 1.8 um
M9         straps     0.66 um   2.32 um   VDD and VSS alternating every 1.16 um, a
           (across                        pair centred in every macro channel;
           rails)                         supply pins
=========  =========  ========  ========  =========================================

The rails rise straight to M9 through stacks of one cut across, and the M4
supply stripes of each SRAM rise to M9 in the same way, so M3 to M7 carry only
the stacks and their pads (0.40 um at most). M8 runs along the rails, and a
rail under an M8 strap of its own net gets no stack from the grid generator.
The generator therefore builds the rails, the M9 straps and the stacks, and
``flow/pdn.tcl`` then draws the M8 straps over every third rail line, takes out
the stacks that a strap would touch or come near, and has the generator add
the arrays between M8 and M9. An M8 strap can be at most 0.42 um wide on its
rail line, because the pads of the neighbouring rails need 40 nm. Between the
stacks it widens to 0.77 um, in pieces under 1.8 um long so that the
wide-metal spacing never applies. All arrays use a cut pitch of 0.114 um.

Every rail point lies within 1.16 um of a stack of its own net, because the
rails are the weakest part of the path (about 70 ohm/um on M1). The macros
block M1 to M4. The M9 step of 1.16 um puts a VDD and VSS pair in every macro
channel and several straps of each net over every SRAM, the narrow 256x32
ones included. The strip east of the row is covered by the same step.

The empty row on the south edge has no rail and no stacks (Outline). The grid
generator runs every M9 strap 9 nm below the core, which on the south side is
the die edge, so ``flow/pdn.tcl`` cuts the straps and their pin shapes back to
the edge. No supply shape then lies outside the die.

With the chip's bumps on a 50 um grid as the only feed points, each bump pad of
16 um lands on six or seven M9 straps of its net. With the block in R0 and a
VDD bump at (25, 25) um of the block, the drop of the release 1.1 layout is
1.89% on VDD and 2.12% on VSS (run release-1.1-main, runs/release_1.1.rst),
against 2.32% and 2.79% in release 1.0, whose ungated SRAMs drew more power in
sign-off's analysis. The Integration notes (Supply) give the drop at the other
alignments of the bump array and in the orientations that they allow. The
grids that led to this one, among them three earlier M8 and M9 grids and the
grid with M7 straps that the block used before, are recorded in
runs/power_grid.rst.

Clock plan
----------

clk and axi_clk enter at the middle of the north edge. Each pin drives a
buffer placed beside it, and that buffer drives the wire to its tree's root,
so the chip sees the input of one cell on each pin. Each unit and rate-table
clock gate is the first cell below its root, with its enable flop beside it,
so the ungated trunk runs from the pin to the gates and each gated tree spreads
from its gate over its unit. The placer puts each gate near the centroid of the
flops that it clocks, and the enable flops next to the gates. The capture
register, in_ready, the AXI handshake flops and the reset synchronizers stay
on the ungated trees. The clock gate of each SRAM stands in the channel at its
macro's pin edge and hangs on the ungated clk tree. Both clock trees are built
later to one insertion-delay target and are routed on M4 to M7.

Placement guides
----------------

The guides give each unit a start area along the data flow, as shares of the
core. Registers start in their unit's area and the other cells beside the
cells that they connect to. Global placement then moves every cell freely,
except the entries of the IDTX and WHT rate tables, which it keeps in regions
beside their lanes (below). There are no fences.

=====================  ==================================================
unit                   start area (x, y as shares of the core)
=====================  ==================================================
u_input                west, 0 to 0.14, above the row
u_dct.u_fwd            DCT_DCT band, upper half, 0.14 to 0.48
u_dct.u_quant          DCT_DCT band, upper half, 0.48 to 0.66
u_rate_dct             DCT_DCT band, upper half, 0.66 to 0.76
u_dct.u_dequant        DCT_DCT band, lower half, 0.60 to 0.76
u_dct.u_inv_row        DCT_DCT band, lower half, 0.46 to 0.60
u_dct.u_inv_col        DCT_DCT band, lower half, 0.24 to 0.46
u_dct.u_recon          DCT_DCT band, lower half, 0.14 to 0.24, above the
                       input buffers
u_idtx                 north band, 0.14 to 0.42
u_rate_idtx            north band, 0.42 to 0.48
u_wht                  north band, 0.48 to 0.56
u_rate_wht             north band, 0.56 to 0.62
u_select               north band, 0.62 to 0.80
u_output               east strip and above the level macros, 0.78 to 1
u_regs                 north-east, 0.80 to 1, under the register pins
unit and rate-table    north middle, beside the clock pins
clock gates
=====================  ==================================================

The DCT_DCT band lies directly north of the macro row, from 0.40 to 0.70 of
the core height, with its upper half from 0.56. The north band runs from 0.70
to the north edge. The lane is the largest unit, and in release 1.1 its
forward path lay along the north edge and its inverse path above the row,
with IDTX, WHT and the selector between them, so the lane was spread over
three bands (Design review, H22). In release 2.0 it keeps to one band over the
macros that it reads and writes: the forward path runs east in the upper half
to the quantizer and the DCT_DCT table beside the level macros, and the
inverse path returns west in the lower half to the reconstruction stage above
the input and reconstruction macros. Over three placements each against the
release 1.1 guides, this held setup and hold after routing, nearly halved the
gcell edges short of tracks in the first global routes, and cost 0.5% of
routed wire (runs/floorplan_2.0.rst). In the first placement (run
first-place) most units stayed near their start areas. The clock gates moved to the centroids of their flops, and
the IDTX rate table moved east beside the other two tables, towards the
register file, whose write and read-back buses to each table are wider than the
lookup. In release 1.0 the placer had put all three tables beside the
register file, and the IDTX lookups crossed 80 to 100 um on 1 ns paths between
the clocks (Design review, H8).

The entries of these two tables (``u_rate_idtx.entry*`` and
``u_rate_wht.entry*``, 256 cells each) are therefore placed in inclusive
regions beside their lanes, which other cells may also use. The DCT_DCT table
needs none, because it stays beside the quantizer from its start area. The
regions are set in ``flow/guides.tcl``:

===========  ==========================  ==================  ================================
table        region (x, y as shares      distance to the     worst lookup setup slack at SS,
             of the core)                lane's centre       from the table / the lane's index
===========  ==========================  ==================  ================================
u_rate_dct   none                        61.5 um             +443.0 / +262.2 ps
u_rate_idtx  0.42 to 0.48, 0.70 to 0.88  29.5 um             +510.3 / +56.5 ps
u_rate_wht   0.56 to 0.62, 0.70 to 0.88  34.0 um             +431.3 / +48.9 ps
===========  ==========================  ==================  ================================

``make rate-lookup`` gives the distance between the centres of the table's
and the lane's cells, summed in x and y, and the slack of the lookup paths on
the final layout, from the table's entries (axi_clk) and from the lane's
index registers (clk) through the table's select logic. The figures are those
of the final layout of run floorplan-2.0-band-margin (runs/floorplan_2.0.rst).
The DCT_DCT table's distance is to the centre of the whole lane, whose
quantizer lies beside the table. In release 1.1 (run release-1.1-main,
runs/release_1.1.rst) the regions lay at 0.34 to 0.40 and 0.48 to 0.54 across
and 0.60 to 0.78 up, 16.3 and 14.3 um from their lanes. The release 2.0 tables
lie further from the lanes' centres, and the lookups from the lanes' index
registers end 1.6 and 1.7 ps below those of the release 1.1 guides in the same
flow (4.5 and 7.1 ps in the run without the scan input hold margin). Holding the tables closer brought the lanes no nearer and gave back the
gain in congestion, because the tables' select logic then came together
again.

Spare cells
-----------

Spare cells for metal-only changes are placed after global placement and
before the scan stitching, in groups near the cells of each unit. A unit with
N cells at placement gets max(2, round(0.01 N / 16)) groups, so that the 16
gates of the mix come to about 1% of its cells and even the smallest unit has
spares in two places. Each group holds 4 NAND2x1, 4 NOR2x1, 3 INVx2, 2 BUFx2,
1 AO22x1 and 2 SDFHx1, each flop with an AND2x2 on its D, and a TIELOx1 and a
TIEHIx1 of its own, all RVT. Every unit also has one spare ICGx2, in the group
nearest the middle of its cells, and each of clk and axi_clk has one beside its
pin with a tie cell of its own. The groups are centred on k-means clusters of
the unit's cells, so they spread over the unit's area, and each is placed as
one row that detailed placement legalizes.

On the synthesis of release 1.2 the rule gives the set below. The
area is that of the LEF views, 67.7 um2 in all, 1.2% of the cell area at
placement.

============  ======  =================================  ======  ======  ======  ========
unit          groups  gates (NAND2, NOR2, INV, BUF,      flops   reset   clock   area
                      AO22)                                      gates   gates   (um2)
============  ======  =================================  ======  ======  ======  ========
u_input       3       12, 12, 9, 6, 3                    6       6       1       6.71
u_dct         7       28, 28, 21, 14, 7                  14      14      1       15.28
u_idtx        4       16, 16, 12, 8, 4                   8       8       1       8.85
u_wht         2       8, 8, 6, 4, 2                      4       4       1       4.56
u_select      3       12, 12, 9, 6, 3                    6       6       1       6.71
u_output      3       12, 12, 9, 6, 3                    6       6       1       6.71
u_regs        2       8, 8, 6, 4, 2                      4       4       1       4.56
u_rate_dct    2       8, 8, 6, 4, 2                      4       4       1       4.56
u_rate_idtx   2       8, 8, 6, 4, 2                      4       4       1       4.56
u_rate_wht    2       8, 8, 6, 4, 2                      4       4       1       4.56
clk, axi_clk  -       -                                  -       -       2       0.64
total         30      120, 120, 90, 60, 30               60      60      12      67.7
============  ======  =================================  ======  ======  ======  ========

The area column includes the two tie cells of each group. A gate is named
``spare_<unit>_<kind>_<n>``, with kind nand, nor, inv, buf or mux. The library
has no 2:1 mux, so the AO22x1 stands in, with a spare inverter on the select.
The tie cells ``spare_<unit>_tielow_<g>`` and ``spare_<unit>_tiehigh_<g>``
drive the nets ``spare_<unit>_low_<g>`` and ``spare_<unit>_high_<g>``. NAND
inputs are tied high and every other gate input low, and every gate output is
left open.

A spare flop is named ``<unit>.spare_flop_<n>`` and is a scan flop of its unit
like any other. Its clock pin is on the free-running clock of the unit's
domain, clk for the core units and axi_clk for the register file and the rate
tables, so a change to a gate enable, an SRAM enable or the AXI side has a flop
that is always clocked. SE is on scan_en, taken from the scan_en net of the
nearest scan flop, and the stitcher puts the flop on a chain. D is driven by
``spare_<unit>_reset_<n>``, an AND2 of the domain's synchronized reset, at its
active-low net with the most loads, and the group's low tie net, over the net
``spare_<unit>_data_<n>``. A metal change moves the tied input to new logic and
gets a flop that resets to 0 with its domain. The spare flops add 44 flops to
the clk chains and 16 to the axi_clk chain, which then hold 833 or 834 and 886
flops, a spread of 6.0%.

A spare clock gate is named ``spare_<unit>_clock_gate``, or
``spare_clk_clock_gate`` and ``spare_axi_clk_clock_gate`` at the pins. CLK is
on the free-running clock, SE on scan_en like the unit gates, ENA tied low and
GCLK open. The tree builder takes it as a sink. A metal change connects ENA
and GCLK and gets a new gated clock in that unit or at the root.

The gates, reset gates, tie cells and tie nets are dont_touch, so repair and
the leakage swaps leave them. A metal change must clear dont_touch on the
instance and on its tie net before it reconnects a pin. The flops and clock
gates are not dont_touch, because the tree builder must connect their clock
pins. The spares are counted in every cell, area and threshold figure from
placement on, and left out of the synthesis and floorplan figures and the unit
sizes. Placement writes the list to ``build/txd/place/spares.txt``, with the
rule, each unit's cells and groups, and one line for each spare. The flow
checks the list at routing and at the final stage, and ``make check-spares``
checks the final netlist and DEF (Checks chapter, Spare cells).

With the same synthesis and floorplan, placement gave these figures after
repair:

===========================  ==========  ===============  ===============
figure                       no spares   release 1.2 set  release 2.0 set
===========================  ==========  ===============  ===============
placed cells                 36,347      36,797           36,965
cell area                    5,528 um2   5,577 um2        5,596 um2
utilization                  53.3%       53.5%            53.6%
worst setup slack at SS      +3.9 ps     +3.2 ps          +2.4 ps
congested gcell edges        0           0                0
===========================  ==========  ===============  ===============

The worst path is the same IDTX path in all three, and its slack moves with
the repair rather than with the spares, which touch no timed path of it.

Scan
----

Every flip-flop but the reset synchronizers is swapped for its scan twin
after the floorplan (SDFH of the same drive and threshold, which has QN like
DFFHQN). After the first global placement the flops are stitched into eight
chains from scan_in[k] to scan_out[k]. Each clock domain gets a share of the
chains, and the split is the one of the seven possible that keeps the chain
lengths closest, provided they lie within 10% of each other. Within a domain
the flops are ordered in columns from west to east, walked up and down in
turn, and cut into chains of equal length. If no split of eight keeps the
lengths within 10%, one chain runs through the axi_clk flops and on into the
clk flops through a DLLx1 lock-up latch clocked by axi_clk. Each scan_out is
driven by an AND with scan_mode, so it stays low outside scan, and scan_en
reaches the scan enables through a buffer tree that electrical repair builds.

In the first placement (run first-place) the axi_clk domain had 870 scan
flops and clk 5,677, so one chain of 870 took axi_clk and seven of 811 took
clk, a spread of 7%. In release 1.1, as in release 1.0, clk has 5,791 scan
flops in seven chains of 827 or 828 and axi_clk 870 in one, a spread of 4.9%,
and the spare flops were on no chain. In release 2.0 the spare flops are on
the chains of their clock: clk has 5,835 scan flops in seven chains of 833 or
834 and axi_clk 886 in one, a spread of 6.0% (``views/txd_scan.txt``).

Check
-----

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` in OpenROAD on
the placed DEF and on the floorplan DEF. It fails on any of these:

- the outline is more than 1% from 1.6:1
- the starting utilization, cells and macros of the floorplan over the core,
  is more than one point from 52%
- a macro is out of order, not flush with the south edge, in the wrong
  orientation, or a channel is more than 1 um from 12 um or has no rows
- a standard cell lies within a macro halo
- a port is off its edge, or a signal pin is above M7
- the flow's signal or clock routing layers reach beyond M1 to M7, or a
  supply shape longer than 2 um lies on a layer other than M1, M2, M8 and M9
- a supply net is not in one piece, or a cell's supply pin is not on it
- a chain breaks, does not end in an AND with scan_mode before its scan_out,
  or there are not eight chains, lengths spread by more than 10%, or more than
  one chain crosses between clock domains
- a flop other than a synchronizer or spare flop is not a scan flop or is not
  on a chain, a synchronizer flop is scanned, or a spare flop is on a chain
- scan_en does not reach every scan enable but those of the spare flops
  through buffers, or one net of its tree has more than 64 loads
