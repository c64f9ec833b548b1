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
u_gate_input.u_icg            clk        825          68.5, 81.5      54.2 ps
u_gate_dct.u_icg              clk        1,672        89.2, 74.0      55.6 ps
u_gate_idtx.u_icg             clk        1,130        92.4, 85.3      54.3 ps
u_gate_wht.u_icg              clk        156          92.3, 87.2      95.8 ps
u_gate_select.u_icg           clk        790          92.4, 73.2      56.1 ps
u_gate_output.u_icg           clk        1,042        139.3, 49.7     84.1 ps
ungated                       clk        223, 7 SRAM  root tree
                                         gates and 7
                                         spare gates
u_gate_regs.u_icg             axi_clk    94           148.3, 106.1    110.4 ps
u_rate_dct.u_gate.u_icg       axi_clk    256          132.5, 85.1     106.1 ps
u_rate_idtx.u_gate.u_icg      axi_clk    256          92.4, 88.6      110.4 ps
u_rate_wht.u_gate.u_icg       axi_clk    256          133.7, 86.9     98.6 ps
ungated                       axi_clk    27 and 5     root tree
                                         spare gates
============================  =========  ===========  ==============  ==============

The figures are those of release 2.0 (run release-2.0-main). The registers
are the flops behind each gate in ``views/txd_scan.txt``, with the six reset
synchronizer flops added to the root trees, and the ungated counts include
the 44 spare flops on clk and the 16 on axi_clk. The site is the lower left
corner of the gate in the final DEF. Arrivals are those of the final stage
at the gate's clock pin on the routed and extracted layout at SS. A gate over
few registers gets its clock later in the tree, so that its registers are
balanced with the rest. Without the hold on their sites, the tree step moved
the gates up to 29 um towards their registers and away from their enable
flops (runs backend-no-cut and backend-gates-held on the first placement).

The tree balances each macro's clock pin with the registers through its gate,
so the SRAM gates get their clock 59 to 65 ps before the mean sink arrival at
SS. The macro pins of release 2.0 lie from 1.0 ps before to 6.8 ps after the
clk mean at SS and 1.7 to 6.8 ps after it at FF. West to east, on the same
layout:

=========================  ==============  ===================  ===================
SRAM gate                  site, um        gate, SS / FF        macro pin, SS / FF
=========================  ==============  ===================  ===================
u_inbuf0.u_gate.u_icg      28.1, 41.6      150.5 / 89.5 ps      216.6 / 125.5 ps
u_inbuf1.u_gate.u_icg      30.0, 43.2      150.6 / 89.5 ps      214.7 / 124.0 ps
u_rec_idtx.u_gate.u_icg    57.5, 41.6      153.7 / 93.2 ps      219.6 / 128.1 ps
u_rec_dct.u_gate.u_icg     65.8, 41.3      153.4 / 93.0 ps      219.7 / 127.8 ps
u_lvl_wht.u_gate.u_icg     92.8, 43.2      152.7 / 92.2 ps      218.8 / 127.1 ps
u_lvl_idtx.u_gate.u_icg    102.9, 41.6     148.1 / 89.3 ps      211.9 / 123.0 ps
u_lvl_dct.u_gate.u_icg     139.8, 41.6     150.1 / 91.0 ps      213.5 / 124.9 ps
=========================  ==============  ===================  ===================

An SRAM's ce comes from registers through a few gates, and the gate's latch
must take it before the rising edge at the gate. ``make
gate-enables`` times each enable at SS on the final layout. In release 2.0
(run release-2.0-main) every enable has at least +74.7 ps:

=========================  ==============  ====================================
SRAM gate                  setup slack     from
=========================  ==============  ====================================
u_inbuf0.u_gate.u_icg      +199.7 ps       u_dct.step[25]
u_inbuf1.u_gate.u_icg      +271.4 ps       u_dct.step[25]
u_rec_idtx.u_gate.u_icg    +242.5 ps       u_output.rec_idtx_rd
u_rec_dct.u_gate.u_icg     +373.3 ps       u_dct.u_recon.count[1]
u_lvl_wht.u_gate.u_icg     +74.7 ps        u_dct.step[15]
u_lvl_idtx.u_gate.u_icg    +101.2 ps       u_dct.step[15]
u_lvl_dct.u_gate.u_icg     +129.7 ps       u_dct.step[15]
=========================  ==============  ====================================

The level macros' enables come from ``u_dct.step[15]``, which sits behind the
DCT_DCT gate, through nine cells. The report gives the worst path in full.

Clock pins
----------

The tree builder puts each root buffer near the middle of its sinks, about
26 um south of the clk pin on the release 2.0 layout. If the chip drove the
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
balancing                        release 2.0 (run release-2.0-main)
===============================  ============================================
sinks                            clk 5,845, axi_clk 889
clk later than axi_clk before    29.1 ps at SS, 16.1 ps at FF
balancing
clk input buffer                 BUFx12f
axi_clk delay cells, input       one BUFx4, BUFx10
buffer
gap left, SS / FF                1.9 / 0.4 ps
===============================  ============================================

==================  =========  ==============  ==============
corner              clock      after the tree  routed
==================  =========  ==============  ==============
SS                  clk        217.8 ps        212.9 ps
SS                  axi_clk    216.1 ps        213.1 ps
FF                  clk        123.7 ps        121.3 ps
FF                  axi_clk    123.3 ps        121.3 ps
==================  =========  ==============  ==============

The table gives the mean arrival at the registers in release 2.0 (run
release-2.0-main), from the clock tree and routing stages' logs. The first
column is the placement estimate after the tree step, with its delay cells
and repair, the second the router's extraction of the routed layout. Repair
and routing after the balancing left axi_clk 0.2 ps later than clk at SS and
equal to it at FF.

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
so with axi_clk late at the chip's pins this port path would fail first and
set the chip's clock pin margin (Design review, H23). With the margin the
clock pin margin with the ports equals that inside the block (Integration
notes, Clock pin skew). The tree and routing stages report the scan inputs
with this margin in place, so their hold figure reads the scan inputs up to
25 ps low.

Figures
-------

Routed layout of release 2.0 (run release-2.0-main, 39,263 placed cells),
extracted by the router, from the final stage's log:

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean sink arrival           212.9 ps       121.3 ps
clk sinks, earliest             208.2 ps       116.8 ps
clk sinks, latest               220.3 ps       130.6 ps
axi_clk mean register arrival   213.1 ps       121.3 ps
largest offset from the mean    7.4 ps         9.3 ps
largest clock pin slew          46.2 ps
==============================  =============  =============

The clk sinks are its registers and the seven SRAM clock pins, 5,845 in all,
and axi_clk has 889. The same layout in sign-off's timing (slack, clocks):

==============================  ========================
figure                          value
==============================  ========================
clock latency, SS               214.8 ps
clock skew                      15.0 ps
port register skew              9.4 ps (limit 50 ps)
clock slew, TT                  31.7 ps (limit 60 ps)
setup slack                     +48.5 ps at SS
hold slack                      +11.6 ps at FF
==============================  ========================

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The trees took 268 clock buffers (191 BUFx12f, 60 BUFx8
and 17 BUFx4), besides the two input buffers and the delay cell. Hold repair
added 1,292 buffers after the tree and 617 in the routing stage. On the first
placement most hold buffers sat on scan paths into SI pins and on the SRAM
inputs, which need 50 ps of hold (run record Clock tree runs, Hold).
