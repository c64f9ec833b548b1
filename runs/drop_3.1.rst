Drop at every placement
=======================

The supply of the block enters only at the chip's bumps, whose pads land on
the M9 straps (Integration notes, Supply), so the static drop depends on
where the bump array lies over the block. Release 3.0 ran the drop at 14
placements: R0 at four array offsets and both phases, and MX, MY and R180 at
one offset each. For release 3.1 ``make ir-phases`` runs every placement, four
orientations by two phases by four offsets, for the grade and for the bin,
and fails on any drop over 3% or any run without figures.

The 3.1 layout was not yet built, so these runs judged the release 3.0 layout,
rebuilt from commit ae27601 (``final/txd.def`` byte-equal to the release).
The stepping changes M2 and M3 wire and V1 and V2 vias of 15 nets near the
register file (M1 stays as in 3.0, run record Stepping checks for 4.0), away
from the SRAMs where the worst drop lies, so its figures are expected to move
little. They must be run again on the 3.1 layout.

Runs
----

=================  ==================================================  ======================================
run                command                                             result
=================  ==================================================  ======================================
drop-3.0           ``make ir-phases`` at commit 29aa565, both          failed: 54 of the 64 runs gave
                   configurations, 64 sign-off runs of ``--only ir``   figures, in 100 min 43 s
drop-3.0-rerun     the ten bin runs without figures, by their own      all ten gave figures, in 17 min 48 s,
                   targets (``make -j 5 ir-phase-txd-r180 ...``) at    and both tables of the 64 runs passed
                   commit 1ccde32
drop-3.0-plant     ``make ir-phases IR_CONFIGS=signoff/txd_1200.toml   failed as planted: VDD 9.365%,
                   IR_VARIANTS=r0 IR_OUT=build/signoff/ir_plant        table exit 1, make exit 2,
                   IR_PLANT="python3 tests/faults/thin_feeds.py VDD    7 min 33 s
                   7"`` at commit 1ccde32
=================  ==================================================  ======================================

Run drop-3.0 failed twice over. At 64 runs of about 560 MB each the disk,
which other work shares, filled up after 97 minutes, and the last ten runs of
the bin stopped (``OSError: [Errno 28] No space left on device``, and a feed
file written empty) or failed in their workload build. The bin's table
reported each of them as a run without figures. The grade's table stopped on
MY with VSS at (25, 25), +25 y, whose report names ``clkbuf_leaf_2__07056_``
at (57.672, 11.88) um as the worst VSS pin, while the table took a filler
cell beside it on the same node, at the same voltage:

.. code-block:: text

   no figures: my_vss_y25: build/signoff/ir_phases/txd_1200/my_vss_y25/report.json: worst VSS pin of the voltage
   file ('FILLER_44_1025', 57.564, 11.88) is not the report's clkbuf_leaf_2__07056_ (57.672, 11.88)

Since commit 1ccde32 each run deletes its copies of the layout, netlist and
parasitics and its compiled workload once it ends, which leaves about 140 MB
a run, and the table accepts the report's pin when its voltage equals the
worst of the voltage file. The ten bin runs were made again in run
drop-3.0-rerun, and the tables of both configurations were written over all
64 runs by ``scripts/ir_phases.py`` of commit 1ccde32, as ``make ir-phases``
writes them.

Each sign-off run repeats the workload simulation and the power check before
the drop of each net, 7.5 to 10 minutes of mostly one thread. make
ir-phases starts five of them side by side with one thread each, which stays
within six threads (run drop-3.0 used 4.8 cores on average). Run drop-3.0 ran 54 of the runs in 100 min 43 s and run drop-3.0-rerun the other ten in 17 min 48 s, so the whole set takes about two hours on a shared machine, and ``make release`` must allow for it.

Power corner
------------

The configurations named no power corner, so sign-off took its default, the
kit's typical corner. Both now name it (``corner = "TT"`` under ``[power]``).
TT is the corner of the kit's SRAM views, which are typical only, and of the
3 mW that the specification gives an active SRAM, and a static drop is an
average over the workload. Run drop-3.0 read the TT libraries, and its R0
figures of the grade equal those of release 3.0 (2.271 / 2.542% with VDD at
(25, 25)), so the key names the corner that the figures were always taken
at. No run was made at SS or FF.

Figures
-------

Drop in % of the supply, VDD / VSS, of run drop-3.0, but at 1,000 MHz for
every R180 placement and for MY with VSS at (25, 25), +25 y and +25 x +25 y,
which are of run drop-3.0-rerun. Placements are named as in ``make
ir-phases``: the orientation, ``vss`` for VSS at (25, 25), and the offsets
that move the array east and north of the placed outline's lower left corner.

================  ==============  ==================================  ==============
placement         1,200 MHz       worst point at                      1,000 MHz
                  VDD / VSS       1,200 MHz                           VDD / VSS
================  ==============  ==================================  ==============
r0                2.271 / 2.542%  VSS 17.8 mV, u_inbuf0               1.901 / 2.128%
r0_x25            1.891 / 2.190%  VSS 15.3 mV, u_rec_idtx             1.583 / 1.834%
r0_y25            1.936 / 2.023%  VSS 14.2 mV, u_rec_dct              1.621 / 1.694%
r0_x25_y25        2.014 / 1.858%  VDD 14.1 mV, u_rec_dct              1.686 / 1.555%
r0_vss            2.576 / 2.268%  VDD 18.0 mV, u_inbuf0               2.157 / 1.898%
r0_vss_x25        2.285 / 1.883%  VDD 16.0 mV, u_rec_idtx             1.913 / 1.576%
r0_vss_y25        2.063 / 1.907%  VDD 14.4 mV, u_rec_dct              1.727 / 1.597%
r0_vss_x25_y25    1.861 / 1.974%  VSS 13.8 mV, u_rec_dct              1.558 / 1.652%
mx                2.895 / 2.375%  VDD 20.3 mV, u_inbuf0               2.424 / 1.988%
mx_x25            2.511 / 2.009%  VDD 17.6 mV, u_rec_idtx             2.102 / 1.682%
mx_y25            2.077 / 1.973%  VDD 14.5 mV, u_inbuf0               1.739 / 1.652%
mx_x25_y25        1.996 / 1.664%  VDD 14.0 mV, u_rec_idtx             1.671 / 1.393%
mx_vss            2.415 / 2.758%  VSS 19.3 mV, u_inbuf0               2.022 / 2.309%
mx_vss_x25        2.076 / 2.349%  VSS 16.4 mV, u_rec_idtx             1.737 / 1.966%
mx_vss_y25        2.011 / 2.024%  VSS 14.2 mV, u_inbuf0               1.684 / 1.695%
mx_vss_x25_y25    1.678 / 1.909%  VSS 13.4 mV, u_rec_idtx             1.405 / 1.598%
my                1.908 / 2.218%  VSS 15.5 mV, u_rec_idtx             1.597 / 1.856%
my_x25            2.251 / 2.534%  VSS 17.7 mV, u_inbuf0               1.884 / 2.122%
my_y25            2.087 / 1.906%  VDD 14.6 mV, u_rec_dct              1.747 / 1.596%
my_x25_y25        1.894 / 1.981%  VSS 13.9 mV, u_rec_dct              1.586 / 1.658%
my_vss            2.358 / 1.945%  VDD 16.5 mV, u_rec_idtx             1.974 / 1.628%
my_vss_x25        2.530 / 2.195%  VDD 17.7 mV, u_inbuf0               2.119 / 1.837%
my_vss_y25        1.898 / 2.016%  VSS 14.1 mV, clkbuf_leaf_2__07056_  1.588 / 1.687%
my_vss_x25_y25    2.026 / 1.877%  VDD 14.2 mV, u_rec_dct              1.696 / 1.572%
r180              2.601 / 2.076%  VDD 18.2 mV, u_rec_idtx             2.178 / 1.738%
r180_x25          2.829 / 2.297%  VDD 19.8 mV, u_inbuf0               2.369 / 1.923%
r180_y25          2.049 / 1.710%  VDD 14.3 mV, u_rec_idtx             1.716 / 1.431%
r180_x25_y25      2.051 / 1.921%  VDD 14.4 mV, u_inbuf0               1.717 / 1.608%
r180_vss          2.088 / 2.369%  VSS 16.6 mV, u_rec_idtx             1.747 / 1.983%
r180_vss_x25      2.401 / 2.749%  VSS 19.2 mV, u_inbuf0               2.010 / 2.301%
r180_vss_y25      1.701 / 1.940%  VSS 13.6 mV, u_rec_idtx             1.424 / 1.624%
r180_vss_x25_y25  1.990 / 2.030%  VSS 14.2 mV, u_inbuf0               1.666 / 1.700%
================  ==============  ==================================  ==============

The tables (``build/signoff/ir_phases/txd_1200.txt`` and ``txd.txt``) end:

.. code-block:: text

   worst: mx VDD 2.895 % at u_inbuf0.u_macro (10.52, 21.168), 0.105 points under the limit of 3 %
   worst: mx VDD 2.424 % at u_inbuf0.u_macro (10.52, 21.168), 0.576 points under the limit of 3 %

MX at the release's own alignment stays the worst of all placements. Of the
18 placements that release 3.0 had not run, R180 with the array moved 25 um
east is the worst, 2.829% on VDD and, at the other phase, 2.749% on VSS,
both at u_inbuf0. Only these two and the two MX placements of release 3.0
exceed 2.7% at the grade.

Cause at MX and R180
--------------------

In MX the macro row lies along the north edge of the placed copy, and the
bump rows fall at y 34.35 and 84.35 um of the block. With the lower left
corner on a corner of the array's cells, the VDD bump over u_inbuf0's column
is the one at (25, 84.35) um, 63 um north of the SRAM's supply pins at
(10.52, 21.17) um, and the next VDD bump, at (75, 34.35) um, is 65 um east.
u_inbuf0 draws 5.07 mW (its Liberty power of 1.47 mW in the power check
and 3.6 mW), 7.2 mA. The current file of run drop-3.0 (placement mx,
``ir/VDD.current.csv``) has 0.35 to 0.54 mA flowing south on each M9 VDD
strap west of x 52 um where it crosses y 42.5 um, the north edge of the
SRAMs, and 3.4 mA on the seven straps over u_inbuf0. Summed along the straps over
u_inbuf0 (x 4.25 to 18.17 um) with the kit's 0.401 ohm per square, 15.1 to
17.8 mV of the 20.3 mV at its pins lie on M9 between y 84.35 and 21.17 um.
In R0 with VDD at (25, 25) the bump lies 4 um from the pins' height and the
same straps drop 0.1 to 3.5 mV. The VSS phase of MX is the same case on VSS,
2.758% at u_inbuf0. R180 with the array moved 25 um east puts the bump
columns at x 25.55, 75.55 and 125.55 um and the rows at y 34.35 and 84.35 um
of the block, nearly where MX puts them, and gives 2.829% on VDD and 2.749%
on VSS at u_inbuf0 for the same reason.

M9 carries the block's supply north to south alone. M8 runs east to west,
and M3 to M7 carry no supply. The M9 straps are 0.66 um wide at 1.16 um
pitch, and the kit asks 0.5 um between wires 0.5 um wide or more over a run
of 1.8 um, so the layer has no room for a wider strap. M8 is widened between
its stacks to 0.77 um pieces 40 nm from their neighbours. No strap or via of
M8 or M9 can be added over the input buffers without a new M9 pattern, for
example straps narrower than 0.5 um at 40 nm spacing, and such a pattern
changes the supply pins of the abstract and every array between M8 and M9,
and would need its own DRC, grid and drop runs. That was not tried.

The allowed placements were narrowed instead (Integration notes,
Orientation and Bump alignment). A placement is allowed when the grade's drop
is at most 2.7% on both rails, which keeps it within 3% with a tenth more
current than the estimate. That leaves out MX with the lower left corner on a
corner of the array's cells and R180 with the array moved 25 um east, each at
both phases, and keeps the other six points of the grid for each of them.
R0 and MY keep all eight.

Planted fault
-------------

Run drop-3.0-plant gave the R0 placement with VDD at (25, 25) a feed file
with 7 of its 20 VDD feed points, those of the bump at (25, 25) um, as if
the other two VDD bumps over the block were missing. The drop on VDD rose
from 2.271% to 9.365% at u_lvl_dct, the SRAM farthest from the bump left,
the table exited with 1 and ``make ir-phases`` failed:

.. code-block:: text

   thin_feeds: VDD kept at 7 of 20 feed points in build/signoff/ir_plant/txd_1200/r0.toml
   FAIL  ir           1 of 2 items passed, 445 s
     fail drop/VDD: 9.3653 % (at most 3), 65.6 mV at u_lvl_dct.u_macro (130.164, 21.168)
     note: static, with ideal supplies: VDD at the 7 points of power.sources; VSS at the 20 points of power.sources
   worst: r0 VDD 9.365 % at u_lvl_dct.u_macro (130.164, 21.168), 6.365 points over the limit of 3 %
   over the limit: r0 VDD 9.365 %
   ir_phases: FAIL, 0 of 1 runs without figures, 1 drops over the limit
   ir-phases: FAIL in txd_1200
   make: *** [flow/ir_phases.mk:70: ir-phases] Error 1

Not run
-------

- The 3.1 layout: every figure here is of the 3.0 layout.
- Placements off the 25 um grid, and orientations other than R0, MX, MY and
  R180, which the Integration notes do not allow.
- The drop at SS or FF power, and any dynamic drop.
- A new M9 pattern over the SRAMs (above).
- A plant at the bin. A run without figures was not planted, but run
  drop-3.0 showed both tables failing on such runs.
