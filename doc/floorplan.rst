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

The core is sized from the cell area of a synthesis, the spare cells and the
macro area, at 63% utilization over the whole core:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{spares} + A_\mathrm{macros}}{0.63}

The cell area counts every flip-flop at the size of its scan twin, because the
swap to scan flops follows the floorplan (SDFHx1 is 0.3645 um2 against 0.2916
um2 for DFFHQNx1). The spare cells are added at placement (Spare cells). The
macro area is five fakeram_256x64 of 16.72 x 42.0 um and two fakeram7_256x32
of 8.36 x 42.0 um, 4,213 um2 in all. The core lies inside the die with a
margin of 2.16 um on the west and east sides, 2.26 um on the north side and
none on the south side, where the macro row stands flush with both die and
core. 2.16 um is a whole number of rows (0.27 um) and of M4 track pitches
(0.048 um), so the macro pins fall on M4 tracks and the rows start on the
macro edges. Core width and height are whole sites and rows.

63% is the utilization that placement and routing support on this design.
Without the bins that it left nearly empty, the layout of release 3.1 filled
its rows to 59%, and every placement tried on the present outline routed with
positive setup slack, no overflow in the global route estimate and no router
marker (run record Floorplan of release 4.0).

At 63% the figures below need a core of 15,241 um2, which at 1.6:1 with whole
sites and rows gives a die of 16,033 um2, over the locked limit of 16,000 um2
on the die area. The core is therefore that of the largest 1.6:1 die of whole
sites and rows within that limit (159.84 x 99.9 um), and it holds the cells,
spares and macros at 63.2%. The next larger 1.6:1 die, one row higher and
eight sites wider, would have 16,054 um2. The floorplan step prints the
derivation without the spares, which gives 155.196 x 97.740 um, and places
every netlist in the fixed core (``core_frozen`` in ``flow/config.tcl``), so
each starts a little above or below 63%.

The die is then raised to 100.0 um (``die_height_least`` in
``flow/config.tcl``), which leaves 2.26 um north of the core and gives 15,984
um2 at 1.598:1. The margin is set by the chip's bumps, which have a pitch of
50 um. With the bump array moved 25 um north of the block's corner, the bump
rows lie 0, 50 and 100 um above the lower edge of the placed outline. A copy
flipped north to south (MX or R180) has its macro row along the upper edge,
and on a die 99.9 um high the bump row there falls 0.1 um outside the
outline, so the SRAMs are fed from the middle row alone. At MX with the VSS
phase of the array the static drop was then 4.08% (run drop-4.0-h), against
2.01% on the 100 um die (run 4.0-j).

================================  ========================================
figure                            release 4.0 (run release-4.0-main)
================================  ========================================
cells after synthesis             33,987
cell area with scan flops         5,320.9 um2
spare cells                       616 cells, 67.8 um2
macro area                        4,213.4 um2
core at 63%                       15,241 um2
core                              155.520 x 97.740 um, 15,200.5 um2
die                               159.840 x 100.000 um, 15,984 um2,
                                  1.598:1
starting utilization              62.7% without the spares, 63.2% with
                                  them
after placement                   36,798 cells, 5,567 um2, 64.3%
routed                            39,723 cells, 5,857 um2, 66.3%
================================  ========================================

The figures are those of the synthesis, floorplan, placement and final stage
logs of run release-4.0-main (4.0-l in the run table). The spares' area is
that of the placement's spare list with the LEF sizes of its cells.

The row on the south edge is kept empty, with no cells, taps or rail. A
cell's layout reaches up to 46 nm below its boundary, and the via stacks of a
rail on the edge reach 40 nm below it, so shapes in that row would hang past
the die and the abstract would have pins and obstructions below it (Design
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

u_inbuf0 starts at the west edge of the core (x 2.16 um). The row is 136.36
um long, five macros of 16.72 um, two of 8.36 um and three channels of 12 um
rounded up to whole sites, so u_lvl_dct ends at x 138.52 um. The strip east of
the row takes the rest of the core width, 19.16 um to x 157.68 um. The output
unit, which reads the level macros and drives the east pins, fills that strip
and the rows above the level macros.

Each channel is 12 um wide. A halo of 1.08 um (four rows) keeps cells off the
macro edges so that the router can reach the pins, which leaves 9.84 um of
rows, about 413 um2 beside the 42 um macro edge. A channel serves two macros
with up to 278 signal pins. The SRAM inputs need about 50 ps of hold at every
corner, about five buffers an input (74 inputs on a 256x64 macro, 0.073 um2 a
BUFx2), so hold buffers take some 54 um2, or 13% of the channel, and the rest
holds the address and data logic at the block's density. The pins escape
north on M3 and M5, which give about 480 vertical tracks across the channel.
At 6 um the tracks would fall short of the pin count and the hold buffers
would take a third of the rows. On the present layout each channel has 410.1
um2 of rows below the macro tops, 49 to 57% full, and the strip east of the
row 752.6 um2 at 57% (run map-4.0).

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
middle of the north edge, where the clock trees start. The Integration notes
(Outline and pins) give the spans of the present layout.

Power grid
----------

=========  =========  ========  ========  =========================================
layer      direction  width     pitch     role
=========  =========  ========  ========  =========================================
M1, M2     rails      0.018 um  0.54 um   standard-cell rails
M8         straps     0.40 um   1.62 um   over every third rail line, each over a
           (along                         rail of its own net; 0.77 um between the
           rails)                         stacks, in pieces under 1.8 um
M9         straps     0.66 um   2.32 um   VDD and VSS alternating every 1.16 um,
           (across                        symmetric about the middle of the die;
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
block M1 to M4.

The M9 step is a 32nd of the mean distance between the channel centres
(24.88, 61.98 and 99.08 um), rounded to 1.16 um. The pattern is symmetric
about the middle of the die (x 79.92 um), where a VDD strap lies, so the first
strap is centred 2.2 um from the west edge and the last 2.2 um from the east
edge, 67 VDD and 68 VSS straps in all. The grid generator draws every strap
whose centre lies in the core, so the two outer straps reach 0.29 um into the
margins. Each channel has a VDD and VSS pair within 0.07 um of its centre, and
every SRAM has several straps of each net, the narrow 256x32 ones included.
After the generator, ``flow/pdn.tcl`` compares the strap centres of each net
with their mirror image about the middle of the die and stops the flow if
they differ. A copy mirrored east to west (MY or R180) then finds the straps
of each net where an R0 copy has them, so the bump array needs no shift
between the two.

The empty row on the south edge has no rail and no stacks (Outline). The grid
generator runs every M9 strap 9 nm below the core, which on the south side is
the die edge, so ``flow/pdn.tcl`` cuts the straps and their pin shapes back to
the edge. No supply shape then lies outside the die.

With the chip's bumps on a 50 um grid as the only feed points, each bump pad of
16 um lands on six or seven M9 straps of its net. The Integration notes
(Supply, Bump alignment) give the feed points and the static drop at each
alignment of the bump array. On the base layers of release 4.0 the drop
stayed within the 2.7% bar at every placement but MY and R180 with the array
on the block's corner, where u_inbuf0, at the west end of the macro row, lies
8 to 25 um from the nearest bump column and its supply pins reached 2.92 to
2.95%. The metal-only stepping 4.1 adds supply metal above the signal layers
(``flow/eco_supply.tcl``): an M9 piece 0.42 um wide in each 0.5 um gap
between two M9 straps, joined to two M8 straps of its net by V8 arrays, the
M8 straps carried on to the die edges, and in each M9 margin the outer VSS
strap widened to 0.99 um with a second VSS strap of 0.99 um at the die edge,
0.5 um from it (the LEF's spacing beside M9 under 1 um wide). All 32
placements are then required to stay within the bar (``IR_REQUIRED`` in
``flow/ir_phases.mk``). The grids that were tried before this one are
described in the run record Power grid, and the supply metal of 4.1 in the
run record Supply at the west end of the macro row.

Clock plan
----------

clk and axi_clk enter at the middle of the north edge. Each pin drives a
buffer placed beside it, and that buffer drives the wire to its tree's root,
so the chip sees the input of one cell on each pin. Each unit and rate-table
clock gate is the first cell below its root, with its enable flop beside it,
so the ungated trunk runs from the pin to the gates and each gated tree spreads
from its gate over its unit. The placer puts each gate near the centroid of the
flops that it clocks, and the enable flops next to the gates. The capture
register, in_ready, the AXI handshake flops, the reset synchronizers and the
spare flops and spare clock gates stay on the ungated trees. The clock gate
of each SRAM stands at its macro's pin edge, in the channel or in the first
rows above the macro row, and hangs on the ungated clk tree. Both clock trees are built later to one insertion-delay
target and are routed on M4 to M7 (Clock tree chapter).

Placement guides
----------------

The guides give each unit a start area along the data flow, as shares of the
core. Registers and the other named cells start in their unit's area, and the
rest beside the cells that they connect to. Global placement then moves every
cell freely, except the entries of the IDTX and WHT rate tables and the
registers of the WHT lane, which it keeps in regions (below). There are no
fences. The guides are set in ``flow/guides.tcl``, where the first pattern
that matches a cell's name gives its area.

===============================  ============  ============  ==========================================
cells                            x (share of   y (share of   start area
                                 the core)     the core)
===============================  ============  ============  ==========================================
u_input                          0 to 0.14     0.40 to 1     west, above the row
u_dct.u_fwd                      0.14 to 0.48  0.56 to 0.70  DCT_DCT band, upper half
u_dct.u_quant                    0.48 to 0.66  0.56 to 0.70  DCT_DCT band, upper half
rate-table clock gates           0.44 to 0.56  0.92 to 1     north middle, beside the clock pins
(``u_rate_*.u_gate``)
u_rate_dct                       0.66 to 0.76  0.56 to 0.70  DCT_DCT band, upper half
u_dct.u_dequant                  0.60 to 0.76  0.40 to 0.56  DCT_DCT band, lower half
u_dct.u_inv_row                  0.46 to 0.60  0.40 to 0.56  DCT_DCT band, lower half
u_dct.u_inv_col                  0.24 to 0.46  0.40 to 0.56  DCT_DCT band, lower half
u_dct.u_recon                    0.14 to 0.24  0.40 to 0.56  DCT_DCT band, lower half, above the input
                                                             buffers
other u_dct cells                0.30 to 0.60  0.46 to 0.66  middle of the DCT_DCT band
u_idtx                           0.14 to 0.42  0.70 to 1     north band
u_rate_idtx                      0.42 to 0.48  0.70 to 0.86  north band, its region
u_wht                            0.50 to 0.56  0.70 to 0.80  north band, its region
u_rate_wht                       0.56 to 0.62  0.70 to 0.86  north band, its region
u_select                         0.62 to 0.80  0.70 to 1     north band
u_output                         0.78 to 1     0 to 0.70     east strip and above the level macros
u_regs                           0.80 to 1     0.70 to 1     north-east, under the register pins
unit clock gates and enable      0.44 to 0.56  0.92 to 1     north middle, beside the clock pins
flops (``u_gate_*``,
``enable_*``)
reset synchronizers              0.40 to 0.60  0.94 to 1     north middle
===============================  ============  ============  ==========================================

The DCT_DCT band runs from 0.40 to 0.70 of the core height (39.1 to 68.4 um),
over the macro row, with its upper half from 0.56. The north band runs from
0.70 to the north edge. The DCT_DCT lane is the largest unit and keeps to its
band over the macros that it reads and writes: the forward path runs east in
the upper half to the quantizer and the DCT_DCT table beside the level
macros, and the inverse path returns west in the lower half to the
reconstruction stage above the input and reconstruction macros (Design
review, H22). The candidates behind these guides are compared in the run
record Floorplan of release 2.0.

Regions
~~~~~~~

Left to themselves, the placer pulls the rate tables towards the register
file, whose write and read-back buses to each table are wider than the lookup,
and the lookups then cross the die on 1 ns paths between the clocks (Design
review, H8). The entries of the IDTX and WHT tables (``u_rate_idtx.entry*``
and ``u_rate_wht.entry*``, 256 cells each) are therefore placed in inclusive
regions beside their lanes, which other cells may also use. The DCT_DCT table
needs none, because it stays beside the quantizer from its start area.
Holding the tables closer to their lanes brings the lanes no nearer and gives
back the band's gain in congestion, because the tables' select logic then
comes together again.

The WHT lane has only 156 registers, and without a region the placer splits
them into islands between the input unit and the other lanes, 20 to 105 um
apart (Design review, H37). They are therefore held in a region of their own
between the two table regions, beside the WHT table. Each region is sized so
that its own cells fill about two thirds of it, because the part that they do
not fill stays empty.

===========  ============  ============  ===============================  ================  ======
region       x (share of   y (share of   block coordinates (um)           cells             filled
             the core)     the core)
===========  ============  ============  ===============================  ================  ======
rate_idtx    0.42 to 0.48  0.70 to 0.86  x 67.5 to 76.8, y 68.4 to 84.1   256, 93.3 um2     64%
wht          0.50 to 0.56  0.70 to 0.80  x 79.9 to 89.3, y 68.4 to 78.2   156, 56.9 um2     62%
rate_wht     0.56 to 0.62  0.70 to 0.86  x 89.3 to 98.6, y 68.4 to 84.1   256, 93.3 um2     64%
===========  ============  ============  ===============================  ================  ======

The filled share counts the region's own cells in the final DEF of run
release-4.0-main. There the WHT lane's registers lie within 9.3 x 9.5 um.

``make rate-lookup`` reports the distance between the centres of the table's
and the whole lane's cells, summed in x and y, and the worst setup slack at SS
of the lookup paths on the final layout, from the table's entries (axi_clk)
and from the lane's own registers (clk) through the table's select logic.

===========  ==========  ===========================
table        distance    worst lookup setup slack,
             to lane     from the table / the lane
===========  ==========  ===========================
u_rate_dct   68.6 um     +345.1 / +157.2 ps
u_rate_idtx  27.4 um     +323.5 / +43.1 ps
u_rate_wht   13.0 um     +301.2 / +41.4 ps
===========  ==========  ===========================

The figures are those of ``make rate-lookup`` on the final layout of run
release-4.0-main, at 833 ps.

Density
~~~~~~~

Global placement spreads the cells to a target density of 0.58. The cells of
the present netlist fill the placement rows to 56% on average, so at this
target the placer has little room to crowd a unit and leave rows empty. At
0.62 and with larger regions, 9.1% of the rows lay in bins under 20% density,
most of them in the north-east corner (run 4.0-d). At 0.58 and with the
regions sized to their cells the share is 5.4% on the present layout (run
map-4.0, run record Floorplan of release 4.0).

Spare cells
-----------

Spare cells for metal-only changes are added after the first global
placement and before the scan chains are stitched, so that the spare flops
join the chains. ``flow/spares.tcl`` places them with plain placement
commands, and everything that it connects is named in the spare section of
``flow/config.tcl``:

==========================================  ==========================================
setting                                     names
==========================================  ==========================================
``spare_mix``                               the kinds of a group, each with its cell,
                                            count and the tie level of its inputs
``spare_tie_low``, ``spare_tie_high``       the tie cells of a group
``spare_reset_gate``                        the flops' reset gate
``spare_reset_inverter``                    the inverter of each domain's reset
``spare_clock_gate``                        the spare clock gate
``spare_clocks``                            for each clock port (clk, axi_clk), the
                                            last stage of its reset synchronizer with
                                            the pin that is high in reset (QN), and
                                            the test enable port (scan_en)
``spare_units``                             the ten units, each with its number of
                                            groups and its clock
``version_bits``, ``version_tie``           the version byte's tie structures
``version_tie_reach``                       the distance bound of their tie cells
==========================================  ==========================================

The script stops when a named cell, pin or net is missing. The number of
groups of each unit is fixed in the settings. The counts are those of release
2.0, which were sized once as

.. math::

   \max\left(2, \mathrm{round}\left(\frac{0.01\,N}{16}\right)\right)

for a unit of N cells at placement, so that the 16 gates of a group come to
about 1% of the unit's cells and even the smallest unit has spares in two
places.

A cell belongs to a unit by its instance name (``u_dct.``). The unit's named
cells are sorted along the longer side of their spread and cut into as many
equal slices as the unit has groups. Each group is placed as one row centred
on the cell of its slice nearest the slice's mean, so that no group starts on
a macro, and detailed placement then legalizes it. The unit's spare clock
gate stands in its middle group. Every spare cell is RVT.

=================  ========================  ==========  ==========================================
kind               cell                      count       connection
=================  ========================  ==========  ==========================================
nand               NAND2x1                   4 a group   inputs on the group's high tie net
nor                NOR2x1                    4 a group   inputs on the group's low tie net
inv                INVx2                     3 a group   input on the low tie net
buf                BUFx2                     2 a group   input on the low tie net
mux                AO22x1                    1 a group   inputs on the low tie net
flop               SDFHx1                    2 a group   below
reset              AND2x2                    2 a group   one on the D of each flop, below
tie                TIELOx1, TIEHIx1          1 each a    drive the group's low and high tie nets
                                             group
clock_gate         ICGx2                     1 a unit    in the unit's middle group, below
clock_gate, tie    ICGx2, TIELOx1            1 a clock   beside the clk and the axi_clk pin
reset_inverter     INVx2                     1 a clock   beside the synchronizer's last stage,
                                                         below
=================  ========================  ==========  ==========================================

Every gate output is left open. The library has no 2:1 mux, so the AO22x1
stands in, with a spare inverter on the select.

Each spare flop is a scan flop on the free-running clock of its unit's
domain: clk for u_input, u_dct, u_idtx, u_wht, u_select and u_output, and
axi_clk for u_regs and the three rate tables. At placement its CLK pin is on
the clock port's own net, and the tree builder then makes it a sink of the
ungated root tree, so a change to a gate enable, an SRAM enable or the AXI
side has a flop that is clocked in every cycle. Its D is driven by its reset
gate over the net ``spare_<short>_data_<n>``. The reset gate's A input is on
``spare_<clock>_reset_n``, which the domain's reset inverter
(``spare_<clock>_reset_inverter``) drives from the QN of
``u_rst_sync_core.sync_stage3`` (clk) or ``u_rst_sync_axi.sync_stage3``
(axi_clk). That QN is high in reset, so the net is low in reset. B is on the
group's low tie net, so D is 0 now. A metal change moves B to new logic and
gets a flop that loads 0 while its domain is in reset, as the design's own
flops do, since every reset of the block is synchronous. The inverter is
dont_touch and stays an INVx2, because repair once removed one and the spare
check then failed. Repair buffers the reset nets instead.

The spare flops are on the scan chains like any other flop, and no rule
exempts them. The stitcher puts each on a chain of its clock by its place,
with SI from the scan flop before it and QN to the SI of the one after it.
Timing-driven global placement has already built the scan_en tree when the
spares are added, so the SE pins of a group's flops and clock gate join the
scan_en net of the scan flop nearest the group, and the pin clock gates the
net nearest their pin. The script stops unless that net comes from the scan_en
port through buffers. No net of the tree then takes more than 47 loads at
placement, against the floorplan check's 64. On the present layout the 44
spare flops on clk lie on chains 1 to 7 and the 16 on axi_clk on chain 0
(Integration notes, Scan).

Release 4.0 uses no spare. STATUS.PROTO_SEEN, which release 3.1 built from
spares of the 3.0 base, is part of the RTL, and the final stage's spare check
finds all 616 spares present, placed and connected as listed.

A spare clock gate has CLK on the free-running clock of its domain, SE on
scan_en, ENA on a low tie net and GCLK open. The tree builder takes it as a
sink of the root tree. In shift scan_en opens it, and with ENA low it stays
closed in the functional mode and in capture. A metal change connects ENA and
GCLK and gets a new gated clock in that unit or at the root.

==========================================  ===============================================
name                                        spare
==========================================  ===============================================
``spare_<short>_<kind>_<n>``                gate (kind nand, nor, inv, buf or mux)
``spare_<short>_tielow_<g>``,               tie cells of group g, driving the nets
``spare_<short>_tiehigh_<g>``               ``spare_<short>_low_<g>`` and
                                            ``spare_<short>_high_<g>``
``<unit>.spare_flop_<n>``                   flop
``spare_<short>_reset_<n>``                 reset gate of flop n
``spare_<short>_clock_gate``                clock gate of the unit
``spare_clk_clock_gate``,                   clock gates beside the pins, with the tie cells
``spare_axi_clk_clock_gate``                ``spare_clk_tielow_0`` and
                                            ``spare_axi_clk_tielow_0``
``spare_clk_reset_inverter``,               reset inverters, driving ``spare_clk_reset_n``
``spare_axi_clk_reset_inverter``            and ``spare_axi_clk_reset_n``
==========================================  ===============================================

``<unit>`` is the unit's instance (``u_dct``) and ``<short>`` its name
without ``u_`` (``spare_dct_nand_0``, ``u_dct.spare_flop_0``).

The gates, reset gates, tie cells and tie nets are dont_touch, so repair and
the leakage swaps leave them. A metal change must clear dont_touch on the
instance and on its tie net before it reconnects a pin. The reset inverters
are dont_touch as well (above). The flops and clock gates are not, because the
tree builder must connect their clock pins. The spares are counted in
every cell, area and threshold figure from placement on, and left out of the
synthesis and floorplan figures. Placement writes the list to
``$(BUILD)/place/spares.txt``: the mix, each unit's groups and clock, one line
for each spare with its name, cell, unit, kind and clock, the version ties'
distance bound and one line for each version bit. The flow checks the list at
routing and at the final stage, and ``make check-spares`` checks the final
netlist and DEF (Own sign-off checks chapter, Spare cells).

The present set has 616 cells, the 614 of the groups and pin clock gates and
the two reset inverters, with 67.8 um2 of LEF area in the final DEF, 1.2% of
the cell area. The gates are NAND2, NOR2, INV, BUF and AO22, and the area
includes the group's tie cells.

============  ========  ======  =================  =====  ======  ======  =====  =========  ========
unit          clock     groups  gates              flops  reset   clock   tie    reset      area
                                                          gates   gates   cells  inverters  (um2)
============  ========  ======  =================  =====  ======  ======  =====  =========  ========
u_input       clk       3       12, 12, 9, 6, 3    6      6       1       6                 6.71
u_dct         clk       7       28, 28, 21, 14, 7  14     14      1       14                15.28
u_idtx        clk       4       16, 16, 12, 8, 4   8      8       1       8                 8.85
u_wht         clk       2       8, 8, 6, 4, 2      4      4       1       4                 4.56
u_select      clk       3       12, 12, 9, 6, 3    6      6       1       6                 6.71
u_output      clk       3       12, 12, 9, 6, 3    6      6       1       6                 6.71
u_regs        axi_clk   2       8, 8, 6, 4, 2      4      4       1       4                 4.56
u_rate_dct    axi_clk   2       8, 8, 6, 4, 2      4      4       1       4                 4.56
u_rate_idtx   axi_clk   2       8, 8, 6, 4, 2      4      4       1       4                 4.56
u_rate_wht    axi_clk   2       8, 8, 6, 4, 2      4      4       1       4                 4.56
clk pin       clk                                                 1       1      1          0.38
axi_clk pin   axi_clk                                             1       1      1          0.38
total                   30      120, 120, 90,      60     60      12      62     2          67.8
                                60, 30
============  ========  ======  =================  =====  ======  ======  =====  =========  ========

The table gives the places of the groups in block coordinates. A group's
centre is the middle of its cells in x and the mean of their row centres in
y, and a spare clock gate's place is its lower left corner.

===========  ============================================  ==============
unit         group centres (um)                            spare clock
                                                           gate (um)
===========  ============================================  ==============
u_input      (6.3, 66.1), (14.0, 60.1), (28.5, 61.2)       (16.0, 60.5)
u_dct        (25.0, 23.9), (41.6, 53.6), (60.0, 46.5),     (69.0, 43.7)
             (65.1, 44.1), (83.3, 48.9), (101.0, 42.4),
             (126.9, 46.2)
u_idtx       (16.4, 83.9), (36.5, 84.3), (55.7, 80.9),     (58.4, 81.3)
             (76.7, 64.5)
u_wht        (83.5, 69.6), (82.3, 77.7)                    (86.0, 78.8)
u_select     (107.5, 88.2), (123.0, 85.6), (144.2, 78.7)   (124.4, 85.3)
u_output     (132.8, 43.6), (145.7, 32.7), (149.2, 31.9)   (148.3, 32.9)
u_regs       (137.9, 82.1), (144.5, 83.9)                  (145.9, 84.5)
u_rate_dct   (107.7, 67.6), (122.4, 69.6)                  (125.7, 69.1)
u_rate_idtx  (71.1, 76.5), (72.9, 75.4)                    (77.9, 74.8)
u_rate_wht   (92.7, 78.9), (94.7, 77.9)                    (99.7, 76.7)
clk pin                                                    (73.3, 97.5)
axi_clk pin                                                (85.2, 97.2)
===========  ============================================  ==============

The counts are those of the placement list and the places those of the final
DEF of run release-4.0-main. The reset inverters stand at (130.6, 69.9) um
(clk) and (130.2, 72.1) um (axi_clk).

Version ties
~~~~~~~~~~~~

Each bit of the version byte has a TIELO, a TIEHI and a buffer
(``u_regs.g_version[k].u_tie.u_low``, ``u_high`` and ``u_buffer``), whose
input is on the tie that gives the bit's value (Interface chapter, Register
interface). After the spare groups, the script puts each bit's three cells
side by side in one row, TIELO and TIEHI west of the buffer, on the free
stretch of a row within four rows of the buffer's placed position that lies
nearest to it, and holds them FIRM. A tie that the buffer does not read has
no pull on placement, and left free it would drift away from its buffer. The
spare check bounds each tie's output pin to 0.36 um from the buffer's input
pin, summed in x and y, which is ten M2 track pitches, so a stepping's pin
move is a short M2 route in the buffer's row. On the present layout the eight
bits stand in seven rows within x 135.2 to 145.7 um and y 76.4 to 81.0 um,
with every tie output 0.12 to 0.29 um from its buffer's input (run
release-4.0-main).

Scan
----

Every flip-flop but the six reset synchronizer flops is swapped for its scan
twin after the floorplan (SDFH of the same drive and threshold, which has QN
like DFFHQN). After the first global placement and the spare cells, the flops
are stitched into eight chains from scan_in[k] to scan_out[k]. Each clock
domain gets a share of the chains, and the split is the one of the seven
possible that keeps the chain lengths closest, provided they lie within 10% of
each other. Within a domain the flops are ordered in columns from west to
east, walked up and down in turn, and cut into chains of equal length. If no
split of eight keeps the lengths within 10%, one chain runs through the
axi_clk flops and on into the clk flops through a DLLx1 lock-up latch clocked
by axi_clk. Each scan_out is driven by an AND with scan_mode, so it stays low
outside scan. scan_en and scan_mode each get a port buffer, and electrical
repair builds the scan_en tree. The chains of the present layout are given in
the Integration notes (Scan).

Check
-----

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` in OpenROAD on
the placed DEF and on the floorplan DEF. It fails on any of these:

- the outline is more than 1% from 1.6:1
- the starting utilization, cells and macros of the floorplan over the core,
  is more than one point from 63%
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
- a flop other than a synchronizer flop is not a scan flop or is not on a
  chain (the spare flops included), or a synchronizer flop is scanned
- scan_en does not reach the SE pin of every scan flop through buffers, or
  one net of its tree has more than 64 loads

On the placement of run release-4.0-main all 46 checks passed, with at most
47 loads on a net of the scan_en tree.
