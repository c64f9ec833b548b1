Supply at the west end of the macro row
=======================================

Release 4.0 allowed 28 placements of the block on the chip's bump array, but
not MY and R180 with the array on the block's corner (``my``, ``my_vss``,
``r180``, ``r180_vss``), which release 3.1 had allowed. Their drop was 2.92
to 2.95% at u_inbuf0, the SRAM at the west end of the macro row (x 2.16 to
18.88 um, y 0 to 42 um), over the 2.7% bar. Release 4.1 is a metal-only
stepping of the 4.0 routed database, and ``flow/eco_supply.tcl`` adds the
supply metal that brings these placements back within the bar. ``make
ir-phases`` now holds a required list: the 28 placements of release 3.1 and
the four that release 4.0 added, all 32, each within 2.7% on the grade.

Required placements
-------------------

A placement leaves the required list only when ``IR_EXCLUDED`` names it, and
the run then fails unless its drop is over the bar. With no placement
excluded, the table of run drop-4.0-required (``make ir-table`` over the 64
runs of run release-4.0-clean) fails on the four:

.. code-block:: text

   over the bar of 2.7 %: my my_vss r180 r180_vss
   required over the bar: my my_vss r180 r180_vss
   required but over the bar: my VSS 2.945 % (bar 2.7 %)
   required but over the bar: my_vss VDD 2.918 % (bar 2.7 %)
   required but over the bar: r180 VDD 2.918 % (bar 2.7 %)
   required but over the bar: r180_vss VSS 2.945 % (bar 2.7 %)
   ir_phases: FAIL, 0 placements without figures, 4 failures against the bar and the lists
   ir-phases: FAIL in txd_1200

Naming 4.0's four in ``IR_EXCLUDED`` gave a pass on the same runs, and naming
``r0`` as well failed with ``excluded but within the bar: r0``.

Cause
-----

In MY the bumps over the block lie at x 34.84, 84.84 and 134.84 um of the
block, against 25, 75 and 125 um in R0. With VDD at (25, 25) of the array the
nearest VSS bump to u_inbuf0 is at (34.84, 75) um, so the SRAM's 7.2 mA
(5.07 mW) comes down 50 um and across 25 um of grid. The VSS files of run
release-4.0-clean (placement ``my``) show the drop building up on the way.
Cell pins near that bump are at 4.3 mV, those over u_inbuf0 at y 40 to 50 um
at 16.3 mV, and the SRAM's pins at 20.6 mV. The M9 VSS straps west of x 45 um
carry 9.7 mA south across y 50 um. The ``my_vss`` and ``r180`` placements are
the same case on VDD.

Exploratory runs of the open solver (OpenROAD ``analyze_power_grid``) on the
4.0 DEF with the run's instance powers and feed points repeat its 20.6 mV,
and with one layer's resistance scaled they give the share of each part of
the path (run drop-4.1-probe, not a sign-off figure):

==============================  ====================
layer changed                   u_inbuf0, VSS (mV)
==============================  ====================
none                            20.6
M9 at 0.8 of its resistance     18.4
M8 at 0.8                       19.1
V4 to V7 at 0.5                 19.9
M4 at 0.5                       19.7
==============================  ====================

M9 is the only layer that carries supply north to south, and it gains most.
M8 over u_inbuf0 is already full: its straps of 0.40 um are widened to
0.77 um pieces at a 0.81 um pitch, 95% of the layer. The M9 straps are
0.66 um wide at a 1.16 um pitch, so 0.5 um gaps are left between them. The
tech LEF asks 0.5 um beside a wire 0.5 um wide or more only over a parallel
run of 1.8 um, and a piece narrower than 0.5 um and shorter than 1.8 um needs
40 nm. M7 and below are not touched.

Attempts
--------

Each attempt was laid out on the 4.0 database (``read_db``, the script,
``write_db`` and ``write_def``), streamed by ``scripts/gds_merge.py`` as
``flow/backend.mk`` does, and judged by sign-off's ir check with the command
of ``make ir-phases`` on the grade.

1. Run drop-4.1-a1: a piece of 0.42 x 1.50 um in every gap between two
   straps, of the net of the strap west of it, joining each pair of that
   net's M8 straps, with 3 x 3 cut arrays in the halves of the straps that
   face each other (7,906 pieces). The four placements passed, but the DRC
   stand-in refused 15,812 M9.S.6 markers, two at each piece, and 1,340
   M9.S.7. The deck counts the 0.42 um end of a piece as next to the 40 nm
   gap along its side, and the 120 nm gaps between the pieces of a gap join
   those markers into one shape the length of the window, which any cut of a
   window makes a marker.
2. Run drop-4.1-a2: each end of a piece narrows in two steps of 50 nm, so
   that every edge near other M9 is under 60 nm or over 1 um long, and the
   pieces of a gap lie 1.45 um apart. A piece of 0.42 x 1.794 um then spans
   two M8 straps whole, with 18 cuts at each end at a 98 nm pitch, and the
   gaps of a net take the pairs of M8 straps in turn (3,954 pieces). The deck
   found only the grid's own M9.S.8, but the current now zigzags between
   gaps on M8, and ``my`` stayed over the bar.
3. Run drop-4.1-a3: the pieces of attempt 2, and the die's margins, which
   the grid leaves empty. The outer VSS straps widened to 1.92 um, a VDD
   strap of 0.49 um ran 120 nm beside each at the die edge, and every M8
   strap runs on to the die edges, with cut arrays where they cross new M9
   of their own net. The router's rule check over the final DEF refused it
   with four M9 spacing violations, because the tech LEF asks 1 um beside M9
   of 1 um and wider over a run of 1.8 um, both from the margin strap and
   from the first VDD strap 0.5 um away.
4. Run drop-4.1-a3b, the chosen metal: attempt 3 with margins that keep that
   spacing. Each outer VSS strap widens to 0.99 um, and a second VSS strap
   0.99 um wide runs 0.5 um beyond it at the die edge. VDD gets no margin
   strap.

Drop in % of the supply at 1,200 MHz, VDD / VSS, worst net in bold:

===========  =================  =================  =================  =================  =================
placement    4.0                attempt 1          attempt 2          attempt 3          chosen (3b)
===========  =================  =================  =================  =================  =================
my           2.141 / **2.945**  1.899 / **2.511**  2.016 / **2.728**  2.016 / **2.630**  2.016 / **2.663**
my_vss       **2.918** / 2.169  **2.471** / 1.951  **2.692** / 2.059  **2.664** / 2.058  **2.692** / 2.058
r180         **2.918** / 2.169  **2.471** / 1.951  not run            **2.664** / 2.058  not run
r180_vss     2.141 / **2.945**  1.899 / **2.511**  not run            2.016 / **2.630**  not run
r0           2.223 / **2.535**  1.971 / **2.166**  not run            2.094 / **2.266**  2.095 / **2.286**
r0_vss       **2.581** / 2.246  **2.178** / 2.011  not run            **2.348** / 2.125  **2.378** / 2.125
mx           **2.581** / 2.246  **2.178** / 2.011  not run            **2.348** / 2.125  **2.378** / 2.125
===========  =================  =================  =================  =================  =================

``r180`` and ``r180_vss`` give the figures of ``my_vss`` and ``my`` on every
layout, because a flip north to south on the 100 um die swaps the phase of
the array.

Run drop-4.1-a3 went on to all 32 placements of the grade. Every one was
within the bar, and none higher than on 4.0 on either net, the worst 2.664%.
On the chosen layout only the five placements of the last column were run.
Its worst, 2.692% on VDD at ``my_vss``, is 0.008 points under the bar, and
equals attempt 2's, since VDD gained nothing at the margins. ``make
ir-table`` could not judge these runs, because the test layouts lay outside
the checkout and sign-off lists only the project's own files among the
inputs of a run, so the table found no run that read the layout. The figures
above were read from the runs' reports, each with the feed points of its
feed file.

The chosen metal
----------------

``flow/eco_supply.tcl`` of commit 0a7194f is sourced in a layout session on
the routed database. It stops if a signal wire or via reaches M8 or M9, if the straps
or the M8 pitch are not the grid's, if any M9, or a V8 cut within 57 nm, lies
in a gap or a margin, or if it has run on the database before. The pieces
and the margin shapes carry no DEF shape type, so ``scripts/bump_sources.py``
still takes the feed points from the straps alone (the feed files of all
32 placements of attempt 3 and the five of the chosen layout equal those of
4.0). On the 4.0 database it prints:

.. code-block:: text

   supply: M9 VDD 1977 pieces of 0.420 x 1.794 um, 1430.32 um2, 0 places without room for both arrays
   supply: M9 VDD 0 straps in the margins, 0.00 um2
   supply: M8 VDD 120 straps carried to the die edges, 103.68 um2
   supply: V8 VDD 8092 arrays, 70822 cuts, 113.315 um2 (1x2 3954, 2x2 41, 2x3 93, 2x4 234, 4x4 3770)
   supply: M9 VSS 1977 pieces of 0.420 x 1.794 um, 1430.32 um2, 0 places without room for both arrays
   supply: M9 VSS 4 straps in the margins, 258.14 um2
   supply: M8 VSS 120 straps carried to the die edges, 103.68 um2
   supply: V8 VSS 8317 arrays, 78032 cuts, 124.851 um2 (1x2 3954, 2x2 36, 2x3 98, 2x4 204, 4x10 120, 4x4 3785, 4x5 120)
   supply: nothing added on M7 or below

The router's rule check (``flow/route_drc.tcl``) over the chosen layout's
final DEF passes with 0 violations. On attempt 3, ``scripts/gds_layers.py``
against the 4.0 GDS found every base layer and M1 to M7 equal, M8, M9 and V8
alone changed, and failed on the new via cells of the arrays, which it did
not then accept.

DRC
---

The DRC stand-in (``scripts/drc_standin.py`` and ``flow/drc_standin_rules.toml``
of commit a4956c2) ran the flow's deck on all 160 windows of the GDS of
attempt 3, and an earlier copy of it on those of attempt 1. On
attempt 3 no marker of M8, V8 or M9 lies in a window but those of the grid's
own rules (M8.S.3, M8.S.6, M8.S.7, M8.S.8, M8.W.2 and M9.S.8), and none is
refused. The chosen layout differs from it only at the margins, and its 20
windows at the west and east edges (columns 0 and 15) gave the same. Markers of other M9 rules and of V8.W.1 occur only where a window's
clip cuts a piece, in the 2 um halo, as the grid's M8 does. The stand-in
still fails on 3,906 markers of M4.S.3, M4.S.4, M4.S.5 and M5.S.5 at routed
wires, the same count on attempt 1 (138 of them in the 20 edge windows).
Those layers are equal to 4.0's, so the markers are the base's.

Limits
------

The margin left is very small, 0.008 points on VDD. Three things hold it there.
The deck's spacing rules by edge length keep the pieces of a gap 1.45 um
apart, so each gap joins only every other pair of M8 straps. The M9 straps
are pins of the abstract and set the bump landings, so the pieces cannot
widen them. And u_inbuf0 stands at the west end of the row, where the 159.84
um die puts the nearest bump column of a mirrored copy 8 to 25 um east of it,
with only 1.87 um of margin beyond the outer strap, where the tech LEF's
1 um spacing beside wide M9 leaves no room for a VDD strap. For the next
base layers the row or the die should be placed so that a bump column lies over
u_inbuf0 in MY and R180 as it does in R0, the M8 and M9 grid should run to
the die edges from the start, and an M9 pattern with more metal than straps
of 0.66 um at 1.16 um should be drawn and checked with the deck.

Not run
-------

- The bin (``signoff/txd.toml``) on any of the layouts, and 27 of the 32
  placements of the grade on the chosen layout.
- The stand-in on the 140 inner windows of the chosen layout, whose M8, V8
  and M9 equal attempt 3's there.
- Sign-off's drc, grid and routing checks, and the timing of the stepping.
  No signal lies on M8 or M9, so the signal parasitics are expected to stay
  as they are.
- New SRAM stacks at the centres of the M4 stripes, where the solver puts
  the SRAM's current, which would have to pass signal wires on M5 to M7.
- The hand-off views of the stepping, which must carry the new M9 and the
  margins.
- A larger cut than the chosen arrays, or the 98 nm pitch on the grid's
  own arrays.
