Clock tree runs
===============

These runs built the clock tree on the first placement of the complete RTL
(36,454 placed cells) and took it through routing. Each changed one thing in
``flow/cts.tcl`` or its settings. A whole run from the placed database to the
GDS takes about 45 s on 6 threads.

Balance of the two trees
------------------------

The first tree left axi_clk early against clk:

.. code-block:: text

   clock tree: mean arrival of clk less axi_clk 31.5 ps slow, 19.4 ps fast

Delay cells of one size at the axi_clk pin could not close this. One RVT BUFx2
added 42 ps at SS and 19 ps at FF, and two LVT BUFx4 added 44 ps and 27 ps,
since one cell is a large step against a gap of 20 to 30 ps. The step now sizes
each cell it adds, from BUFx2 to BUFx8 in LVT, for the smallest gap at both
corners, and stops when no size lowers it.

========================  ==============  ==============
delay cells on axi_clk    gap at SS       gap at FF
========================  ==============  ==============
none                      +31.5 ps        +19.4 ps
one BUFx2, RVT            -10.4 ps        +0.5 ps
two BUFx4, LVT            -12.0 ps        -7.4 ps
one BUFx2, LVT, sized     +3.4 ps         +4.5 ps
========================  ==============  ==============

Slew at the unit gates
----------------------

With the leaves at 45 ps, the clock pin of u_gate_output still saw 72 ps at SS.
The root buffer of clk drove nine loads, among them that gate 100 um away:

.. code-block:: text

   worst clock input slew 72.192917 at u_gate_output.u_icg/CLK
    clkbuf_0_clk/Y output (BUFx12f_ASAP7_75t_L) (80, 77)
    u_gate_output.u_icg/CLK input (ICGx2_ASAP7_75t_R) 1.3-2.1 (141, 35)

A buffer distance bounds the longest wire in the tree:

=====================  ====================  ===================
buffer distance        largest clock slew    clk tree latency
=====================  ====================  ===================
none                   72.2 ps, a gate       200.6 to 210.9 ps
60 um                  44.9 ps, a register   212.6 to 222.4 ps
40 um                  44.7 ps, a register   234.4 to 242.7 ps
25 um                  44.9 ps, a register   329.3 to 339.2 ps
=====================  ====================  ===================

60 um was kept, for 12 ps of latency.

Gates held on their sites
-------------------------

The tree step moved the clock gates towards the middle of their registers.
u_gate_select went from 87.5, 72.1 um to 116.9, 69.9 um, u_gate_output from
115.1, 43.2 to 140.2, 34.6 and u_gate_input from 42.6, 65.9 to 22.5, 66.2.
Each left its enable flop behind, and the long wire to each unit moved in front
of the gate, where it switches in every cycle. The gates are now set FIRM before
the tree is built.

====================================  ==================  ==================
figure                                gates moved         gates held
====================================  ==================  ==================
clk gate arrival at SS                70 to 114 ps        49 to 93 ps
clk tree latency, tree estimate       212.6 to 222.4 ps   208.6 to 218.3 ps
clock buffers                         243                 233
delay cells on axi_clk                2                   1
setup WNS, routed                     +37.0 ps            +24.4 ps
hold WNS, routed                      +9.6 ps             +11.1 ps
cell area, routed                     5,714 um2           5,693 um2
====================================  ==================  ==================

The routed slacks are the router's own, at SS and FF. Sign-off's timing
(slack and clocks) of the layout with the gates held gave +35.4 ps of setup,
+11.2 ps of hold at FF, 13.8 ps of clock skew, 5.5 ps of port register skew
and 33.6 ps of clock slew at TT, and passed. The layout with the gates moved
had given +48.5 ps and +9.7 ps. The worst setup path is now a lane datapath
(u_idtx.t_magnitude[1][0] to u_idtx.coef_magnitude[1][8]), and the gate enables
have at least 630 ps of setup slack, so the held gates cost no time of their
own. The difference lies in how the repair after the tree came out.

Hold
----

Before hold repair, 850 ends had less than the 12 ps margin at FF: 438 scan
inputs (SI), 233 data inputs and 180 SRAM inputs, whose 50 ps hold comes from
the typical-only SRAM view and is an estimate. Hold repair added 1,169 buffers
after the tree and 695 after global routing.

Not checked here: the idle power that the held gates save, which needs the
power run on the final netlist, and the DRC deck.
