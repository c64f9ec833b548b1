Global-route layer adjustments
==============================

The first routing run took the placed design of the first placement (36,454
cells) through the clock tree and into global routing with capacity cut by 50%
on M2, 40% on M3, 30% on M4, 25% on M5 and 20% on M6 and M7. The global route
ended with overflow, mostly on M2:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              232307         73085           31.46%             3 /  0 / 1634
   M3              282327         81814           28.98%             0 /  2 / 144
   M4              338747        118130           34.87%             2 /  0 / 33
   Total          1791359        430435           24.03%             6 /  4 / 1828

Usage was only 24% over all layers, and every overflowing edge still had
free tracks before the cut. The same global route was then repeated with other
adjustments, changing nothing else.

===========================================  ==============  =====  =====
adjustments                                  overflow edges  M2     M3
===========================================  ==============  =====  =====
M2 0.5, M3 0.4, M4 0.3, M5 0.25, M6-M7 0.2   1,546           1,634  144
M2-M7 0.25                                   258             188    47
M2 0.2, M3-M7 0.15                           106             75     24
M2-M7 0.1                                    69              52     17
M2 0.1, M3-M7 0                              51              51     0
M2 0, M3 0.1, M4-M7 0                        12              0      12
M2-M7 0                                      0               0      0
===========================================  ==============  =====  =====

The overflow that remains at small cuts is one track on edges whose capacity is
one to three tracks, and these edges lie in columns under the M9 strap pairs
(for example x = 41.6 to 42.2 um, under the pair at 41.3 um). There the grid's
via stacks from the M2 rails to M9 take nearly every M2 and M3 track, and any
cut on those layers rounds the last free track away. More congestion rounds
(-congestion_iterations 100 or 200) changed nothing. The cut was therefore set
to zero on every layer. The detailed router still closed on the signal nets,
with two more passes than under the cut.

==========================  ==========================  ===================
figure                      cut 0.5 to 0.2              no cut
==========================  ==========================  ===================
overflow edges              1,546                       0
global-route usage          24.0%                       15.5%
detailed-route passes       6, clean on signals         8, clean on signals
detailed-route time         4.2 s on 6 threads          5.7 s on 6 threads
==========================  ==========================  ===================

The no-cut run also had the later clock tree (Clock tree runs), so its slacks
are given there and not compared here. A larger netlist will need the table
again. The route stage stops at any overflow, because the global route is run
without accepting congestion.

Grid markers
------------

Both runs end with 4,120 markers that the routing did not make, 3,640 of cut
spacing on V8 and 480 of metal spacing on M8, all on the supply nets. The
router's checker finds the same markers in the placed database, before any
signal wire. One of them:

.. code-block:: text

   violation type: Cut Spacing
           srcs: net:VSS
           bbox = (3.4630, 43.2200) - (3.5030, 43.2750) on Layer V8

The V8 cut of a rail's stack lies 0.055 um from a V8 cut of the neighbouring
0.08 um M8 strap, against the 0.057 um of the technology LEF, and the stack's
M8 pad lies 0.035 um from the strap, against 0.04 um. Sign-off's routing check passed, because
it leaves spacing between supply wires to the DRC deck, which was not run.
The fix belongs to the power grid.

Not checked here: the DRC deck and the static drop.
