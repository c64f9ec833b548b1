Trial stepping of release 2.0
=============================

A later metal-only stepping of release 2.0 must be able to set the ID
register's version byte by moving pins on the routed database alone. This
trial flips all eight bits (0x20 to 0xDF) on a routed 2.0 candidate layout
and signs the result off with ``[frozen]``. It is a record, not a release,
and it will be repeated on the final 2.0 layout.

The base of run trial-2.0-candidate is a candidate layout of release 2.0,
laid out anew by the flow from the present RTL (``LAYOUT_SOURCE=flow``) in a
build folder of its own. Its final DEF has the SHA-256 sum beginning
``ded08f66cfb0``. It was placed before the 2.0 spare set (commit 93ce0e7), so
its spares are the 1.2 kinds.

Configuration
-------------

``make trial`` (``flow/stepping.mk``) ran with these settings. The base is
read only, and everything that the stepping writes lies in its own folder.

================  ==========================================================
variable          value
================  ==========================================================
STEP_BASE         the candidate's build folder (default: the build folder)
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
on the net of the tie that gives the value. The candidate's netlist has no
such buffer. Timing-driven global placement removed all eight and gave their
loads to the tie nets, and for bits 2 to 5, whose buffer drove two pins of
one AO332, it added a stand-in tie cell for the second pin
(``Added 4 weak tie cells for the loads of buffers that went``). A bit is
therefore set by one pin (bits 0, 1, 6 and 7) or by two (bits 2 to 5).

``scripts/stepping_patch.py`` reads the base's final DEF and moves every load
of a changed bit to the bit's other tie net, including the pin on the
stand-in tie. A first run moved only the pins on the bits' own tie nets
(eight moves). The ID then read 0x545844C3, because bits 2 to 4 stayed low
on their stand-in ties. Sign-off's equivalence, RTL comparison and
gate-level runs failed on ``u_regs.read_data[2]`` to ``[4]``. The patch now
has 12 moves:

========  ===  ============================  ==============================
gate      pin  net in the base               net in the stepping
========  ===  ============================  ==============================
_55304_   B1   g_version[0].u_tie.low        g_version[0].u_tie.high
_55343_   B1   g_version[1].u_tie.low        g_version[1].u_tie.high
_55363_   A2   g_version[2].u_tie.low        g_version[2].u_tie.high
_55363_   A3   net1 (stand-in TIELO)         g_version[2].u_tie.high
_55396_   A2   g_version[3].u_tie.low        g_version[3].u_tie.high
_55396_   A3   net2 (stand-in TIELO)         g_version[3].u_tie.high
_55420_   B2   g_version[4].u_tie.low        g_version[4].u_tie.high
_55420_   B3   net3 (stand-in TIELO)         g_version[4].u_tie.high
_55444_   B2   g_version[5].u_tie.high       g_version[5].u_tie.low
_55444_   B3   net4 (stand-in TIEHI)         g_version[5].u_tie.low
_55467_   C2   g_version[6].u_tie.low        g_version[6].u_tie.high
_55490_   C2   g_version[7].u_tie.low        g_version[7].u_tie.high
========  ===  ============================  ==============================

Net names are given without their ``u_regs.`` prefix. The stage stopped on
the first form of the patch because the database returns bracketed names
escaped, so the metal-only stage now compares a pin's net with the patch's
as an object.

Routing and frozen figures
--------------------------

.. code-block:: text

   eco: 12 pins moved, 20 nets touched
   eco: 312068 cells, none added, removed, moved or resized
   eco: 0 router markers after detailed routing
   eco: 0 antenna violations
   eco_compare: nets: 41638 in the base, 41638 changed, 20 differ, 20 of them in their connections, 20 of them named by the patch
   eco_compare: layer M2: 20 nets, 68 wire segments added, 15 removed
   eco_compare: layer M3: 11 nets, 51 wire segments added, 3 removed
   PASS  frozen       18 of 18 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20

The frozen check keeps base layers, pins, pin order, outline, ports and the
clock tree, and holds M4 to M9 and V3 to V8. M1 is not held, because the
router's V1 vias at the tie and gate pins have their lower shapes on M1.

Per-layer GDS comparison
------------------------

``scripts/gds_layers.py`` compared the GDS with the base's. Every base layer,
all 229 cells below the top and all 312,068 cell instances are equal.

=========  =================================================
layer      change
=========  =================================================
M2 (20/0)  4.455 um2 differ: 4.423 added, 0.031 removed
M3 (30/0)  1.287 um2 differ: 1.274 added, 0.012 removed
V1         12 vias added, 16 removed (of 136,230)
V2         100 vias added, 6 removed (of 189,133)
=========  =================================================

M1 shapes, M4 to M9, V3 to V8, and every text and pin layer are equal. Most
of the new wire joins a TIEHI that placement put far from its gate. The
bit 1 tie is 34 um east of its TIELO, for example.

Fan-out endpoint slack
----------------------

``make fanout-slack`` timed the eight endpoints in the fan-out of the 20
nets, ``u_regs.read_data[0]`` to ``[7]``, in both builds. It used both modes
at SS and FF, with the final netlists and SPEF. Worst slack of the eight
endpoints, in ps:

===========  ====================  ====================  ==========================
session      setup, base / trial   hold, base / trial    endpoint of the worst
===========  ====================  ====================  ==========================
func SS      265.13 / 264.53       112.04 / 112.01       read_data[2], read_data[5]
func FF      625.13 / 624.90       39.14 / 39.11         read_data[2], read_data[5]
shift SS     6060.81 / 6060.78     112.04 / 112.01       read_data[1], read_data[5]
shift FF     6523.15 / 6523.13     39.14 / 39.11         read_data[1], read_data[5]
===========  ====================  ====================  ==========================

Every endpoint lost at most 0.94 ps (``read_data[3]``, setup at func SS), and
the least slack left is +39.11 ps of hold at FF. The losses were not traced
further than their endpoints and nets.

Sign-off's worst slacks equal the base's: setup +50.7 ps (func SS) and hold
+10.4 ps (func FF).

Equivalence and sign-off
------------------------

The stepping's RTL was synthesized to 34,573 cells. Sign-off's equivalence
proves the patched netlist against that synthesis. The RTL comparison
against the stepping's RTL passes, with 594 of 20,622 compare points resting
on random cycles as in earlier releases.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   ERROR faults       4 of 6 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL txd-trial (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels

Two checks failed, and the trial is not signed off:

- ``spares_misconnected`` could not be planted, because it damages a reset
  spare and a spare clock gate, and the candidate's spare list has neither
  (``the list has no reset spare in u_dct``). On a base with the 2.0 spare
  set it applies as configured.
- ``sram_read_dropped`` failed on the clean copy in the whole run. The SRAM
  read check runs the idle test, which reads the ID register, and the check
  gives the testbench no version byte. The configuration now runs the check
  on the workload, back-pressure and types tests, which never read the ID,
  with a read expiring in every macro. A later run of the fault check alone
  (``--only faults``) caught this fault and four others, and failed only on
  ``spares_misconnected``.
- ``record`` has no row for the trial in the run table of sign-off figures.
  No row was recorded, because the trial is not a release.

The ``pin_off_edge`` fault damaged the base's placement and was caught.
``make check-spares`` passed with the base's list and the patch.

Not run or open
---------------

- The final 2.0 layout will keep the tie buffers only if placement leaves
  them alone. Until then a bit may take two pin moves, and the Interface
  chapter's one-pin structure does not hold in the layout.
- The clock gate fault of the idle power check is planted only with
  ``--release``, and the idle run would need the version byte too.
- No views, model check, clock pin margin, drop at other bump alignments or
  extra DRC draws were run. The trial's views are not the release's.
