Leakage recovery on the routed layout
=====================================

The leakage stage (``make eco``, ``flow/eco_leakage.tcl``) ran for the first
time on the routed layout of commit f2e4a7f, with 39,047 standard cells. The
route stage leaves 22.6% of them in LVT and none in SLVT, which already meets
the threshold targets, so the stage was judged by the leakage it saves and the
slack it keeps. It takes 30 s on 6 threads.

Method
------

The stage reads the routed database with the SS and FF libraries and the SPEF
of the route stage. A threshold swap keeps the footprint and every pin shape,
so those parasitics stay valid and no net is routed again. Every LVT or SLVT
cell that drives no clock net and has more setup slack than the worst path is
a candidate. The candidates are tried in order of falling setup slack, each at
the highest threshold first. A swap is kept only if the worst setup slack, the
worst hold slack (over SS and FF), the TNS and the count of slew, capacitance
and fanout violations are all no worse than before the stage. The clock tree
buffers and the delay cells at the axi_clk root (246 cells) keep LVT, because
the tree was balanced with them.

Result
------

.. code-block:: text

   eco: before setup WNS 25.6 ps at SS, 276.4 ps at FF, hold WNS 30.6 ps at SS, 9.5 ps at FF, TNS 0.0 ps
   eco: 5658 of 8566 candidates swapped, 2908 kept their threshold
   eco: after setup WNS 25.6 ps at SS, 243.3 ps at FF, hold WNS 30.6 ps at SS, 9.5 ps at FF, TNS 0.0 ps
   vt: route standard-cell leakage at TT 11.11 uW, macros 902.30 uW
   vt: eco standard-cell leakage at TT 7.55 uW, macros 902.30 uW

=====================================  ================  ================
figure                                 routed            after the stage
=====================================  ================  ================
RVT cells                              30,210 (77.4%)    35,868 (91.9%)
LVT cells                              8,837 (22.6%)     3,179 (8.1%)
SLVT cells                             0                 0
standard-cell leakage at TT            11.11 uW          7.55 uW
setup WNS at SS                        +25.6 ps          +25.6 ps
setup WNS at FF                        +276.4 ps         +243.3 ps
hold WNS at SS                         +30.6 ps          +30.6 ps
hold WNS at FF                         +9.5 ps           +9.5 ps
TNS                                    0                 0
slew, capacitance, fanout violations   0                 0
=====================================  ================  ================

The final stage, which extracts the wires again after filler, reported the
same slacks (+25.6 ps setup, +9.5 ps hold). Sign-off's timing checks on the
final layout (``--only slack,electrical,clocks``) gave +31.5 ps of setup at SS
and +10.2 ps of hold at FF, and passed slack and clocks. The threshold check
(``make check-vt``) on the final netlist passed with 91.9% RVT and no SLVT.
The standard cells leak 0.8% of what the seven SRAM views state.

Where the LVT cells stayed
--------------------------

Setup slack of the routed LVT cells, other than the clock cells, and what the
stage did with them:

==================  =======  ======
setup slack, ps     swapped  kept
==================  =======  ======
under 30            0        56
30 to 50            50       303
50 to 75            513      1,340
75 to 100           1,264    744
100 to 150          2,564    463
150 and more        1,247    27
no constrained end  20       0
==================  =======  ======

Most of the cells kept have 50 to 100 ps of slack. Each RVT gate adds a few
picoseconds at SS, so a path in that range can take only part of its LVT gates
before its slack reaches the floor of 25.6 ps. With every cell in RVT, clock cells
included, the standard cells would leak 4.43 uW at TT, so the stage recovers
53% of the leakage that thresholds can save.

Alternatives tried
------------------

===========================================  =======  ==============  ===============
rule                                         swaps    leakage at TT   setup WNS at SS
===========================================  =======  ==============  ===============
slack kept as routed, most slack first       5,658    7.55 uW         +25.6 ps
floor at the routed repair margin of 5 ps    6,177    7.17 uW         +5.0 ps
slack kept as routed, largest cells first    5,004    7.68 uW         +25.7 ps
===========================================  =======  ==============  ===============

A floor at the 5 ps margin of the repair on extracted wires saves 0.38 uW
more, but gives away 20 ps of the worst setup slack, which is the reserve for
sign-off's own extraction and for later hold fixes. The stage keeps the slack
as routed. Taking the largest cells first, since leakage grows with the
transistor width, swapped fewer cells and saved less.

Not checked
-----------

Sign-off's electrical check failed on port_buffers: the eight scan_out ports
are driven straight by their AND2 gates (``scan_out_gate_0`` to ``_7``). The
stage changed none of these cells. The DRC deck, which sees the new implant
boundaries between RVT and LVT cells, the idle power check and sign-off's
power check were not run on this layout.
