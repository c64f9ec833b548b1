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

The unit and rate-table clock gates (ICGx2 in ``txd_clock_gate``) are the
first sinks of each tree. Placement puts every gate beside its enable flop,
and the tree step holds the gates on those sites while the tree is built. Each
gate then drives a tree of its own over the registers of its unit, so that the
wires which run out to a unit switch only while its gate is open. The ungated
registers (the capture register, in_ready, the AXI handshake flops, the gate
enables and the reset synchronizers) hang on the root tree, and so do the
seven SRAM clock gates, the spare flops and the spare clock gates.

Each SRAM macro has a gate of its own in its wrapper
(``u_<macro>.u_gate.u_icg``), enabled by the macro's chip enable (ce). The
kit's SRAM Liberty charges about 2.7 pJ at the clock pin in every cycle,
whether or not the macro is read or written, so on a free-running clock the
idle SRAMs would draw most of the block's idle power (Design review, H5).
With ce low an edge neither reads nor writes, so the edges that the gate
removes change nothing at the ports. Each SRAM gate is a leaf of the
root tree. It stands in the channel at its macro's pin edge and drives one
BUFx12f, which drives the macro's clock pin.

The spare flops (``<unit>.spare_flop_<n>``) are clocked by the free-running
clock of their domain, so that a metal-only change has a flop that is always
clocked. Each unit's spare clock gate (``spare_<short>_clock_gate``) and the
two beside the clock pins (``spare_clk_clock_gate``,
``spare_axi_clk_clock_gate``) are sinks of the root tree, with ENA tied low
and GCLK open (Floorplan chapter, Spare cells).

============================  =========  ===========  ==============  ==============
gate                          clock      registers    site, um        arrival at SS
============================  =========  ===========  ==============  ==============
u_gate_input.u_icg            clk        825          80.8, 72.9      61.6 ps
u_gate_dct.u_icg              clk        1,672        60.0, 72.9      62.5 ps
u_gate_idtx.u_icg             clk        1,130        79.0, 73.4      61.8 ps
u_gate_wht.u_icg              clk        156          87.5, 73.7      112.3 ps
u_gate_select.u_icg           clk        790          89.3, 71.8      60.0 ps
u_gate_output.u_icg           clk        1,042        136.8, 56.4     62.3 ps
ungated                       clk        223, 7 SRAM  root tree
                                         gates and 7
                                         spare gates
u_gate_regs.u_icg             axi_clk    94           145.7, 106.1    110.2 ps
u_rate_dct.u_gate.u_icg       axi_clk    256          128.3, 86.1     108.2 ps
u_rate_idtx.u_gate.u_icg      axi_clk    256          90.0, 91.5      107.2 ps
u_rate_wht.u_gate.u_icg       axi_clk    256          123.5, 88.3     106.9 ps
ungated                       axi_clk    27 and 5     root tree
                                         spare gates
============================  =========  ===========  ==============  ==============

The figures are those of run release-3.0-main. The registers
are the flops behind each gate in ``views/txd_scan.txt``, with the six reset
synchronizer flops added to the root trees, and the ungated counts include
the 44 spare flops on clk and the 16 on axi_clk. The site is the lower left
corner of the gate in the final DEF. Arrivals are those of the final stage
at the gate's clock pin on the routed and extracted layout at SS. A gate over
few registers gets its clock later in the tree, so that its registers are
balanced with the rest. Without the hold on their sites, the tree step moved
the gates up to 29 um towards their registers and away from their enable
flops (runs backend-no-cut and backend-gates-held on the first placement).

Each unit and rate-table gate takes its enable from a flop of its own, set a
cycle ahead (``enable_dct`` and the others, ``gate_enable`` in the rate
tables), so the enable path is one flop to the gate's latch. ``make
gate-enables`` times that path and the D input of the enable flop at SS on
the final layout, at 833 ps. In run release-3.0-main:

============================  ==============  ====================
gate                          enable, setup   enable flop's D,
                              slack           setup slack
============================  ==============  ====================
u_gate_input.u_icg            +443.6 ps       +58.3 ps
u_gate_dct.u_icg              +448.6 ps       +166.4 ps
u_gate_idtx.u_icg             +467.6 ps       +125.8 ps
u_gate_wht.u_icg              +496.5 ps       +153.1 ps
u_gate_select.u_icg           +458.4 ps       +93.8 ps
u_gate_output.u_icg           +470.8 ps       +88.9 ps
u_gate_regs.u_icg             +1,340.0 ps     +736.3 ps
u_rate_dct.u_gate.u_icg       +1,338.9 ps     +1,315.5 ps
u_rate_idtx.u_gate.u_icg      +1,232.1 ps     +1,291.8 ps
u_rate_wht.u_gate.u_icg       +1,345.7 ps     +1,316.4 ps
============================  ==============  ====================

The tree balances each macro's clock pin with the registers through its gate,
so the SRAM gates get their clock 61 to 63 ps before the mean sink arrival at
SS. The macro pins lie 0.9 to 4.5 ps after the clk mean at SS and 0.6 to
2.8 ps after it at FF. West to east, on the same layout:

=========================  ==============  ===================  ===================
SRAM gate                  site, um        gate, SS / FF        macro pin, SS / FF
=========================  ==============  ===================  ===================
u_inbuf0.u_gate.u_icg      27.6, 41.6      150.9 / 90.1 ps      215.9 / 125.2 ps
u_inbuf1.u_gate.u_icg      28.7, 41.6      150.9 / 90.1 ps      214.4 / 123.7 ps
u_rec_idtx.u_gate.u_icg    57.2, 40.8      152.6 / 90.7 ps      217.4 / 124.9 ps
u_rec_dct.u_gate.u_icg     63.0, 41.0      152.4 / 90.5 ps      218.0 / 125.2 ps
u_lvl_wht.u_gate.u_icg     94.6, 41.0      152.5 / 90.5 ps      217.1 / 124.7 ps
u_lvl_idtx.u_gate.u_icg    107.7, 43.2     150.9 / 89.7 ps      215.5 / 124.1 ps
u_lvl_dct.u_gate.u_icg     138.6, 43.5     152.8 / 91.7 ps      216.9 / 125.9 ps
=========================  ==============  ===================  ===================

An SRAM's ce comes from registers through a few gates, and the gate's latch
must take it before the rising edge at the gate. ``make gate-enables`` times
these enables in the same run, and every one has at least +44.6 ps:

=========================  ==============  ====================================
SRAM gate                  setup slack     from
=========================  ==============  ====================================
u_inbuf0.u_gate.u_icg      +96.3 ps        u_dct.step[21]
u_inbuf1.u_gate.u_icg      +44.6 ps        u_dct.read_slot[0]
u_rec_idtx.u_gate.u_icg    +188.6 ps       u_output.rec_idtx_rd
u_rec_dct.u_gate.u_icg     +251.3 ps       u_dct.u_recon.count[1]
u_lvl_wht.u_gate.u_icg     +300.3 ps       u_output.beat_count[0]
u_lvl_idtx.u_gate.u_icg    +306.2 ps       u_output.beat_count[0]
u_lvl_dct.u_gate.u_icg     +307.5 ps       u_dct.step[9]
=========================  ==============  ====================================

The input buffers' enables come from registers of the DCT_DCT lane, behind
its gate. The worst, into u_inbuf1's gate, passes six cells, three of them
buffers and inverters that repair added, and the report gives it in full.

Clock pins
----------

The tree builder puts each root buffer near the middle of its sinks, about
38 um south of the clk pin on the present layout. If the chip drove the
wire to the root itself, the clk pin would load its driver several times as
much as the axi_clk pin, and equal drivers on the chip would not give equal
arrivals (Design review, H1). Once the trees are built, the tree step
therefore inserts a buffer at each pin (``clk_input*``, ``axi_clk_input*``),
which drives the wire to the root. The pin then sees only the input of its
first cell and a short wire. On axi_clk the first cell is the delay cell of
the balancing below, which stands between the pin and the input buffer. The
loads and the insertion delays of both pins are in the timing models, and the
Integration notes (Clocks) give them. ``make clock-margin`` measures the
largest skew between the pins at which every path between the clocks still
passes.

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
balancing                        run release-3.0-main
===============================  ============================================
sinks                            clk 5,845, axi_clk 889
clk later than axi_clk before    50.5 ps at SS, 31.1 ps at FF
balancing
clk input buffer                 BUFx12f
axi_clk delay cells, input       two BUFx4, BUFx10
buffer
gap left, SS / FF                0.8 ps (axi_clk later) / 1.4 ps
===============================  ============================================

==================  =========  ==============  ==============
corner              clock      after the tree  routed
==================  =========  ==============  ==============
SS                  clk        220.2 ps        213.5 ps
SS                  axi_clk    221.7 ps        217.8 ps
FF                  clk        126.6 ps        123.1 ps
FF                  axi_clk    125.6 ps        123.7 ps
==================  =========  ==============  ==============

The table gives the mean arrival at the registers in run release-3.0-main,
from the clock tree and routing stages' logs. The first column is the
placement estimate after the tree step, with its delay cells and repair, the
second the router's extraction of the routed layout. Repair and routing after
the balancing left axi_clk 4.3 ps later than clk at SS and 0.6 ps later at
FF.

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

Routed layout of run release-3.0-main (39,379 placed cells), extracted by
the router, from the final stage's log:

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean sink arrival           213.5 ps       123.1 ps
clk sinks, earliest             208.4 ps       117.5 ps
clk sinks, latest               218.0 ps       129.7 ps
axi_clk mean register arrival   217.8 ps       123.7 ps
largest offset from the mean    5.3 ps         8.0 ps
largest clock pin slew          44.6 ps
==============================  =============  =============

The clk sinks are its registers and the seven SRAM clock pins, 5,845 in all,
and axi_clk has 889. The same layout in sign-off's timing (slack, clocks), at
the 1,200 MHz grade and at the 1,000 MHz bin:

==============================  ========================  ========================
figure                          1,200 MHz (txd_1200)      1,000 MHz (txd)
==============================  ========================  ========================
clock latency, SS               216.7 ps                  216.7 ps
clock skew                      13.2 ps                   13.2 ps
port register skew              6.9 ps (limit 41.7 ps)    6.9 ps (limit 50 ps)
clock slew, TT                  31.5 ps (limit 60 ps)     31.5 ps (limit 60 ps)
setup slack                     +38.7 ps at SS            +205.7 ps at SS
hold slack                      +10.5 ps at FF            +10.5 ps at FF
==============================  ========================  ========================

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The trees took 282 clock buffers (185 BUFx12f, 89 BUFx8
and 8 BUFx4), besides the two input buffers and the two delay cells. Hold
repair added 1,364 buffers after the tree and 464 in the routing stage. On
the first placement most hold buffers sat on scan paths into SI pins and on
the SRAM inputs, which need 50 ps of hold (run record Clock tree runs, Hold).
