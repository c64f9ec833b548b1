Latch-up rule on the release 2.0 layout
=======================================

The kit's rule ACTIVE.LUP.1 bounds the distance between the active of a MOS
device and a bulk or substrate contact in the same well at 30 um. In txd the
only contacts are the tap cells (TAPCELL_ASAP7_75t_R, one N-well tie and one
substrate tie each), which the floorplan places with ``tapcell`` at
``tap_distance`` 25. Each row gets a tap every 49.9 um, the two rows of one
N-well are offset by half of that, and every row segment ends in a tap, so a
well has a tie every 24.95 um. The SRAM macros have no layout in the kit's
GDS and hold neither devices nor ties.

Run latchup-2.0 read the final GDS and DEF of the release 2.0 clean build
(GDS SHA-256 beginning ``fdc8040c9913``), with ``make drc-latchup
BUILD=build/rel20 THREADS=4`` and ``LATCHUP_GDS`` set to that build's
``final/txd.gds``.

The check
---------

``make drc-latchup`` (``scripts/drc_latchup.py``) copies the two lines of
ACTIVE.LUP.1 and the five input layers that they use (N-well, gate, active,
N-select, P-select) from the flow's deck into ``build/<layout>/drc_latchup/``
at run time, and runs each line flat over the whole GDS in a KLayout process
of its own, side by side and without a time-out. Their markers go to
``reports/latchup.lyrdb`` and the summary to ``reports/latchup.txt``.

The deck's lines size every device active by 30 um, merge the result, keep
the merged clusters that touch no tie and size them back. Over a whole die
every device lies in one cluster, so the lines mark only a group of devices
that is 60 um from all others and holds no tie. They neither measure the
distance nor tell wells apart. The script therefore also evaluates the
lines' own device and tie expressions on the flat layout and measures, for
every device active, the distance to the nearest tie in its own well (the
merged N-well that holds a PMOS device, the substrate for NMOS). Each marker
and each device beyond 30 um is read at its place: its window on the 18 by 11
grid, the cell that holds it, the nearest macro, the nearest tap cell and the
distance of its farthest device from a tie. The check fails on any marker, on
any device beyond 30 um, on a missing layout, DEF or deck, and when a deck
run cannot start, exits with an error or does not finish.

Result
------

.. code-block:: text

   drc_latchup: deck nmos line 1575 s, pmos line 1939 s, 1939 s in all; 0 markers; survey 34 s
   drc_latchup: rule distance 30 um; tap cells 2542 in the GDS, 2542 in the DEF; 439 wells

   kind    devices   ties  farthest from a tie beyond 30 um  where (window, instance)
   nmos      68900   2542             12.40 um            0  14,10 at 139.366 106.272, _63245_ (INVx1_ASAP7_75t_R)
   pmos      75619   2542             12.40 um            0  14,10 at 139.366 106.137, _63245_ (INVx1_ASAP7_75t_R)

   drc_latchup: 0 markers of ACTIVE.LUP.1 (0 with a device beyond 30 um of a tie), 0 devices beyond 30 um of a tie in their well in 0 places
   drc_latchup: clean

The whole target took 32 min 54 s. Each KLayout process stayed under 2
GB. Both lines gave no marker, and no device lies more than 12.40 um from a
tie in its well, which is half the tie pitch of a well. The macro row and
the east area, where a tap fault would be least likely to be drawn, were read
apart from the same survey:

=======================================  ============  =================
area                                     devices       farthest from a
                                         (NMOS, PMOS)  tie (NMOS, PMOS)
=======================================  ============  =================
macro row (below 42 um)                  8,204, 9,109  12.03, 12.40 um
channels between the macros              3,941, 4,311  4.79, 4.79 um
east of the macros (from 138.5 um)       10,921,       12.40, 12.40 um
                                         12,034
the 48 windows that no drc draw reached  282, 305      12.30, 12.30 um
=======================================  ============  =================

The rows of the channels between macro pairs are 9.8 um long and have a tap
at each end.

The stand-in's markers
----------------------

The six ACTIVE.LUP.1 markers of the DRC stand-in (Release 2.0, DRC coverage)
came from three windows cut with a 2 um halo. A marker counts in the window
that holds its centre, and each line of the deck gave one such marker a
window. Every clip is 13.7 um wide and falls between two taps of each
well, so it holds no tap cell and its devices have no tie at all. In the
whole layout the same devices lie at most 12.40 um from a tie in their well.
The markers are artefacts of the cut, not faults.

=======  =====  ===========  =================  =========  ===================
window   line   devices in   farthest from a    nearest    cells
                the marker   tie, whole layout  tap cell
=======  =====  ===========  =================  =========  ===================
14,6     NMOS   376          12.40 um           5.72 um    INVx1, SDFHx1, FAx1
14,6     PMOS   401          12.40 um           5.72 um    INVx1, SDFHx1, FAx1
16,9     NMOS   3            9.65 um            6.47 um    three TIEHIx1
16,9     PMOS   3            9.65 um            6.47 um    three TIEHIx1
9,10     NMOS   132          12.30 um           3.56 um    SDFHx1, INVx1, OAI22x1
9,10     PMOS   150          12.30 um           3.56 um    SDFHx1, INVx1, OAI22x1
=======  =====  ===========  =================  =========  ===================

Window (16,9) also gave two small markers whose centres lie in window (15,10),
over 17 NMOS and 23 PMOS devices at most 2.95 um from a tie.

The flow's layout at 833 ps
---------------------------

The same target ran on a layout that the flow of commit 26a9af1 built at the
1,200 MHz grade (GDS SHA-256 beginning ``2d42de9d81a0``, 41,634 cells, setup
WNS -6.4 ps at SS). It took 41 min 38 s (NMOS line 1,977 s, PMOS line 2,451
s) and was clean: 0 markers, 71,599 NMOS and 78,317 PMOS devices, the
farthest 12.40 um from a tie, with the same 2,542 tap cells. This layout is
not release 3.0, whose GDS needs its own run.

Planted faults
--------------

=============================================  ================================================
input                                          result
=============================================  ================================================
four tap cells of the well over the rows at    deck 0 markers (1,568 and 1,926 s); 247 PMOS
60.48 and 60.75 um, between x 40 and 140 um,   devices beyond 30 um in one place (57.4 to 116.2
taken out (``scripts/drc_latchup_plant.py``    um, window 8,6), the farthest 62.25 um from a
``--box 40 60.5 140 61.0``)                    tie; FAULTS, exit 1
the stand-in's clip of window (14,6), which    2 markers, 386 NMOS and 427 PMOS devices with
holds no tap cell                              no tie in their well; FAULTS, exit 1
the GDS cut off after 20 MB                    both lines "the deck exited with 1"
                                               (unexpected end of file)
the deck's process killed during a run on a    "the deck exited with -9 after 14 s"
60 um clip
a GDS that does not exist                      "no layout"
KLayout not on the path                        "the deck could not start"
=============================================  ================================================

The first plant leaves a 124.7 um gap between two ties of one well. The
deck's lines did not mark it, because the devices of that well still join the
cluster of their neighbours, which holds ties. Only the distance survey finds
it. NMOS devices of the same rows stayed within 12.40 um of a tie, because
the substrate is one well and the taps of the rows beside them remain.

Deep mode
---------

The deck runs in deep mode. On the whole GDS its NMOS line had grown to
10.6 GB after 18.5 minutes, about 0.5 GB a minute, and was stopped. Flat, the
merge of some 70,000 overlapping 60 um squares runs on one thread and took
26 and 32 minutes for the two lines. On clips of 40 and 60 um it took 53
and 326 s for both lines, so a tiled run with the 32 um borders that the
rule needs would cost more than the flat one.

Fix and what stays open
-----------------------

No flow change is needed: with ``tap_distance`` 25 the farthest device lies
12.40 um from a tie, 17.6 um inside the rule. For release 2.0 the latch-up
rule is clean over the whole GDS. A later layout needs its own run of ``make
drc-latchup`` before its DRC row can count the rule as met. The SRAMs'
interiors were not checked, because the kit's macros have no layout, and the
deck's other rules in the undrawn windows still rest on the stand-in. The
survey measures box-to-box distances between active shapes and places a
device in the N-well that holds its centre.
