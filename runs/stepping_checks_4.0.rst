Stepping checks for 4.0
=======================

A metal-only stepping of the fourth base layers must keep every mask below M2
and from V3 up, and must not leave a wire that breaks a spacing rule. Two gaps
stood in the checks of release 3.1 (design review, H40 and H41). The layer
comparison allowed M1 to change, with M1 to M3, V1 and V2 in its list, while
sign-off's [frozen] table held only M4 to M9 and V3 to V8, so an M1 jog left
by the router would have passed both. And the kit's DRC deck marks no narrow
M2 or M3 wire that runs too close along another, which is the very wire that
a stepping adds, so only the router's marker count of its own last run stood
in for spacing.

The fix holds M1 in the layer comparison (``make metal-compare`` and ``make
trial-layers``), where it may change only inside a cell pin under a new V1,
and adds the router's rule check over the whole final DEF (``make route-drc``
and ``make trial-route-drc``). Two planted faults show each check failing
(``make check-layout-plants`` and ``make trial-layout-plants``). The Checks
chapter describes all three.

Runs
----

The release 3.1 files were copies of the final and base files of run
release-3.1-clean: the 3.1 DEF and GDS (SHA-256 beginning ``6276544a1ce4``
and ``7c9bc9933f2b``) and the rebuilt 3.0 base (``a30ba262376b`` and
``aa0ac305a3b5``, held to ``flow/eco/base_3.0.sha256``). The trial is the
present trial patch (version 0x30 to 0xCF) applied to that 3.0 base, since
the 4.0 layout is not built yet. Every run used at most 3 threads.

======================  ==================================================  ===========================================
run                     command                                             result
======================  ==================================================  ===========================================
stepping-checks-3.1     ``make -o build/txd/final/txd.def -o                pass and pass, both plants caught, in
                        build/txd/final/txd.gds -o build/base-3.0/checked   3 min 26 s
                        route-drc metal-compare check-layout-plants`` at
                        commit 11a04b6
stepping-checks-trial   ``make STEP_BASE=build/base-3.0/build/txd           trial DEF ``35316cc67a24``; pass and pass,
                        STEP_BUILD=build/trial STEP_THREADS=3 trial-layers  both plants caught, in 3 min 29 s (the
                        trial-route-drc trial-layout-plants`` at commit     metal-only stage had run before)
                        11a04b6
jog-before              ``scripts/gds_layers.py`` of commit 2dbf95a with    pass: M1 0.0029 um2 added, allowed
                        ``--allowed M1,M2,M3,V1,V2`` on the GDS of the M1
                        jog plant of stepping-checks-3.1
route-drc-rules         ``make route-drc`` and ``make trial-route-drc`` at  pass, 0 violations in both
                        commit d1ba57f, with one rule for each layout
======================  ==================================================  ===========================================

M1 of release 3.1
-----------------

In the DEF, no M1 wire of 3.1 differs from 3.0. ``scripts/eco_compare.py``
gives layer lines for M2 and M3 only, and V1 vias (``VIA12``) 29 added and 24
removed by place. In the GDS, each such via carries an M1 pad, and the new
comparison read every pad and the M1 mask drawn flat:

.. code-block:: text

   gds_layers: vias on M1 M2 V1: changed, 139085 in all, 29 added, 24 removed
   gds_layers: M1 under V1: 53 vias added or removed, 53 of them with their M1 inside a cell pin
   gds_layers: 19/0 M1 mask, drawn flat with cells and vias: 0.0000 um2 differ
   gds_layers: 19/0 M1: equal, 0.0000 um2 differ (0.0000 added, 0.0000 removed)
   gds_layers: pass (every base layer equal; changes only on M2,M3,V1,V2; M1 only inside cell pins)

A one-off reading of both DEFs placed the 65 vias that the changed nets
gained or lost (several share a place) in the pins of the cells that they
connect, all between x 131.3 and 140.6 um and y 78.9 and 86.4 um: the spares
of group 2 of ``u_select`` and group 0 of ``u_regs``, the AO32 ``_56980_``
and the OR3 ``_56979_`` of read_value[3], count_clear[4]'s inverter
``_41165_`` and NOR2 ``_41166_``, and the tie cells and buffer of version bit
0. None lay outside a pin. The M1 mask of 3.1 is therefore release 3.0's, and
M1 changes only inside cell pins under new V1 vias. For this reason M1 is
held to the pins rather than added to the [frozen] layers, which would count
every new V1 via as a change of M1. The trial stepping gave 30 vias, all
inside pins, and an M1 mask equal to the base's.

Router's rule check
-------------------

Both final DEFs passed, each in under 2 s of checking on 2 threads:

.. code-block:: text

   route_drc: pass, 0 violations in txd.def

The layout tool also warned, without a marker, that three pairs of SRAM
macros abut with pins or obstructions too near, the first being
``u_inbuf1.u_macro`` and ``u_rec_idtx.u_macro``. This belongs to the base
layers of 3.0 and was not followed further.

Planted faults
--------------

``tests/faults/stepping_wires.py`` planted on 3.1:

.. code-block:: text

   stepping_wires: M1 jog of 0.144 um on scan_chain_6_u_select.spare_flop_4 from its VIA12 at (142.965, 86.355) um, with a VIA12 at (143.109, 86.355) um
   check-layout-plants: caught, gds_layers: M1 changed outside the cell pins under new V1, 0.0018 um2 in 2 shapes, one at (142.992, 86.355)
   gds_layers: M1 of a via added at (143.109, 86.355) lies outside every cell pin
   stepping_wires: M2 wire of eco_proto_seen from (135.061, 86.057) to (135.461, 86.057) um, 10 nm beside the M2 wire of scan_chain_6_u_select.spare_flop_4 from (131.445, 86.085) to (139.077, 86.085) um
   check-layout-plants: caught, route_drc: Metal Spacing on M2 (135.0520, 86.0660) - (135.4700, 86.0760), net:eco_proto_seen net:scan_chain_6_u_select.spare_flop_4

The close pair also gave a marker for the wire off its track. A first form of
the plant put the wire on the other side, where it also shorted a VDD follow
rail, so the plant now takes a side that is clear of other nets' M2. On the
trial the same plants were caught at version bit 0's tie net:

.. code-block:: text

   trial-layout-plants: caught, gds_layers: M1 changed outside the cell pins under new V1, 0.0022 um2 in 2 shapes, one at (135.717, 78.921)
   trial-layout-plants: caught, route_drc: Metal Spacing on M2 (132.3720, 81.0620) - (132.6060, 81.0720), net:u_regs.g_version\[0\].u_tie.high net:u_regs.g_version\[4\].u_tie.low

Before and after
----------------

======================================  =====================================  =====================================
item                                    before                                 after
======================================  =====================================  =====================================
layers that the stepping may change     M1, M2, M3, V1, V2                     M2, M3, V1, V2; M1 only inside cell
                                                                               pins under new V1 vias
M1 line of release 3.1                  none given                             M1 mask 0.0000 um2 apart, 53 of 53
                                                                               pads in pins
M1 jog plant on 3.1                     pass                                   FAIL, caught
spacing of the final DEF                the router's markers of its own last   the router's rule check over the
                                        run, read by a pattern                 whole DEF, 0 violations on 3.1
10 nm M2 pair on a changed net          unmarked (the deck leaves out a bar    FAIL, Metal Spacing on M2
                                        of 18 nm, Checks chapter, Stand-in)
======================================  =====================================  =====================================

Not run
-------

No sign-off run was made. [frozen] with M1 in its layers was not tried, and
its count of V1 vias as M1 changes rests on its help. The whole ``make
release`` and ``make trial`` were not run; of the trial, only the metal-only
stage, the GDS, the layer comparison, the rule check and the plants ran,
without its fan-out timing, clock margin, RTL copy or sign-off, and on the
3.0 base, not on the 4.0 layout. ``make check-eco-plants`` was not run. No
M3 pair was planted. The rule check is the router's reading of the
technology LEF, not the foundry deck.
