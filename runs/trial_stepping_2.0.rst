Trial stepping of release 2.0
=============================

A later metal-only stepping of release 2.0 must be able to set the ID
register's version byte by moving pins on the routed database alone. This
trial flips all eight bits (0x20 to 0xDF) on the routed layout of release
2.0 and signs the result off with ``[frozen]``. It is a record, not a
release.

The base of run trial-2.0 is the release 2.0 layout of run release-2.0-main
(final DEF SHA-256 beginning ``4a5730739a1d``). An earlier run on a 2.0
candidate layout, placed before placement kept the tie buffers, is
summarized at the end.

Configuration
-------------

``make trial`` (``flow/stepping.mk``) ran with these settings. The base is
read only, and everything that the stepping writes lies in its own folder.

================  ==========================================================
variable          value
================  ==========================================================
STEP_BASE         the build folder of release 2.0 (the default)
STEP_BUILD        a folder of its own (default ``build/trial``)
STEP_PATCH        ``flow/eco/trial_2_0.txt``
STEP_VERSION      0xDF
STEP_LAYERS       M1, M2, M3, V1, V2 (GDS comparison)
STEP_THREADS      4
sign-off          ``signoff/txd_trial.toml`` with ``-D base``, ``-D step``
                  and ``-D version=df``
================  ==========================================================

The stepping's RTL is a copy in which ``txd_regs.sv`` has VERSION 8'hDF, and
its design file gives every testbench run ``+version=df``. Sign-off's bench
and gate-level runs therefore expect ID 0x545844DF. The floorplan and scan
check read the base's floorplan and placement, and no placement was built.

The patch
---------

In the RTL each version bit has a TIEHI, a TIELO and a buffer whose input is
on the net of the tie that gives the value, and placement keeps all three
(dont_touch, commit 29220d3). ``make stepping-patch``
(``scripts/stepping_patch.py``) read the base's final DEF and wrote
``flow/eco/trial_2_0.txt``: eight pin moves, one for each bit, each moving
``u_regs.g_version[k].u_tie.u_buffer`` pin A from the tie net that gives the
present value to the other tie net of its bit.

Routing and frozen figures
--------------------------

.. code-block:: text

   eco: 8 pins moved, 16 nets touched
   eco: 311425 cells, none added, removed, moved or resized
   eco: 0 router markers after detailed routing
   eco: 0 antenna violations
   eco_compare: nets: 41798 in the base, 41798 changed, 16 differ, 16 of them in their connections, 16 of them named by the patch
   eco_compare: layer M2: 16 nets, 87 wire segments added, 13 removed
   eco_compare: layer M3: 13 nets, 80 wire segments added, 5 removed
   eco_compare: via VIA12: 16 nets, 16 vias added, 16 removed
   eco_compare: via VIA23: 13 nets, 158 vias added, 10 removed
   PASS  frozen       18 of 18 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16

The frozen check keeps base layers, pins, pin order, outline, ports and the
clock tree, and holds M4 to M9 and V3 to V8. M1 is not held, because the
router's V1 vias at the buffer and tie pins have their lower shapes on M1.

Per-layer GDS comparison
------------------------

``scripts/gds_layers.py`` compared the GDS with the base's. Every base layer,
all 230 cells below the top and all 311,425 cell instances are equal.

=========  =================================================
layer      change
=========  =================================================
M2 (20/0)  4.076 um2 differ: 4.063 added, 0.013 removed
M3 (30/0)  2.735 um2 differ: 2.730 added, 0.005 removed
V1         11 vias added, 11 removed (of 136,634)
V2         158 vias added, 10 removed (of 190,870)
=========  =================================================

M1 shapes, M4 to M9, V3 to V8, and every text and pin layer are equal.

Fan-out endpoint slack
----------------------

``make fanout-slack`` timed the eight endpoints in the fan-out of the 16
nets, ``u_regs.read_data[0]`` to ``[7]``, in both builds, in both modes at
SS and FF, with the final netlists and SPEF
(``build/trial/fanout_slack/fanout_slack.rpt``). In ps:

===========  ====================  ====================  ==========================
session      worst setup,          worst hold,           endpoint of the worst
             base / trial          base / trial          setup, hold
===========  ====================  ====================  ==========================
func SS      206.89 / 206.78       95.13 / 94.11         read_data[2], read_data[5]
func FF      584.72 / 584.67       40.62 / 40.67         read_data[2], read_data[5]
shift SS     6115.53 / 6114.20     95.13 / 94.11         read_data[5], read_data[5]
shift FF     6540.03 / 6539.92     40.62 / 40.67         read_data[5], read_data[5]
===========  ====================  ====================  ==========================

The largest loss of any endpoint is 3.15 ps of setup in the shift mode at SS
(``read_data[0]``, +6117.3 ps left), and hold lost at most 1.02 ps at SS
(+94.1 ps left); at FF hold gained 0.03 to 0.07 ps on every endpoint. The
losses were not traced further than their endpoints and nets. Sign-off's worst slacks equal the
base's: setup +48.5 ps (func SS) and hold +11.6 ps (func FF).

Equivalence and sign-off
------------------------

The stepping's RTL was synthesized to 34,573 cells (sign-off's count
34,566). Sign-off's equivalence proves the patched netlist against that
synthesis, and the RTL comparison against the stepping's RTL passes.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  faults       6 of 6 items passed, 115 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for txd-trial: run once with --record, and commit it
   SIGNOFF FAIL txd-trial (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check passed but the record, which had no row for the trial in the
table of sign-off figures. The six planted faults of the configuration were
caught, ``pin_off_edge`` among them on the base's placement, and
``spares_misconnected`` with the base's 2.0 spare list. The sign-off then ran
once more on the same files with ``--record``, which wrote the trial's
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 112 s
   PASS  frozen       18 of 18 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 350 s
   PASS  rtl          7 of 7 items passed, 393 s
   PASS  faults       6 of 6 items passed, 93 s
   SIGNOFF PASS txd-trial: 30 passed; not applicable: antenna, rebuilt, levels, record

A later run of ``make trial`` compares its figures with that row.

Not run or open
---------------

- The clock gate fault of the idle power check is planted only with
  ``--release``, and the idle run reads the ID register, so it would need the
  stepping's version byte; it was not planted.
- No views, model check, clock pin margin, drop at other bump alignments or
  extra DRC draws were run for the trial. The trial's views are not the
  release's.

Candidate run
-------------

The first trial ran on a 2.0 candidate layout placed before commit 29220d3.
Timing-driven global placement had removed all eight tie buffers and, for
bits 2 to 5, added stand-in tie cells, so four bits took two pin moves and
the patch had 12. A first patch of eight moves gave 0x545844C3, and
sign-off's equivalence, RTL comparison and gate-level runs failed on
``u_regs.read_data[2]`` to ``[4]``. That run led to keeping the ties and
buffers in placement.

Figures explained
-----------------

The reference synthesis of the trial had 34,573 cells against the release's
34,423 (sign-off counts 34,566 and 34,416, without the seven macros). Both
were synthesized again from the sources of commit c4f4108 with only
VERSION changed, and the 0x20 netlist equals the release's byte for byte.
In the design as synthesis reads it the two differ only at the eight buffer
inputs and in the order in which the tie nets are declared. No constant
reaches the logic, because each bit's buffer is a kept cell. The mapped
netlists differ throughout, by unit as follows (a gate counted in the unit
whose registers it feeds):

===================================  ======  ======  ======
unit                                 0x20    0xDF    change
===================================  ======  ======  ======
u_dct                                11,139  11,252  +113
u_idtx                               6,173   6,237   +64
u_input                              2,735   2,784   +49
u_wht                                1,493   1,518   +25
u_regs                               875     864     -11
u_output                             4,047   4,038   -9
u_select and the rate tables         5,680   5,680   0
shared by units, ports, small units  2,274   2,193   -81
all                                  34,416  34,566  +150
===================================  ======  ======  ======

Synthesis takes the gates in an order that follows the text, and any change
of the text draws the cells anew, by some 2% either way. Two other seeds on
the unchanged 0x20 sources gave 34,382 and 33,936 cells. The 150 cells are
such a draw. The lanes that gained them have no path from the ID register,
and u_regs, the only unit that reads it, lost 11. ``make trial`` therefore
no longer synthesizes the stepping's RTL. Its reference netlist is the
base's synthesis with the patch's pin moves, which differs from the base's
only at the eight buffer inputs, and sign-off's RTL comparison proves the
stepping's netlist against the stepping's RTL.

In the DEF report, "41798 changed" was the changed DEF's count of nets, of
which 16 differ. The report counted a via once in each net that gained or
lost it, while the GDS comparison counts vias by place. At bits 1, 3, 5, 6
and 7 the router reached the buffer's A pin in the stepping through a VIA12
at the same place as in the base, so that via left the old tie net and
joined the new one. It counted as added and removed in the DEF report and
not at all in the GDS, which leaves 11 of the 16. The report also counted
the router's patches as wire segments (three of the 87 added on M2, two of
the 13 removed, one of the 80 on M3). ``scripts/eco_compare.py`` now gives
both via counts, the patches apart and the wire length. Run again on the
same two DEFs:

.. code-block:: text

   eco_compare: nets: 41798 in the base, 41798 in the stepping, 16 differ, 16 of them in their connections, 16 of them named by the patch
   eco_compare: layer M2: 16 nets, 84 wire segments added, 11 removed, 224.244 um added, 0.612 um removed, 3 patches added, 2 removed
   eco_compare: layer M3: 13 nets, 79 wire segments added, 5 removed, 150.228 um added, 0.180 um removed, 1 patches added, 0 removed
   eco_compare: via VIA12: 16 nets, 16 added and 16 removed in the nets, 11 added and 11 removed by place
   eco_compare: via VIA23: 13 nets, 158 added and 10 removed in the nets, 158 added and 10 removed by place

Each moved pin's new tie net gained this route, and the old net lost at
most 0.16 um, because the used tie lay beside its buffer and the other did
not:

=====  ========  ========  ========  ========
bit    new net   M2 (um)   M3 (um)   total
=====  ========  ========  ========  ========
0      high      26.8      15.2      42.0
1      high      29.9      21.7      51.6
2      high      25.2      23.9      49.1
3      high      34.7      16.2      50.9
4      high      23.4      21.6      45.1
5      low       18.5      5.4       23.9
6      high      26.5      23.0      49.5
7      high      39.2      23.3      62.5
all              224.2     150.2     374.5
=====  ========  ========  ========  ========

At a width of 18 nm the 224.2 um of M2 are 4.04 um2, against 4.063 um2
added in the GDS, the rest being the vias' metal.
