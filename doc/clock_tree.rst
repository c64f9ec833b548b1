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
handshake flops, the gate enables and the reset synchronizers) and the seven
SRAM clock pins hang on the root tree.

==========================  =========  =========  ====================  ==============
gate                        clock      registers  site, um              arrival at SS
==========================  =========  =========  ====================  ==============
u_gate_input                clk        825        34.8, 69.9            86.4 ps
u_gate_dct                  clk        1,672      78.6, 75.6            56.1 ps
u_gate_idtx                 clk        1,130      78.3, 76.1            56.1 ps
u_gate_wht                  clk        156        80.0, 75.6            107.6 ps
u_gate_select               clk        790        82.0, 76.1            55.9 ps
u_gate_output               clk        1,042      129.0, 46.7           56.9 ps
ungated                     clk        179 and    root tree
                                       7 SRAMs
u_gate_regs                 axi_clk    94         144.8, 106.4          118.4 ps
u_rate_dct.u_gate           axi_clk    256        144.7, 99.4           108.1 ps
u_rate_idtx.u_gate          axi_clk    256        117.3, 101.0          109.4 ps
u_rate_wht.u_gate           axi_clk    256        144.6, 99.6           89.5 ps
ungated                     axi_clk    11         root tree
==========================  =========  =========  ====================  ==============

The figures are those of release 1.0 (runs/release_1.0.rst, Clock tree).
Arrivals are the mean of the early and late arrival at the gate's clock pin on
the routed and extracted layout. A gate over few registers gets its clock later
in the tree, so that its registers are balanced with the rest. Without the
hold on their sites, the tree step moved the gates up to 29 um towards their
registers and away from their enable flops (first placement, runs
backend-no-cut and backend-gates-held in runs/backend_clock_tree.rst).

The SRAM clock pins are sinks of the clk tree at the level of the registers,
and the tree balances them with the registers. They are therefore not taken
off the tree before it is built. In release 1.0 their arrivals lie within
4.1 ps of the clk mean at SS and within 8.0 ps at FF.

Insertion delay
---------------

The chip delivers clk and axi_clk with balanced latency, and the paths between
them are timed at 1 ns. Both trees are therefore built to one insertion delay.
The clk tree, with 5,801 sinks in release 1.0, sets it. The axi_clk tree, with
873 sinks, came out 41.3 ps earlier at SS and 25.5 ps earlier at FF, and gets
delay cells at its root. The tree step adds one cell at a time at the pin,
tries BUFx2, BUFx3, BUFx4, BUFx5, BUFx6f and BUFx8 in it, and keeps the size
that brings the mean register arrivals of the two clocks closest at both
corners. It stops when the larger of the two gaps is under 3 ps or when no size
lowers it. In release 1.0 a BUFx2 and a BUFx6f were kept, which left clk 2.5 ps
early at SS and 1.4 ps late at FF.

==================  =========  ==============  ==============
corner              clock      after the tree  routed
==================  =========  ==============  ==============
SS                  clk        213.3 ps        206.1 ps
SS                  axi_clk    215.8 ps        207.8 ps
FF                  clk        119.6 ps        115.9 ps
FF                  axi_clk    118.1 ps        114.1 ps
==================  =========  ==============  ==============

The table gives the mean arrival at the registers in release 1.0
(runs/release_1.0.rst). The first column is the placement estimate after the
tree step, with its delay cells and repair, the second the router's
extraction of the routed layout.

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

After the tree is built, the SDC is read again, so that the port budgets count
from the mean arrival of the built tree. Setup is repaired at SS with a margin
of 10 ps and hold at SS and FF with a margin of 12 ps. After detailed routing
both are repaired on extracted wires with margins of 5 ps.

Figures
-------

Routed layout of release 1.0 (runs release-main and release-clean,
runs/release_1.0.rst, 38,270 placed cells), extracted by the router:

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean sink arrival           206.1 ps       115.9 ps
clk sinks, earliest             196.9 ps       109.6 ps
clk sinks, latest               212.2 ps       123.9 ps
axi_clk mean register arrival   207.8 ps       114.1 ps
largest offset from the mean    9.2 ps         8.0 ps
largest clock pin slew          44.4 ps
==============================  =============  =============

The clk sinks are its registers and the seven SRAM clock pins. The same
layout in sign-off's timing (slack, clocks):

==============================  ========================
figure                          value
==============================  ========================
clock latency, SS               209.7 ps
clock skew                      16.3 ps
port register skew              9.5 ps (limit 50 ps)
clock slew, TT                  32.3 ps (limit 60 ps)
setup slack                     +30.0 ps
hold slack                      +10.7 ps at FF
==============================  ========================

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The trees took 292 clock buffers and two delay cells. Hold
repair added 1,345 buffers after the tree and 839 after global routing. On the
first placement most of them sat on scan paths into SI pins and on the SRAM
inputs, which need 50 ps of hold (runs/backend_clock_tree.rst, Hold).
