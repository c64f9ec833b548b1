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

===============================  ==========  ==========  ======================
grid                             drop VDD    drop VSS    deck, beyond stock
===============================  ==========  ==========  ======================
M8 0.08 um between rails         14.05%      15.18%      2,909 markers
M8 1.6 um over macros only       5.24%       7.24%       none
M7 0.544 um under M9, M8 2.0 um  3.22%       3.29%       1,478 V6.S.1-2-3
at 6.0 um, M9 2.0 um
the same, cut pitch 0.114 um,    2.64%       3.09%       none
own M7 straps over each SRAM
the same, M7 0.288 um every      2.54%       2.79%       none
2.32 um
===============================  ==========  ==========  ======================

Where the drop stayed high it lay at the SRAMs in the south-west, farthest
from their net's bumps, until the M8 mesh and the SRAMs' own M7 straps came
in. The last miss was a clock buffer in the first channel (21.6 mV at
(29.2, 14.0)), at the far end of a rail from its stack. Halving the M7 pitch
brought every rail point within 2.32 um of a stack.

The last grid passed every check of a whole sign-off run on that layout but
record (the run had no row of its own), with setup +33.4 ps and hold
+11.1 ps, 38,080 cells and 54.6% utilization. M7 supply straps cover 12% of M7
over the logic.

Not checked: the deck ran on 40 of the die's 198 windows, as the sign-off
command chooses. The drop rests on the SRAMs' Liberty and the fixed 3 mW, so
it is an estimate.
