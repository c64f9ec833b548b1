Power grid over the macro row
=============================

The grid has rails on M1 and M2 and a mesh on M8 and M9, with the rails joined
to M9 by via stacks. These floorplan runs were made on the netlist of the first
placement and changed only the M8 and M9 settings.

M8 straps across the rails
--------------------------

With M8 straps 1.6 um wide and 1.0 um apart at a 12.96 um pitch, the grid
generator stopped at the floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 51.5610) - (173.1240, 58.5990) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 64.5210) - (173.1240, 71.5590) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails. Every rail under a wide M8 strap of the other
net cannot be stacked through it to M9, so those rails were left without a
connection (21 bands). Straps of 0.12 um midway between two rails still left
44 bands of VSS rails unconnected, because the via pads beside the strap did
not keep the spacing. At 0.08 um the pads clear the strap, and the grid was
built with no channel left.

=========================  ===========  ==================
M8 strap                   bands left   result
=========================  ===========  ==================
1.6 um, 12.96 um pitch     21           stopped (PDN-0179)
0.12 um, 5.4 um pitch      44, VSS      stopped (PDN-0179)
0.08 um, 5.4 um pitch      0            built
=========================  ===========  ==================

M9 pitch
--------

At a third of the channel step (12.40 um) the pairs are centred in the
channels, but the VSS strap of the pair nearest u_rec_idtx falls over
u_inbuf1, and the generator added a strap of its own to reach the SRAM's VSS
stripes:

.. code-block:: text

   [INFO PDN-0250] Adding a strap for VSS of u_rec_idtx.u_macro.

That strap runs up into the logic and has a pin on the south edge. At a
quarter of the step (9.28 um) every macro, the 8.36 um wide ones included,
has a whole pair above it and no strap is added. The quarter was kept.

Not checked here: the DRC deck on the grid's vias and the static drop, which
come with the routed layout.
