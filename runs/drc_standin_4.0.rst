DRC stand-in for release 4.0
============================

The DRC stand-in (``make drc-standin``) runs the flow's KLayout deck on the
windows that no draw of sign-off reached and fails on any marker outside its
list of rules and places (Own sign-off checks chapter, Stand-in). Sign-off's
draws see each fakeram macro as an empty cell, so only the stand-in, which
draws the macros' LEF pins and stripes, checks the wires at an SRAM against
them, and 29 of the 45 windows that no draw reached on 3.1 lie in the SRAM
row.

Cause
-----

The list allowed M4.S.2, M4.S.3, M4.S.4, V4.M5.AUX.2 and V6.M7.AUX.2 at
"macros", which held when the marker's centre lay over an SRAM. A routed M4
wire drawn past an SRAM pin toward the macro's own M4 supply stripe gives an
M4.S.2 marker centred over the macro, so the stand-in passed it, and the fault
would have reached the merged GDS with every check green. The places had been
fitted to this layout's own markers, and M8.S.7 and M8.S.8 had been widened to
"anywhere" after a first list refused 54 of them.

Fix
---

``scripts/drc_standin.py`` now reads the DEF that the GDS was streamed from
and judges a marker by the owners of the shapes of its rule's layers within 2
nm of it. "macros" holds when every such shape is a pin or supply stripe of a
macro's LEF, placed as the DEF places the macro, and the new place "grid" when
every such shape is a wire of the DEF's special nets or a via that only they
place. Any other wire of the top cell counts as a routed wire. A shape whose
part at the marker lies inside a macro's LEF shapes is not counted, because
the router ends an M4 wire on an SRAM pin at the pin's centre with half a
width of extension, so the wire's end lies on the pin's inner edge and adds no
edge of its own. A wire that reaches past the pin is counted, and its marker
is refused.

The shape judgement found what the markers lie on, and the list now follows
it. Each entry at macros, grid or anywhere gives its evidence from the fakeram
LEFs, the tech LEF or the grid in the 3.1 DEF (``flow/drc_standin_rules.toml``).

Counts are of run standin40-3.1. "LEF" and "grid" count the markers whose
shapes are the macros' LEF shapes alone or the grid's alone.

=============  ============  ============  =======  =====  ======  ==============================================
rule           place before  place now     markers  LEF    grid    the shapes at the markers
=============  ============  ============  =======  =====  ======  ==============================================
M4.S.2         macros        macros        148      148            fakeram pins 24 nm from the end of a stripe
M4.S.3         vias, macros  vias, macros  277      271    3       the same pins tip to tip with the stripe, and
                                                                   6 via pads
M4.S.4         vias, macros  vias          4               2       via pads, 2 of them the grid's
M4.S.5         anywhere      anywhere      56                      router's wires and vias, grid via pads
M5.S.5         anywhere      anywhere      16                      router's wires and vias
M8.S.3         anywhere      grid          15,328          15,328  ends of the grid's fill shapes and segments
M8.S.6         anywhere      grid          10,404          10,404  the grid's widened strap segments
M8.S.7         anywhere      grid          770             770     segment ends, straps that the clip cuts
M8.S.8         anywhere      grid          122             122     the grid's straps and long segments
M8.W.2         anywhere      grid          7,754           7,754   the grid's fill shapes, 40 nm wide
V2.M3.AUX.2    vias          grid          8,814           8,814   V2 of the grid's VIA23_1_2 stacks
V4.M5.AUX.2    macros        grid          2,987           2,987   inner V4 of the grid's stacks on the stripes
V5.M6.AUX.2    anywhere      anywhere      7,050                   every V5, 1,129 of them the router's
V6.M7.AUX.2    macros        grid          2,987           2,987   inner V6 of the grid's stacks over the macros
V7.M8.AUX.2    anywhere      grid          14,814          14,814  every V7, all in grid vias
=============  ============  ============  =======  =====  ======  ==============================================

The judgement also found three things away from the macros. V2.M3.AUX.2 was
listed as the router's M2 to M3 via, but every one of its markers is a V2 cut
of the grid's stacks from the M2 rails, whose M3 pads (132 and 142 nm)
overhang the 18 nm cuts, and none of the router's 10,084 VIA23 cuts in the 58
windows was marked. M4.S.4 had no marker on a macro. The deck's V5.M6.AUX.2
line compares the cut with M6 across the horizontal direction, as it does for
the vertical M5 and M7, although M6 runs horizontally. It therefore marks
every V5 of the layout and stays anywhere, with that as its evidence. M4.S.5
and M5.S.5 stay anywhere because a gap under 24 nm also marks M4.S.1 or
M5.S.1, which are not listed.

The plant of ``make drc-standin-fault`` now also adds to the DEF a segment of
a routed net's M4 that runs past an SRAM pin to 12 nm from the macro's stripe,
streams the DEF again and runs the stand-in on the pin's window beside the two
M2 windows.

Runs
----

The 3.1 GDS and DEF are those of the clean release 3.1 build (SHA-256
beginning ``7c9bc9933f2b`` and ``6276544a1ce4``), the windows the 58 of run
drc-standin-3.1 (the 54 that no draw of 3.0 covered and the 4 that the
stepping changed). Each run used 4 threads, one deck run a window. The runs
on the full lists called ``scripts/drc_standin.py`` with the arguments that
``DRC_STANDIN_RUN`` gives it and the window list written out, because the
folders of the 3.1 draws, from which ``make drc-undrawn`` writes the list,
were not in this build; so these reports hold no sign-off columns.

=======================  ===============================================  ===========================================
run                      command                                          result
=======================  ===============================================  ===========================================
standin31-repeat         the stand-in before this change on the 58        pass: 73,027 markers, 0 refused, 1,186 s
                         windows                                          of deck time
standin40-3.1            the stand-in judged by shape on the 58 windows   pass: 73,027 markers, 0 refused, 1,218 s
                                                                          of deck time, 5 min 54 s
standin40-drawn-3.1      the same on the 11 windows of                    pass: 19,960 markers, 0 refused, 461 s of
                         ``DRC_DRAWN_WINDOWS``, which draws judged clean  deck time
standin40-fault-3.1      ``make drc-standin-fault THREADS=4`` with        caught: M4.S.2 refused in 1,0 for the
                         ``DRC_STANDIN_GDS`` the 3.1 GDS                  routed wire, M2.S.1 in 6,1 and 17,5,
                                                                          51.7 s
standin31-fault-pin      the stand-in before this change on window 1,0    pass: 1,005 markers, 0 refused
                         of the planted GDS
standin40-list-m4grid    window 1,0 of the 3.1 GDS with M4.S.2 held to    FAIL: 18 M4.S.2 markers refused, shapes of
                         the grid                                         macro LEF
standin40-list-v4macros  window 1,0 with V4.M5.AUX.2 held to macros, as   FAIL: 128 V4.M5.AUX.2 markers refused,
                         before                                           shapes of grid via and grid wire
=======================  ===============================================  ===========================================

Run standin40-3.1 reported:

.. code-block:: text

   drc_standin: macros drawn as their LEF pins: fakeram7_256x32, fakeram_256x64; obstructions of a whole macro, not drawn: M1, M2, M3, M4; cells left without layout: none
   drc_standin: .../txd.def: grid wires on 6 layers, 62 vias that only the special nets place, 7 macros placed as in the GDS
   drc_standin: markers on macro shapes alone with a routed wire or via inside a macro's shape at them, not counted: M4.S.2 69, M4.S.3 68
   drc_standin: pass, 73027 markers in 58 windows, all of allowed rules and places

So 69 of the 148 M4.S.2 markers and 68 of the 271 M4.S.3 markers on macro
shapes have a routed wire that ends on the pin's inner edge. Had every shape
that touches a marker been counted, those 137 markers would have been refused
on the clean layout.

Planted pin fault
-----------------

Run standin40-fault-3.1 printed:

.. code-block:: text

   drc_macro_pin: window 1,0: u_inbuf0.u_macro pin rd_out[0] (net _06796_) at (18.856, 0.048; 18.880, 0.072) um, stripe from x 2.208 to 18.832 um, 24 nm away; M4 wire of the net drawn from x 18.868 to 18.856 um, its end 12 nm from the stripe, marker centre (18.838, 0.060) um over the macro
   drc_standin: refused: window 6,1 M2.S.1 at (62.129, 15.750; 62.359, 15.760) um, a rule outside the list
   drc_standin: refused: window 17,5 M2.S.1 at (168.871, 54.549; 169.102, 54.559) um, a rule outside the list
   drc_standin: refused: window 1,0 M4.S.2 at (18.844, 0.048; 18.844, 0.072) um, allowed only on a macro's own shapes; shapes of routed wire
   drc_standin: FAIL, 3 markers outside the allowed rules and places: M2.S.1 2, M4.S.2 1
   drc-standin-fault: caught in 6,1 17,5 1,0

The GDS streamed from the planted DEF differs from the 3.1 GDS only on M4,
in the piece from x 18.844 to 18.856 um at y 0.048 to 0.072 um (an XOR of
every layer). On window 1,0 of that GDS the stand-in before this change
passed with 1,005 markers, as on the unplanted GDS, because the wire's marker
replaced the pin's and its centre lay over ``u_inbuf0``.

Not run and open
----------------

- The 4.0 layout was not available. The evidence of the grid entries is the
  geometry of the 3.1 grid, which the 4.0 layout redoes, so it must be
  measured again on the 4.0 DEF. The judgement itself reads the DEF and the
  LEFs of the build and needs no change, but ``DRC_DIE`` and
  ``DRC_FAULT_WINDOWS`` are those of the 3.x die and must be set for 4.0 (the
  pin plant chooses its own window).
- ``make drc-standin`` and ``make drc-standin-drawn`` were not run through
  make, and no run set the stand-in beside sign-off's draws of 3.1.
- A fault that breaks only M4.S.5, M5.S.5 or V5.M6.AUX.2 still passes
  anywhere, and one that breaks only M9.S.8 passes on a cut.
- The deck's V5.M6.AUX.2 line marks every V5, so it checks nothing on V5 in
  the stand-in or in sign-off's draws.
- Narrow M2 or M3 wires too close along their length are still marked by no
  rule of the deck.
