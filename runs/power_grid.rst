Power grid
==========

The grid joins the M1 and M2 rails to a mesh on M8 and M9, which the chip
feeds from its bump array (50 um grid, VDD and VSS in a checkerboard, five
feed points a net on this die). These runs settled its shape. The first three
stopped at the floorplan, on the netlist of the first placement. The others
went through routing to GDS with the RTL of commit 9df3b4f and were judged by
the sign-off command's drc, grid, routing, power and ir checks, with each SRAM
at 5.9 mW (3 mW of the specification on top of its Liberty clock power).

Rails stacked to M9 through narrow M8
-------------------------------------

M8 runs parallel to the rails. With M8 straps 1.6 um wide the grid generator
left the rails under and beside every strap without a stack and stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 51.5610) - (173.1240, 58.5990) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Straps of 0.12 um midway between two rails still left 44 bands of VSS rails
cut off. At 0.08 um the grid was built and was in one piece, and that grid
went into the first whole sign-off run, which failed on it twice:

.. code-block:: text

   FAIL  drc    fail rule/M7.W.2: 1655 of 'Max. horizontal width of M7 : 640nm'
                fail rule/M8.S.1: 300 of 'Min. spacing between two M8'
                fail rule/V8.S.1-2: 954 of 'Min. spacing between V8 : 57.nm'
   FAIL  ir     fail drop/VDD: 14.054 % (at most 3), 98.4 mV at u_rec_idtx.u_macro

The stacks from the rails were as wide as the M9 strap, which broke the M7
width limit, and their M8 pads and V8 cuts stood too close to the narrow M8
straps. A strap of 0.08 um carries almost nothing sideways, so each bump fed
little more than the M9 straps under its pad.

At a third of the channel step the M9 pitch also left u_rec_idtx without a
VSS strap above it, and the generator added one of its own that ran up into
the logic (PDN-0250). The pitch is a quarter of the step since then.

Mesh fed through M7
-------------------

A clipped window of the deck showed that any M8 pad from a rail stack breaks
rules that stock blocks also break, but that wide M8 straps cannot sit beside
such pads without breaking M8.S.1. The rail stacks were therefore ended below
M8: first on nothing but M9 with M8 over the macros only, then on narrow M7
straps under a full M8 mesh.

===============================  ==============  ==========  ==========  ======================
grid                             run             drop VDD    drop VSS    deck, beyond stock
===============================  ==============  ==========  ==========  ======================
M8 0.08 um between rails         signoff-1       14.05%      15.18%      2,909 markers
M8 1.6 um over macros only       grid-m8-macros  5.24%       7.24%       none
M7 0.544 um under M9, M8 2.0 um  grid-m7-wide    3.22%       3.29%       1,478 V6.S.1-2-3
at 6.0 um, M9 2.0 um
the same, cut pitch 0.114 um,    grid-m7-cut     2.64%       3.09%       none
own M7 straps over each SRAM
the same, M7 0.288 um every      grid-m7-dense   2.54%       2.79%       none
2.32 um
===============================  ==============  ==========  ==========  ======================

Where the drop stayed high it lay at the SRAMs in the south-west, farthest
from their net's bumps, until the M8 mesh and the SRAMs' own M7 straps came
in. The last miss was a clock buffer in the first channel (21.6 mV at
(29.2, 14.0)), at the far end of a rail from its stack. Halving the M7 pitch
brought every rail point within 2.32 um of a stack.

The last grid (run grid-m7-dense) passed every check of a whole sign-off run
on that layout but record (the run had no row of its own), with setup
+33.4 ps and hold +11.1 ps, 38,080 cells and 54.6% utilization. M7 supply
straps cover 12% of M7 over the logic.

Not checked: the deck ran on 40 of the die's 198 windows, as the sign-off
command chooses. The drop rests on the SRAMs' Liberty and the fixed 3 mW, so
it is an estimate.

Rails stacked to M9
-------------------

The grids above still carry supply straps on M7, which the layers target keeps
for signals. The grid recorded here has no strap between M3 and M7: the only
supply metal there is the stacks and their pads. The rails on M1 and M2 and the
M4 supply stripes of the SRAMs rise straight to M9, which runs across them, and
M8, which runs along them, is laid over every third rail line, each strap over a
rail of its own net, so that the stacks of the two rails between two straps
pass beside them. These runs took the sources of commit cbb2d8a (RTL of 9df3b4f) to GDS and were
judged by the sign-off command's grid, routing, drc, ir, electrical and slack
checks, with the bump feed points regenerated from each layout and each SRAM at
5.9 mW as before.

The grid generator gives no stack to a rail that lies under an M8 strap of its
own net. With the M8 straps in its definition the whole core was left as one
channel:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 42.9210) - (172.7460, 107.1990) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The generator therefore builds the rails, M9 and the stacks, the M8 straps are
drawn after it by the power grid script, which takes out the stacks that a
strap would touch and the top cuts of those wholly under a strap of their own
net, and a second pass of the generator over the existing wires adds the
arrays between M8 and M9. Two faults of that script were found on the way. A
half strap of M8 on the VSS rail at the south edge took that rail's stacks
with it, and the grid check cut off 574 pins of the first row (``fail
connected/VSS: 574 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_159/VSS,
...``). The rail needs no strap, because its stacks reach M9 like the others.
SRAM pads that a strap of their own net only partly covered left 330 router
markers on M8 (78 Metal Spacing, 252 Min Step), and these stacks are now taken
out as well.

=========================================  ====================  ========  ========  ============  ========  ========
grid                                       run                   drop VDD  drop VSS  beyond stock  setup     hold
=========================================  ====================  ========  ========  ============  ========  ========
M7 straps every 2.32 um (the grid above)   signoff-2             2.54%     2.79%     none          +33.4 ps  +11.1 ps
M9 1.2 um every 2.32 um, M8 0.36 um        grid-m9-stack         3.64%     3.70%     none          +28.3 ps  +11.2 ps
M9 0.6 um every 1.16 um, M8 0.40 um        grid-m9-half-step     3.01%     3.47%     none          +31.9 ps  +11.8 ps
the same, M8 widened between stacks,       grid-m8-widened       2.43%     2.89%     13 M8.S.4     +30.9 ps  +10.8 ps
M9 0.64 um
the same, M9 0.66 um, widening kept        grid-m8-widened-edge  2.40%     2.85%     none          +25.3 ps  +11.7 ps
whole at the north edge
the same, widening also over the stacks    grid-m8-widened-own   2.33%     2.80%     none          +25.3 ps  +11.7 ps
of the strap's own net
=========================================  ====================  ========  ========  ============  ========  ========

Beyond stock counts the deck's markers in rules that stock blocks do not break.
Slack is the sign-off command's, at the slow corner for setup and the fast one
for hold, and the rows of these runs in runs.csv give the same figures. The
flow's own timing at its final stage gave 0.9 to 4.0 ps less setup slack on the
same layouts (+24.5, +27.9, +30.0, +22.1 and +22.2 ps from the second row on).
The first grid lost at the SRAMs, most at the narrow
u_rec_dct (25.5 mV on VDD). It had a single VDD strap of M9 over that macro and
32 stacks from its VDD stripes, against 165 to the M7 straps of the grid
above. Each SRAM draws about 8.4 mA, and a stack from M4 to M9 has about
20 ohm of cuts, 11.8 ohm of that in its single V5 cut, so each of those stacks
dropped some 5 mV by that count. Halving the M9 step doubled the stacks of
every macro (u_rec_dct has 96 on VDD and 99 on VSS in the last grid) and
brought u_rec_dct to 21.1 mV.

The worst point then moved to u_inbuf0 on VSS (24.3 mV), the macro farthest
from the VSS bumps, where the current crosses the die in M8. Straps of 0.40 um
on 1.62 um for each net give M8 about 1.6 ohm per square and net, against
1.2 ohm for the 2 um straps on 6 um of the grid above. Between the stacks each
strap now widens to 0.77 um, within 40 nm of its neighbours, in pieces under
1.8 um long so that the wide-metal spacing of 0.5 um never applies. The
widened pieces at the north edge were first cut at the core edge, which left
edges of 70 nm beside the pads of the top rail and broke M8.S.4 13 times
(``fail rule/M8.S.4: 13 of 'Min. spacing between two M8' edges, when one of the
edges is >= 60 nm and < 80 nm : 60nm' at (138.82, 107.16)``). They now run
whole, past the core edge and inside the die. The last step stopped notching
the widened pieces at the stacks that lie wholly under the strap of their own
net, which halves the notches over the logic.

The last grid (run grid-m8-widened-own) passes the grid, routing, drc, ir,
electrical and slack checks:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD  2.326 % (at most 3), 16.3 mV at u_rec_dct.u_macro (72.166, 21.168)
   drop/VSS  2.7997 % (at most 3), 19.6 mV at u_inbuf0.u_macro (10.52, 20.784)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

Its VSS drop equals that of the grid with M7 straps within 0.1 mV, and its VDD
drop is 1.5 mV lower. Setup slack came out 8 ps lower than in the sign-off run
of the grid above on the same RTL (+25.3 against +33.4 ps, runs
grid-m8-widened-own and signoff-2) and hold 0.6 ps higher, with 38,341 cells,
5,728 um2 and a global route with no overflow (the first routes were short of
258 tracks, against 228). Supply straps cover 0% of M7 as the floorplan check
measures it, and the longest piece of supply metal on M3 to M7 is a stack pad
of 0.40 um.

These figures set the limits of the grid. An M8 strap can be at most 0.42 um
wide on its rail line, because the pads of the rails on either side lie
0.27 um from its centre and need 40 nm. The straps take out 1,822 of the 4,389
SRAM stacks (u_inbuf0 keeps 231 on VSS, against 385 in the grid above), and
949 of the rest land on a strap of their own net. Every rail point is within
1.16 um of a stack of its own net (2.32 um in the grid above), through 21,973
stacks of about 46 ohm each. The single V5 cut of a stack
(11.8 ohm) is the largest single resistance between an SRAM stripe and M9.

Not checked: the deck ran on 40 of the die's 198 windows, as in every run of
this record, and the bump feed points now fall on more and narrower M9 straps
under each 16 um pad (20 a net against 5), which is where the pads lie but is
a different model from that of the grid above. The drop rests on the SRAMs'
Liberty and the fixed 3 mW, so it is an estimate. The whole sign-off, the
equivalence proof and the project's own checks were not run on this layout.
