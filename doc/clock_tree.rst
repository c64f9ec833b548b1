Clock tree
==========

Each of the two clocks has its own tree, built from its pin on the north edge
(clk at x = 80.46 um, axi_clk at x = 94.38 um) by the clock tree step of the
layout flow, ``flow/cts.tcl``, with its settings in ``flow/backend_config.tcl``.
The trees use LVT buffers only: BUFx12f at the root and BUFx12f, BUFx8 and
BUFx4 below it. LVT was chosen over RVT for the shorter insertion delay, which
also shortens the part of every path that the 5% derates act on. The clock
buffers are a small share of the cells and do not move the threshold mix.

Structure
---------

The unit and rate-table clock gates (ICGx2 in ``txd_clock_gate``) are the first
sinks of each tree. Placement puts every gate beside its enable flop, near the
middle of the die, and the tree step holds the gates on those sites while the
tree is built. Each gate then drives a tree of its own over the registers of
its unit, so that the wires which run out to a unit switch only while its gate
is open. The ungated registers (the capture register, in_ready, the AXI
handshake flops, the gate enables and the reset synchronizers) hang on the
root tree, and so do the seven SRAM clock gates.

Each SRAM macro has a gate of its own in its wrapper
(``u_<macro>.u_gate.u_icg``), enabled by the macro's chip enable (ce). The
kit's SRAM Liberty charges about 2.7 pJ at the clock pin in every cycle,
whether or not the macro is read or written, so a free-running clock made the
idle SRAMs the largest part of the block's idle power in release 1.0 (Design
review, H5). With ce low an edge neither reads nor writes, so the edges that
the gate removes change nothing at the ports. Each SRAM gate is a leaf of the
root tree. It stands in the channel at its macro's pin edge and drives one
BUFx12f, which drives the macro's clock pin.

The spare flops (``spare_<unit>_flop_<n>``) take their unit's gated clock
through the tree, so they draw no clock power while their unit is idle.

============================  =========  ===========  ==============  ==============
gate                          clock      registers    site, um        arrival at SS
============================  =========  ===========  ==============  ==============
u_gate_input.u_icg            clk        831          53.7, 70.5      62.1 ps
u_gate_dct.u_icg              clk        1,686        83.3, 63.7      58.4 ps
u_gate_idtx.u_icg             clk        1,138        76.3, 66.7      59.7 ps
u_gate_wht.u_icg              clk        158          80.4, 64.8      104.1 ps
u_gate_select.u_icg           clk        796          83.9, 64.0      58.4 ps
u_gate_output.u_icg           clk        1,048        124.0, 45.1     61.7 ps
ungated                       clk        179 and 7    root tree
                                         SRAM gates
u_gate_regs.u_icg             axi_clk    96           140.1, 105.0    112.4 ps
u_rate_dct.u_gate.u_icg       axi_clk    258          112.4, 102.9    102.4 ps
u_rate_idtx.u_gate.u_icg      axi_clk    258          109.6, 102.3    75.7 ps
u_rate_wht.u_gate.u_icg       axi_clk    258          109.6, 102.9    93.1 ps
ungated                       axi_clk    11           root tree
============================  =========  ===========  ==============  ==============

The figures are those of release 1.1 (run release-1.1-main,
runs/release_1.1.rst). The registers are counted in the final netlist, through
the tree's buffers from each gate to the clock pins, and include the unit's
spare flops (fourteen for the DCT_DCT lane, eight for the IDTX lane, six each
for the input, selector and output, and two for each of the other gates). The
site is the lower left corner of the gate in the final DEF. Arrivals are the
mean of the early and late arrival at the gate's clock pin on the routed and
extracted layout. A gate over few registers gets its clock later in the tree,
so that its registers are balanced with the rest. Without the hold on their
sites, the tree step moved the gates up to 29 um towards their registers and
away from their enable flops (first placement, runs backend-no-cut and
backend-gates-held in runs/backend_clock_tree.rst).

The tree balances each macro's clock pin with the registers through its gate,
so the SRAM gates get their clock 57 to 63 ps before the mean register
arrival at SS. The macro pins of release 1.1 lie 1.5 to 6.4 ps after the clk
mean at SS and 0.0 to 6.0 ps after it at FF. West to east, on the same
layout:

=========================  ==============  ===================  ===================
SRAM gate                  site, um        gate, SS / FF        macro pin, SS / FF
=========================  ==============  ===================  ===================
u_inbuf0.u_gate.u_icg      22.6, 41.9      147.6 / 88.9 ps      210.7 / 122.7 ps
u_inbuf1.u_gate.u_icg      28.7, 41.6      147.7 / 89.1 ps      210.9 / 122.6 ps
u_rec_idtx.u_gate.u_icg    57.2, 41.3      141.3 / 84.2 ps      206.0 / 118.2 ps
u_rec_dct.u_gate.u_icg     65.8, 41.3      141.2 / 84.0 ps      206.4 / 118.2 ps
u_lvl_wht.u_gate.u_icg     94.3, 41.3      142.3 / 85.1 ps      207.1 / 119.3 ps
u_lvl_idtx.u_gate.u_icg    102.9, 41.0     143.9 / 82.9 ps      208.2 / 116.7 ps
u_lvl_dct.u_gate.u_icg     139.8, 41.6     144.8 / 83.7 ps      208.5 / 117.5 ps
=========================  ==============  ===================  ===================

An SRAM's ce comes from registers through a few gates, and the gate's latch
must take it before the rising edge at the gate. ``make
gate-enables`` times each enable at SS on the final layout. In release 1.1
(run release-1.1-main, runs/release_1.1.rst) every enable has at least
+274.7 ps:

=========================  ==============  ====================================
SRAM gate                  setup slack     from
=========================  ==============  ====================================
u_inbuf0.u_gate.u_icg      +290.8 ps       u_dct.read_slot[0]
u_inbuf1.u_gate.u_icg      +326.0 ps       u_dct.step[25]
u_rec_idtx.u_gate.u_icg    +408.7 ps       u_output.rec_idtx_rd
u_rec_dct.u_gate.u_icg     +372.5 ps       u_output.rec_dct_rd
u_lvl_wht.u_gate.u_icg     +274.7 ps       u_dct.step[9]
u_lvl_idtx.u_gate.u_icg    +287.2 ps       u_dct.step[9]
u_lvl_dct.u_gate.u_icg     +320.9 ps       u_dct.step[9]
=========================  ==============  ====================================

Clock pins
----------

The tree builder puts each root buffer near the middle of its sinks, which in
release 1.1 is about 48 um south of the clk pin. In release 1.0 the chip drove
the wire to the root itself, so the clk pin loaded its driver with 9.08 fF
against 1.36 fF on axi_clk, and equal drivers on the chip would not give equal
arrivals (Design review, H1). Once the trees are built, the tree step therefore
inserts a buffer at each pin (``clk_input*``, ``axi_clk_input*``), which drives
the wire to the root. The pin then sees only the input of its first cell and a
short wire. In release 1.1 the clk pin loads 2.44 fF, of which 0.18 fF is wire,
and the axi_clk pin 0.74 fF, of which 0.21 fF is wire, at SS. On axi_clk the
first cell is the delay cell of the balancing below, which stands between the
pin and the input buffer. The loads and the insertion delays of both pins are
in the timing models. ``make clock-margin`` measures the skew between the pins
at which the first path between the clocks fails, and the Integration notes
give it to the chip.

Insertion delay
---------------

The chip delivers clk and axi_clk with balanced latency, and the paths between
them are timed at 1 ns. Both trees are therefore built to one insertion delay.
With both input buffers in place at BUFx12f, the tree step compares the mean
register arrivals of the two clocks at SS and FF. In release 1.1 the clk tree,
with 5,843 sinks, came out 30.4 ps later than the axi_clk tree, with 881
sinks, at SS and 17.3 ps later at FF.

The later tree sets the insertion delay, which every port budget carries, so
its input buffer is sized first for the shortest mean arrival at SS, from
BUFx16f down to BUFx3. The earlier tree then gets delay cells at its pin. The
step adds one cell at a time, tries BUFx4, BUFx2, BUFx3, BUFx5, BUFx6f and
BUFx8 in it, and keeps the size that brings the mean register arrivals of the
two clocks closest at both corners. It stops when the larger of the two gaps
is under 3 ps, when no size lowers it, or at eight cells. Last, the earlier
tree's input buffer is sized from the same list as the later one's to trim
what the delay cells leave. In release 1.1 clk kept its BUFx12f, and axi_clk
got one BUFx4 delay cell and a BUFx8 input buffer, which left the gap at
0.3 ps at SS and under 0.1 ps at FF. A second delay cell did not lower the
larger gap and was taken out.

==================  =========  ==============  ==============
corner              clock      after the tree  routed
==================  =========  ==============  ==============
SS                  clk        212.2 ps        204.5 ps
SS                  axi_clk    212.1 ps        207.7 ps
FF                  clk        120.1 ps        116.7 ps
FF                  axi_clk    120.3 ps        118.5 ps
==================  =========  ==============  ==============

The table gives the mean arrival at the registers in release 1.1 (run
release-1.1-main, runs/release_1.1.rst). The first column is the placement
estimate after the tree step, with its delay cells and repair, the second the
router's extraction of the routed layout. Repair and routing after the
balancing left axi_clk 3.2 ps later than clk at SS and 1.8 ps later at FF.

Slew and skew
-------------

Sign-off allows 60 ps of slew at the register clock pins at the typical corner.
The tree aims at 45 ps at the leaves at SS, where slews are about 1.4 times
those at TT, so the limit is met at the slow corner too. Long root wires are
buffered every 60 um at most (``-distance_between_buffers``). Without that, the
root net of clk ran about 100 um to one gate and its clock pin saw 72 ps at SS.
The buffering added 12 ps of insertion delay (runs/backend_clock_tree.rst).

The skew limit of the tree is 30 ps. Sign-off holds the registers on port
paths to the larger of 5% of the period and 30 ps from the mean arrival, which
is 50 ps for clk and 100 ps for axi_clk in the functional mode. The tree keeps
every register, not only those on port paths, within 30 ps of the mean.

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
so with axi_clk late at the chip's pins this port path failed first and set
the chip's clock pin margin (Design review, H23). With the margin, the port
paths of run floorplan-2.0-band-margin keep 48.6 to 66.9 ps of hold at FF,
and the margin with the ports equals that inside the block, 41.4 ps with
axi_clk late (runs/floorplan_2.0.rst). The tree and routing stages report the
scan inputs with this margin in place.

Figures
-------

Routed layout of release 1.1 (run release-1.1-main, runs/release_1.1.rst,
38,879 placed cells), extracted by the router:

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean sink arrival           204.5 ps       116.7 ps
clk sinks, earliest             197.1 ps       108.5 ps
clk sinks, latest               211.2 ps       126.2 ps
axi_clk mean register arrival   207.7 ps       118.5 ps
largest offset from the mean    7.4 ps         9.5 ps
largest clock pin slew          46.6 ps
==============================  =============  =============

The clk sinks are its registers and the seven SRAM clock pins. The same
layout in sign-off's timing (slack, clocks):

==============================  ========================
figure                          value
==============================  ========================
clock latency, SS               206.2 ps
clock skew                      16.6 ps
port register skew              9.5 ps (limit 50 ps)
clock slew, TT                  34.0 ps (limit 60 ps)
setup slack                     +36.0 ps at SS
hold slack                      +11.9 ps at FF
==============================  ========================

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The trees took 250 clock buffers (167 BUFx12f, 72 BUFx8
and 11 BUFx4), besides the two input buffers and the delay cell. Hold repair
added 1,251 buffers after the tree and 559 after global routing. On the first
placement most of them sat on scan paths into SI pins and on the SRAM inputs,
which need 50 ps of hold (runs/backend_clock_tree.rst, Hold).
