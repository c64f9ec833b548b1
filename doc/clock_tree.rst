Clock tree
==========

Each of the two clocks has its own tree, built from its pin on the north edge
(clk at x = 73.55 um, axi_clk at x = 86.22 um) by the clock tree step of the
layout flow, ``flow/cts.tcl``, with its settings in ``flow/backend_config.tcl``.
The trees use LVT buffers only: BUFx12f at the root and BUFx12f, BUFx8 and
BUFx4 below it. LVT was chosen over RVT for the shorter insertion delay, which
also shortens the part of every path that the 5% derates act on. The clock
buffers are a small share of the cells and do not move the threshold mix.

Structure
---------

The unit and rate-table clock gates are the first sinks of each tree.
Placement puts the gates beside their enable flops, and the tree step holds
the gates on those sites while the tree is built. Each gate then drives a tree
of its own over the registers of its unit, so that the wires which run out to
a unit switch only while its gate is open. The ungated registers (the capture
register, in_ready, the AXI handshake flops, the gate enables and the reset
synchronizers) hang on the root tree, and so do the seven SRAM clock gates,
the spare flops and the spare clock gates.

Every clock gate of the design is an ICGx4 LVT (``ICGx4_ASAP7_75t_L`` in
``rtl/txd_clock_gate.sv``). The ICGx2 RVT of the earlier releases could drive
no more than one buffer, so the tree builder hung a single BUFx12f on each
unit gate, and below u_gate_input that buffer drove one more BUFx12f alone.
With those gates the 4.0 outline routed with a clk insertion of 228.9 ps at SS
in eight levels (run 4.0-a), against 213.5 ps in release 3.1. With ICGx4 LVT
the unit gates drive one to three buffers each, and the present tree has six
levels (Insertion delay). The gates are 17 cells, so the LVT does not move the
threshold mix.

Each SRAM macro has a gate of its own in its wrapper
(``u_<macro>.u_gate.u_icg``), enabled by the macro's chip enable (ce). The
kit's SRAM Liberty charges about 2.7 pJ at the clock pin in every cycle,
whether or not the macro is read or written, so on a free-running clock the
idle SRAMs would draw most of the block's idle power (Design review, H5).
With ce low an edge neither reads nor writes, so the edges that the gate
removes change nothing at the ports. Each SRAM gate is a leaf of the root
tree. It stands at its macro's pin edge, in the channel or in the first rows
above the macro row, and drives one BUFx12f, which drives the macro's clock
pin.

The spare flops (``<unit>.spare_flop_<n>``) are clocked by the free-running
clock of their domain, so that a metal-only change has a flop that is always
clocked. Each unit's spare clock gate (``spare_<short>_clock_gate``) and the
two beside the clock pins (``spare_clk_clock_gate``,
``spare_axi_clk_clock_gate``) are sinks of the root tree, with ENA tied low
and GCLK open (Floorplan chapter, Spare cells). Note that the spare clock
gates are ICGx2 RVT, weaker than the design's own gates.

============================  =========  ===========  ==============  ==============
gate                          clock      registers    site, um        arrival at SS
============================  =========  ===========  ==============  ==============
u_gate_input.u_icg            clk        825          62.3, 74.0      57.1 ps
u_gate_dct.u_icg              clk        1,672        85.7, 62.1      59.2 ps
u_gate_idtx.u_icg             clk        1,130        86.7, 83.7      57.5 ps
u_gate_wht.u_icg              clk        156          86.9, 83.4      122.9 ps
u_gate_select.u_icg           clk        790          86.6, 84.2      89.8 ps
u_gate_output.u_icg           clk        1,042        127.7, 59.4     61.7 ps
ungated                       clk        224, 7 SRAM  root tree
                                         gates and 7
                                         spare gates
u_gate_regs.u_icg             axi_clk    94           144.5, 96.1     114.0 ps
u_rate_dct.u_gate.u_icg       axi_clk    256          126.6, 77.0     105.0 ps
u_rate_idtx.u_gate.u_icg      axi_clk    256          107.0, 79.4     104.0 ps
u_rate_wht.u_gate.u_icg       axi_clk    256          122.6, 78.3     105.1 ps
ungated                       axi_clk    27 and 5     root tree
                                         spare gates
============================  =========  ===========  ==============  ==============

The figures are those of run release-4.0-main. The registers are the flops
behind each gate in ``views/txd_scan.txt``, with the six reset synchronizer
flops added to the root trees, and the ungated counts include the 44 spare
flops on clk and the 16 on axi_clk. The site is the lower left corner of the
gate in the final DEF. Arrivals are those of the final stage at the gate's
clock pin on the routed and extracted layout at SS. A gate over few registers
gets its clock later in the tree, so that its registers are balanced with the
rest. Every gate stands within about 3 um of its enable flop, except the gate
of u_rate_idtx, which stands 16.9 um west of ``u_rate_idtx.gate_enable``. Without
the hold on their sites, the tree step moved the gates up to 29 um towards
their registers and away from their enable flops (runs backend-no-cut and
backend-gates-held on the first placement).

Each unit and rate-table gate takes its enable from a flop of its own, set a
cycle ahead (``enable_dct`` and the others, ``gate_enable`` in the rate
tables), so the enable path is one flop to the gate's latch. ``make
gate-enables`` times that path and the D input of the enable flop at SS on
the final layout, at 833 ps. Its figures for the 4.0 layout are in the release
record.

The tree balances each macro's clock pin with the registers through its gate,
so the SRAM gates get their clock 44.5 to 49.3 ps before the mean register
arrival at SS. The macro pins lie 4.0 to 8.2 ps after the clk mean at SS and
1.3 to 4.6 ps after it at FF. West to east, on the same layout:

=========================  ==============  ===================  ===================
SRAM gate                  site, um        gate, SS / FF        macro pin, SS / FF
=========================  ==============  ===================  ===================
u_inbuf0.u_gate.u_icg      20.1, 41.3      150.3 / 88.5 ps      201.8 / 118.0 ps
u_inbuf1.u_gate.u_icg      30.0, 43.2      150.2 / 88.5 ps      202.4 / 118.4 ps
u_rec_idtx.u_gate.u_icg    57.2, 41.0      147.1 / 86.1 ps      200.4 / 116.5 ps
u_rec_dct.u_gate.u_icg     65.7, 40.0      148.9 / 88.0 ps      202.1 / 118.3 ps
u_lvl_wht.u_gate.u_icg     93.5, 44.3      148.1 / 87.2 ps      201.7 / 117.8 ps
u_lvl_idtx.u_gate.u_icg    104.3, 43.2     148.7 / 87.9 ps      201.9 / 118.2 ps
u_lvl_dct.u_gate.u_icg     137.6, 43.2     151.9 / 89.7 ps      204.6 / 119.8 ps
=========================  ==============  ===================  ===================

An SRAM's ce comes from registers through a few gates, and the gate's latch
must take it before the rising edge at the gate. ``make gate-enables`` times
these enables in the same run. The input buffers' enables come from registers
of the DCT_DCT lane, behind its gate. The slack of each SRAM gate's enable on
the 4.0 layout is in the release record.

Clock pins
----------

The tree builder puts each root buffer near the middle of its sinks, about
25 um south of the clk pin on the present layout. If the chip drove the wire
to the root itself, the clk pin would load its driver several times as much
as the axi_clk pin, and equal drivers on the chip would not give equal
arrivals (Design review, H1). Once the trees are built, the tree step
therefore inserts a buffer at each pin (``clk_input*``, ``axi_clk_input*``),
which drives the wire to the root. The pin then sees only the input of its
first cell and a short wire. On axi_clk the first cell is the delay cell of
the balancing below, which stands between the pin and the input buffer. The
loads and the insertion delays of both pins are in the timing models, and the
Integration notes (Clocks) give them. ``make clock-margin`` measures the
largest skew between the pins at which every path between the clocks still
passes. Its figures for the 4.0 layout are in the release record.

Insertion delay
---------------

The chip delivers clk and axi_clk with balanced latency, and the paths between
them are timed at one clk period. Both trees are therefore built to one
insertion delay. With both input buffers in place at BUFx12f, the tree step
compares the mean register arrivals of the two clocks at SS and FF.

The later tree sets the insertion delay, which every port budget carries, so
its input buffer is sized first for the shortest mean arrival at SS, from
BUFx16f down to BUFx3. The earlier tree then gets delay cells at its pin. The
step adds one cell at a time, tries BUFx4, BUFx2, BUFx3, BUFx5, BUFx6f and
BUFx8 in it, and keeps the size that brings the mean register arrivals of the
two clocks closest at both corners. It stops when the larger of the two gaps
is under 3 ps, when no size lowers it, or at eight cells. Last, the earlier
tree's input buffer is sized from the same list as the later one's to trim
what the delay cells leave.

===============================  ============================================
balancing                        run release-4.0-main
===============================  ============================================
sinks                            clk 5,846, axi_clk 889
clk later than axi_clk before    30.9 ps at SS, 17.2 ps at FF
balancing
clk input buffer                 BUFx12f
axi_clk delay cells, input       one BUFx4, BUFx8
buffer
gap left, SS / FF                0.2 ps (clk later) / 0.4 ps (axi_clk later)
===============================  ============================================

==================  =========  ==============  ==============
corner              clock      after the tree  routed
==================  =========  ==============  ==============
SS                  clk        201.1 ps        196.5 ps
SS                  axi_clk    201.1 ps        201.4 ps
FF                  clk        117.7 ps        115.2 ps
FF                  axi_clk    118.2 ps        118.5 ps
==================  =========  ==============  ==============

The tables give the balancing from the clock tree stage's log and the mean
arrival at the registers in run release-4.0-main, from the clock tree and
routing stages' logs. The first column is the placement estimate after the
tree step, with its delay cell and repair, the second the router's extraction
of the routed layout. Repair and routing after the balancing left axi_clk 4.9
ps later than clk at SS and 3.3 ps later at FF.

The insertion delay is carried by every port budget and is the part of each
path that the derates act on, so it is kept short. At SS after routing it is
196.5 ps, 23.6% of the 833 ps period. The gates and the placement brought it
there from the 228.9 ps that the 3.1 settings gave on the 4.0 outline:

================  ==========================================  ======  =========
run               change                                      levels  insertion
                                                              (clk)   at SS
================  ==========================================  ======  =========
release-3.0-main  ICGx2 RVT gates, 174.906 x 109.350 um die           213.5 ps
4.0-a             ICGx2 RVT gates, 159.84 x 99.9 um die       8       228.9 ps
4.0-b             ICGx4 LVT gates, WHT lane's registers in a  7       197.2 ps
                  region
4.0-c             M9 straps symmetric, spare reset inverters  7       200.4 ps
                  dont_touch
4.0-d             RTL with version byte 0x40                  7       210.4 ps
4.0-e             slew aim of 55 ps at the leaves             7       204.5 ps
4.0-f             placement density 0.58, regions sized to    6       194.7 ps
                  their cells
release-4.0-main  guides matched to the regions               6       196.5 ps
================  ==========================================  ======  =========

Release 3.1 has the tree of release 3.0. Each 4.0 run takes the change of the
row above it, except that 4.0-f starts from 4.0-d, not from 4.0-e (run record
Floorplan of release 4.0). The insertion is the mean clk arrival at the
registers at SS in the routing stage's log, and the levels are those of the
tree builder's report after the tree step. The 55 ps slew aim of run 4.0-e
saved 5.9 ps of insertion against 4.0-d but no level of the tree, and gave 50
to 54 ps at the register clock pins. The tree therefore keeps its aim of 45
ps and the sharper edges.

Slew and skew
-------------

Sign-off allows 60 ps of slew at the register clock pins at the typical corner.
The tree aims at 45 ps at the leaves at SS, where slews are about 1.4 times
those at TT, so the limit is met at the slow corner too. Long root wires are
buffered every 60 um at most (``-distance_between_buffers``). Without that, the
root net of clk ran about 100 um to one gate and its clock pin saw 72 ps at SS.
The buffering added 12 ps of insertion delay (run record Clock tree runs).

The skew limit of the tree is 30 ps. Sign-off holds the registers on port
paths to the larger of 5% of the period and 30 ps from the mean arrival, which
is 41.7 ps for clk and 83.3 ps for axi_clk in the functional mode at 833 ps.
The tree keeps every register, not only those on port paths, within 30 ps of
the mean.

While the tree is built, clock wires are estimated with the resistance and
capacitance of M5, on which the trunks are routed (19.3 ohm/um against the
51.4 ohm/um of the platform's clock estimate). Clock nets are routed on M4 to
M7 above the leaves, with the tree builder's non-default rule on the upper
levels.

Repair margins
--------------

After the tree is built, the SDC is read again, so that the port budgets count
from the mean arrival of the built tree. Setup is then repaired at SS with a
margin of 30 ps, and hold at SS and FF with a margin of 12 ps. On the
parasitics of global routing the same repair runs again with the same
margins, after an electrical repair that keeps 10% of slew margin. After
detailed routing, setup and hold are repaired on extracted wires with margins
of 5 ps. That last repair is a step of the layout tool's own, called through
the tool layer.

The scan inputs get 25 ps more hold margin in the repairs after the tree and
after global routing (``flow/hold_margin.tcl``), as a tighter minimum input
delay that only the flow sets. The first flop of the axi_clk scan chain checks
scan_in against axi_clk in every mode while the input budget counts from clk,
so with axi_clk late at the chip's pins this port path would fail first and
set the chip's clock pin margin (Design review, H23). With the margin the
clock pin margin with the ports equals that inside the block (Integration
notes, Clock pin skew). The tree and routing stages report the scan inputs
with this margin in place, so their hold figure reads the scan inputs up to
25 ps low.

Figures
-------

Routed layout of run release-4.0-main (39,092 placed cells), extracted by
the router, from the final stage's log:

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean sink arrival           196.4 ps       115.2 ps
clk sinks, earliest             190.7 ps       109.4 ps
clk sinks, latest               207.8 ps       121.7 ps
axi_clk mean register arrival   201.4 ps       118.5 ps
largest offset from the mean    11.4 ps        6.6 ps
largest clock pin slew          47.5 ps
==============================  =============  =============

The clk sinks are its registers and the seven SRAM clock pins, 5,846 in all,
and axi_clk has 889. The largest slew, at the clock pin of ``enable_wht``, is
2.5 ps over the aim of the tree and within the limit of 60 ps. Sign-off's clock figures
of the 4.0 layout at the 1,200 MHz grade and the 1,000 MHz bin (latency,
skew, port register skew, slew at TT and slack) are in the release record.

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The trees took 275 clock buffers (178 BUFx12f, 70 BUFx8
and 27 BUFx4), besides the two input buffers and the delay cell. Hold repair
added 1,327 buffers after the tree and 596 in the routing stage. On the first
placement most hold buffers sat on scan paths into SI pins and on the SRAM
inputs, which need 50 ps of hold (run record Clock tree runs, Hold).
