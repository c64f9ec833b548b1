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
52% utilization over the whole core:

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
rounded up to whole sites and rows.

The outline was sized once, from the synthesis of the frozen RTL (run
signoff-2), and is frozen, because its die area is a locked limit (at most
19,130 um2). Each later netlist is placed in that core and starts a little
above or below 52%.

================================  ========================================
figure                            release 3.0 (run release-3.0-main)
================================  ========================================
cells after synthesis             34,294
cell area with scan flops         5,331 um2
macro area                        4,213 um2
core the formula gives            170.964 x 107.460 um
frozen core                       170.586 x 107.190 um
die                               174.906 x 109.350 um, 19,126 um2
starting utilization              52.2%
after placement                   37,150 cells, 5,572 um2, 53.5%
routed                            39,379 cells, 5,822 um2, 54.9%
================================  ========================================

The figures are those of the synthesis, floorplan, placement and final
stage logs.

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

u_inbuf0 starts at the west edge of the core. The row is 136.3 um long, five
macros of 16.72 um, two of 8.36 um and three channels of 12 um, and the strip
east of it takes the rest of the core width, about 34 um. The output unit,
which reads the level macros and drives the east pins, fills most of that
strip.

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
16 um lands on six or seven M9 straps of its net. The Integration notes
(Supply, Bump alignment) give the feed points and the static drop at each
alignment of the bump array. The grids that were tried before this one are
described in the run record Power grid.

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
of each SRAM stands in the channel at its macro's pin edge and hangs on the
ungated clk tree. Both clock trees are built later to one insertion-delay
target and are routed on M4 to M7 (Clock tree chapter).

Placement guides
----------------

The guides give each unit a start area along the data flow, as shares of the
core. Registers start in their unit's area and the other cells beside the
cells that they connect to. Global placement then moves every cell freely,
except the entries of the IDTX and WHT rate tables, which it keeps in regions
beside their lanes (below). There are no fences. The guides are set in
``flow/guides.tcl``.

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
to the north edge. The DCT_DCT lane is the largest unit and keeps to its band
over the macros that it reads and writes: the forward path runs east in the
upper half to the quantizer and the DCT_DCT table beside the level macros,
and the inverse path returns west in the lower half to the reconstruction
stage above the input and reconstruction macros (Design review, H22). The
candidates behind these guides are compared in the run record Floorplan of
release 2.0.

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

``make rate-lookup`` reports the distance between the centres of the table's
and the whole lane's cells, summed in x and y, and the worst setup slack at SS
of the lookup paths on the final layout, from the table's entries (axi_clk)
and from the lane's own registers (clk) through the table's select logic.

===========  ==========================  ==========  ===========================
table        region (x, y as shares      distance    worst lookup setup slack,
             of the core)                to lane     from the table / the lane
===========  ==========================  ==========  ===========================
u_rate_dct   none                        63.2 um     +361.8 / +81.1 ps
u_rate_idtx  0.42 to 0.48, 0.70 to 0.88  32.1 um     +297.3 / +38.4 ps
u_rate_wht   0.56 to 0.62, 0.70 to 0.88  36.7 um     +312.7 / +37.2 ps
===========  ==========================  ==========  ===========================

The figures are those of ``make rate-lookup`` on the final layout of run
release-3.0-main, at 833 ps.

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
flops do, since every reset of the block is synchronous. The inverter is not
dont_touch, so repair may size it. In the final DEF of the present layout the
clk inverter is an INVx11 and the axi_clk one an INVx6.

The spare flops are on the scan chains like any other flop, and no rule
exempts them. The stitcher puts each on a chain of its clock by its place,
with SI from the scan flop before it and QN to the SI of the one after it.
Timing-driven global placement has already built the scan_en tree when the
spares are added, so the SE pins of a group's flops and clock gate join the
scan_en net of the scan flop nearest the group, and the pin clock gates the
net nearest their pin. The script stops unless that net comes from the scan_en
port through buffers. No net of the tree then takes more than 45 loads at
placement, against the floorplan check's 64. On the present layout the 44
spare flops on clk lie on chains 1 to 7 and the 16 on axi_clk on chain 0
(Integration notes, Scan).

Release 3.1 uses eight of the spares for STATUS.PROTO_SEEN: in u_select's
group 2 the flop ``u_select.spare_flop_4`` with its reset gate, an inverter
and two NOR2, and in u_regs's group 0 a NOR2, the AO22 and the tie-high net
(``make spares-used``, run record Release 3.1). Every other spare is as
placed.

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
instance and on its tie net before it reconnects a pin. The flops, clock gates
and reset inverters are not dont_touch, because the tree builder must connect
the clock pins and repair drives the reset nets. The spares are counted in
every cell, area and threshold figure from placement on, and left out of the
synthesis and floorplan figures. Placement writes the list to
``$(BUILD)/place/spares.txt``: the mix, each unit's groups and clock, one line
for each spare with its name, cell, unit, kind and clock, the version ties'
distance bound and one line for each version bit. The flow checks the list at
routing and at the final stage, and ``make check-spares`` checks the final
netlist and DEF (Own sign-off checks chapter, Spare cells).

The present set has 616 cells, the 614 of the groups and pin clock gates and
the two reset inverters, with 68.0 um2 of LEF area in the final DEF, 1.2% of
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
clk pin       clk                                                 1       1      1          0.51
axi_clk pin   axi_clk                                             1       1      1          0.44
total                   30      120, 120, 90,      60     60      12      62     2          68.0
                                60, 30
============  ========  ======  =================  =====  ======  ======  =====  =========  ========

The places of the groups, in block coordinates from the final DEF. A group's
centre is the middle of its cells in x and their mean row in y, and a spare
clock gate's place is its lower left corner.

===========  ============================================  ==============
unit         group centres (um)                            spare clock
                                                           gate (um)
===========  ============================================  ==============
u_input      (7.0, 68.2), (15.2, 63.3), (28.5, 70.6)       (15.5, 63.2)
u_dct        (38.7, 49.0), (53.7, 54.3), (60.8, 49.5),     (77.1, 55.6)
             (75.8, 55.5), (90.9, 54.6), (107.8, 52.2),
             (127.8, 51.0)
u_idtx       (23.1, 88.0), (40.6, 88.9), (54.7, 90.6),     (58.3, 91.0)
             (69.4, 79.0)
u_wht        (60.8, 74.1), (90.9, 79.4)                    (94.1, 79.1)
u_select     (111.0, 91.1), (125.4, 94.0), (140.6, 86.1)   (128.8, 94.0)
u_output     (140.0, 40.2), (146.2, 38.8), (162.8, 16.7)   (148.3, 39.1)
u_regs       (131.3, 82.9), (146.5, 103.7)                 (149.2, 103.7)
u_rate_dct   (113.8, 74.4), (125.1, 77.7)                  (128.5, 77.8)
u_rate_idtx  (78.4, 82.8), (79.2, 84.5)                    (85.3, 84.2)
u_rate_wht   (96.2, 82.5), (104.1, 84.1)                   (108.9, 84.0)
clk pin                                                    (80.0, 106.9)
axi_clk pin                                                (93.7, 106.1)
===========  ============================================  ==============

The counts are those of the placement list and the places those of the final
DEF of run release-3.0-main. The reset inverters stand at (130.1, 80.7) um
(clk) and (130.4, 82.4) um (axi_clk). Release 3.0 has used no spare.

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
bits stand in six rows around (133, 80) um, with every tie output 0.12 to
0.29 um from its buffer's input (run release-3.0-main).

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
- a flop other than a synchronizer flop is not a scan flop or is not on a
  chain (the spare flops included), or a synchronizer flop is scanned
- scan_en does not reach the SE pin of every scan flop through buffers, or
  one net of its tree has more than 64 loads

On the placement of run release-3.0-main all 46 checks passed, with at most
45 loads on a net of the scan_en tree.
