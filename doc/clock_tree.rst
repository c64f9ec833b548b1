Clock tree
==========

Each of the two clocks has its own tree, built from its pin on the north edge
(clk at x = 80.4 um, axi_clk at x = 94.4 um) by the clock tree step of the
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
u_gate_input                clk        825        42.6, 65.9            49.9 ps
u_gate_dct                  clk        1,672      85.3, 71.8            49.3 ps
u_gate_idtx                 clk        1,130      85.2, 71.3            49.2 ps
u_gate_wht                  clk        156        84.2, 72.4            92.8 ps
u_gate_select               clk        676        87.5, 72.1            49.4 ps
u_gate_output               clk        1,042      115.1, 43.2           53.2 ps
ungated                     clk        179 and    root tree
                                       7 SRAMs
u_gate_regs                 axi_clk    94         146.2, 106.4          112.9 ps
u_rate_dct.u_gate           axi_clk    256        143.6, 101.5          88.6 ps
u_rate_idtx.u_gate          axi_clk    256        120.7, 105.0          89.3 ps
u_rate_wht.u_gate           axi_clk    256        144.6, 100.2          88.4 ps
ungated                     axi_clk    11         root tree
==========================  =========  =========  ====================  ==============

Arrivals are the mean of the early and late arrival at the gate's clock pin on
the routed and extracted layout. A gate over few registers gets its clock later
in the tree, so that its registers are balanced with the rest. Without the
hold on their sites, the tree step moved the gates up to 29 um towards their
registers and away from their enable flops.

The SRAM clock pins are sinks of the clk tree at the level of the registers,
and the tree balances them with the registers. They are therefore not taken
off the tree before it is built. Their arrivals lie within 6.5 ps of the
register mean at SS and within 3.5 ps at FF.

Insertion delay
---------------

The chip delivers clk and axi_clk with balanced latency, and the paths between
them are timed at 1 ns. Both trees are therefore built to one insertion delay.
The clk tree, with 5,687 sinks, sets it. The axi_clk tree, with 873 sinks,
comes out about 32 ps earlier at SS and 18 ps earlier at FF, and gets delay
cells at its root. The tree step adds one cell at a time at the pin, tries
BUFx2, BUFx3, BUFx4, BUFx5, BUFx6f and BUFx8 in it, and keeps the size that
brings the mean register arrivals of the two clocks closest at both corners.
It stops when the larger of the two gaps is under 3 ps or when no size lowers
it. One BUFx2 was kept.

==================  =========  ==============  ==============
corner              clock      before balance  routed
==================  =========  ==============  ==============
SS                  clk        205.6 ps        194.3 ps
SS                  axi_clk    173.9 ps        192.9 ps
FF                  clk        114.0 ps        108.8 ps
FF                  axi_clk    96.0 ps         106.7 ps
==================  =========  ==============  ==============

The first column is the placement estimate right after the tree, the second
the router's extraction of the routed layout.

Slew and skew
-------------

Sign-off allows 60 ps of slew at the register clock pins at the typical corner.
The tree aims at 45 ps at the leaves at SS, where slews are about 1.4 times
those at TT, so the limit is met at the slow corner too. Long root wires are
buffered every 60 um at most (``-distance_between_buffers``). Without that,
the root net of clk ran about 100 um to one gate and its clock pin saw 72 ps
at SS. The buffering added 12 ps of insertion delay.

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

Routed layout, extracted by the router, as of the first placement of the
complete RTL (36,454 placed cells):

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean register arrival       194.3 ps       108.8 ps
clk registers, earliest         187.5 ps       101.0 ps
clk registers, latest           200.8 ps       113.7 ps
axi_clk mean register arrival   192.9 ps       106.7 ps
largest offset from the mean    6.8 ps         7.8 ps
largest register clock slew     46.9 ps
==============================  =============  =============

The same layout in sign-off's timing (slack, clocks):

==============================  ========================
figure                          value
==============================  ========================
clock latency, SS               196.0 ps
clock skew                      13.8 ps
port register skew              5.5 ps (limit 50 ps)
clock slew, TT                  33.6 ps (limit 60 ps)
setup slack                     +35.4 ps
hold slack                      +11.2 ps at FF
==============================  ========================

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The tree took 233 clock buffers and one delay cell. Hold
repair added 1,169 buffers after the tree and 695 after global routing, most
of them on scan paths into SI pins and on the SRAM inputs, which need 50 ps of
hold.
