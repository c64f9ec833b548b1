Trial stepping of release 4.0
=============================

The fourth base layers must take a functional metal-only stepping, so the
version byte of release 4.0 was set from 0x40 to 0xCF by pin moves on its
routed database alone, and the result was signed off against the base with
``[frozen]``. The trial is a record and no release.

The runs below, to the section Release layout, were made on layout 4.0-h,
the first release candidate built by the flow from the sources of commit
606d616 on a die 99.9 um high (final DEF SHA-256 beginning
``91d047e37848``, GDS ``7072f40583c4``). The trial was then run again on the
release layout (Release layout). Its build folder was a copy whose stage stamps equal the
hashes of those sources, so make took every stage of the base as up to date.
A listing of the base's 150 files by size and time was the same before and
after both runs.

Runs
----

================  ===============================================  ==========================================
run               command                                          result
================  ===============================================  ==========================================
trial-4.0-checks  ``make trial-checks STEP_THREADS=4`` with the    every part passed in 65 min 13 s, of which
                  make rules of commit f332274, which was          the eight clock pin margin sessions took
                  committed while it ran                           about 50 min
trial-4.0         ``make trial STEP_THREADS=4                      the plants were caught again, the floorplan
                  STEP_SIGNOFF_FLAGS="-j 8 --record"`` at commit   and spare checks passed again, the rest was
                  f332274                                          up to date; then SIGNOFF PASS txd-trial
                                                                   with 29 checks and seven planted faults,
                                                                   21 min 35 s in all
================  ===============================================  ==========================================

``make stepping-patch STEP_PATCH=flow/eco/trial_4_0.txt`` wrote five pin
moves from the base's final DEF, one for each bit that differs between 0x40
and 0xCF (bits 0 to 3 and 7). Each moves pin A of
``u_regs.g_version[k].u_tie.u_buffer`` from the bit's TIELO net to its TIEHI
net. ``flow/eco/trial_4_0.patch`` sets VERSION to 8'hCF in the RTL copy and
``+version=cf`` in the design file's runs.

Route and layers
----------------

.. code-block:: text

   eco: 5 pins moved, 10 nets touched
   eco: 206482 cells, none added, removed, moved or resized
   eco: 0 router markers after detailed routing
   eco: 0 antenna violations
   eco_compare: nets: 41693 in the base, 41693 in the stepping, 10 differ, 10 of them in their connections, 10 of them named by the patch
   eco_compare: layer M2: 10 nets, 5 wire segments added, 5 removed, 0.270 um added, 1.080 um removed, 0 patches added, 0 removed
   eco_compare: via VIA12: 10 nets, 10 added and 10 removed in the nets, 10 added and 10 removed by place

Each bit's tie cells stand beside its buffer, so every move took one M2
wire and two V1 vias, and no M3 or V2 changed.

=====  ==============  ========  ========  ====================
bit    new net         M2 (um)   M3 (um)   old net, M2 removed
=====  ==============  ========  ========  ====================
0      high            0.054     0         0.216 um
1      high            0.054     0         0.216 um
2      high            0.054     0         0.216 um
3      high            0.054     0         0.216 um
4      unchanged (0)
5      unchanged (0)
6      unchanged (1)
7      high            0.054     0         0.216 um
=====  ==============  ========  ========  ====================

``make trial-layers`` compared the GDS with the base's. Every base layer and
every layer from V2 up are equal, and M1 changed only as the pads of the new
and removed V1 vias, all inside cell pins:

.. code-block:: text

   gds_layers: vias on M1 M2 V1: changed, 138167 in all, 10 added, 10 removed
   gds_layers: M1 under V1: 20 vias added or removed, 20 of them with their M1 inside a cell pin
   gds_layers: 19/0 M1 mask, drawn flat with cells and vias: 0.0000 um2 differ
   gds_layers: 19/0 M1: equal, 0.0000 um2 differ (0.0000 added, 0.0000 removed)
   gds_layers: 20/0 M2: changed, 0.0275 um2 differ (0.0065 added, 0.0211 removed)
   gds_layers: 30/0 M3: equal, 0.0000 um2 differ (0.0000 added, 0.0000 removed)
   gds_layers: pass (every base layer equal; changes only on M2,M3,V1,V2; M1 only inside cell pins)

The router's rule check over the whole final DEF (``make trial-route-drc``)
gave ``route_drc: pass, 0 violations in txd.def``.

Planted faults
--------------

``make trial-layout-plants`` caught both plants on the nets of bits 0 and 1:

.. code-block:: text

   stepping_wires: M1 jog of 0.144 um on u_regs.g_version\[0\].u_tie.high from its VIA12 at (135.297, 74.331) um, with a VIA12 at (135.441, 74.331) um
   trial-layout-plants: caught, gds_layers: M1 changed outside the cell pins under new V1, 0.0022 um2 in 2 shapes, one at (135.339, 74.331)
   gds_layers: M1 of a via added at (135.441, 74.331) lies outside every cell pin
   stepping_wires: M2 wire of u_regs.g_version\[0\].u_tie.high from (135.729, 75.169) to (135.783, 75.169) um, 10 nm beside the M2 wire of u_regs.g_version\[1\].u_tie.high from (135.729, 75.141) to (135.783, 75.141) um
   trial-layout-plants: caught, route_drc: Metal Spacing on M2 (135.7200, 75.1500) - (135.7920, 75.1600), net:u_regs.g_version\[0\].u_tie.high net:u_regs.g_version\[1\].u_tie.high

Every M2 wire of this patch is 54 nm long, so the close pair runs 10 nm
beside another for 54 nm only. The rule check also marked the planted wire's
ends (Lef58EolKeepOut) and its place off the tracks.

Timing, spares and floorplan
----------------------------

``make trial-fanout`` timed the five endpoints in the fan-out of the ten
nets, ``u_regs.read_data[0]`` to ``[3]`` and ``[7]``, in both modes at SS
and FF. The worst slack of each session moved by at most 0.01 ps, and the
worst setup of all is +58.12 ps at SS on ``read_data[7]`` in both builds.
Two endpoints moved by more than 1 ps:

==============================  ===============  ================
endpoint, session               hold, base (ps)  hold, trial (ps)
==============================  ===============  ================
``read_data[7]``, func SS       184.73           135.74
``read_data[7]``, func FF       76.89            63.79
``read_data[2]``, func SS       179.61           184.15
==============================  ===============  ================

The version bit enters ``read_data[7]`` at pin B2 of the AO332 ``_56513_``,
whose B3 is an address decode that reads ``axi_araddr[5:4]``. While the bit
reads 0 that AND term is constant and the timer blocks the paths through its
other inputs. At 1 the term passes, and the shortest hold path now starts at
``axi_araddr[5]``. The shift mode gives the same figures. The cause is the
bit's value and not the wire, and the five endpoints keep at least 63.8 ps
of hold at every corner.

The clock pin margin (``make trial-clock-margin``) is the same in base and
stepping: 57.2 ps with axi_clk late (func SS, setup, first failing at
``u_input.cap_enable[0]``) and 67.8 ps with clk late (func and shift FF,
hold), against the bar of 10 ps. The spare check passed on the stepping with
the base's list and the patch (616 spares, the ties of the eight version bits
0.12 to 0.29 um from their buffers), and the floorplan and scan check passed
46 of 46 on the base's floorplan and placement.

Sign-off
--------

The reference netlist is the base's synthesis with the five pin moves and
differs from it in those five lines only. Sign-off ran with ``-D
base=build/txd -D step=build/trial -D version=cf -D
patch=flow/eco/trial_4_0.txt``:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  rtl          7 of 7 items passed, 661 s
   PASS  gatesim      24 of 24 items passed, 675 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  faults       7 of 7 items passed, 365 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txd-trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``[frozen]`` held base layers, pins, pin order, outline, ports, the clock
tree and M4 to M9 and V3 to V8 with 0 changes each, and counted 0 cells
added, removed, resized or moved and 10 nets rerouted. M1 is not among its
layers, since every new V1 has its pad on M1, and the layer comparison above
holds it to the cell pins. The gate-level runs of the reference and final
netlists expect ID 0x545844CF. The DRC draw of 36 of the die's 160 windows
judged 0 markers (67,888 stock markers in 21 rules), and the static drop is
2.53% on VSS and 2.22% on VDD. The record rows of txd-trial now hold this
run's figures in place of those of the 3.0 trial.

==========================  ==========  ==========
figure                      trial-3.0   trial-4.0
==========================  ==========  ==========
setup, func SS (ps)         +38.7       +35.4
hold, func FF (ps)          +10.5       +11.3
pin moves, nets changed     8, 16       5, 10
M2 added, removed (um)      0.90, 1.40  0.27, 1.08
M3 added (um)               0.11        0
power at TT (mW)            53.34       53.24
==========================  ==========  ==========

Among the notes, mutant 22 (version bit 0's tie net stuck at 1) survives,
because the stepping's bit 0 is 1. The mutant check passed with 28 of 30
caught.

Not run
-------

The views, the model check, the DRC stand-in and further DRC draws, the drop
at other bump alignments, the project's own checks on the clean stepping
netlist and the 1,000 MHz bin were not run for the trial. The clock gate
fault of the idle power check is planted only with ``--release`` and was not
planted. No M3 pair was planted, and ``[frozen]`` with M1 in its layers was
not tried.

Release layout
--------------

The release layout (run 4.0-l, final DEF ``aa9228fe38da``) took the same
trial. ``make stepping-patch`` on its final DEF wrote the same five pin moves
(``flow/eco/trial_4_0.txt`` differs only in the checksum of its header line).
Run trial-4.0-l-checks was ``make trial-checks STEP_THREADS=2`` in the
working checkout at commit 9afd974, and run trial-4.0-l the sign-off command
line of ``make trial`` with ``-j 6 --record``, started by hand because the
checks had already run as their own target (29 min 10 s):

.. code-block:: text

   eco_compare: nets: 42327 in the base, 42327 in the stepping, 10 differ, 10 of them in their connections, 10 of them named by the patch
   eco_compare: layer M2: 10 nets, 6 wire segments added, 5 removed, 0.270 um added, 1.080 um removed, 0 patches added, 0 removed
   eco_compare: layer M3: 1 nets, 1 wire segments added, 0 removed, 0.036 um added, 0.000 um removed, 0 patches added, 0 removed
   eco_compare: via VIA12: 10 nets, 10 added and 10 removed in the nets, 10 added and 10 removed by place
   eco_compare: via VIA23: 1 nets, 2 added and 0 removed in the nets, 2 added and 0 removed by place
   gds_layers: M1 under V1: 20 vias added or removed, 20 of them with their M1 inside a cell pin
   gds_layers: 19/0 M1 mask, drawn flat with cells and vias: 0.0000 um2 differ
   gds_layers: pass (every base layer equal; changes only on M2,M3,V1,V2; M1 only inside cell pins)
   route_drc: pass, 0 violations in txd.def

=====  ==============  ========  ========  ====================
bit    new net         M2 (um)   M3 (um)   old net, M2 removed
=====  ==============  ========  ========  ====================
0      high            0.054     0         0.216 um
1      high            0.054     0         0.216 um
2      high            0.054     0         0.216 um
3      high            0.054     0.036     0.216 um
7      high            0.054     0         0.216 um
=====  ==============  ========  ========  ====================

On the release layout bit 3's new route also takes 36 nm of M3 and two V2
vias. Both layout plants were caught again (the M1 jog by the layer
comparison, the 10 nm M2 pair by the router's rule check), all 616 spares
passed, the floorplan and scan check passed 46 of 46, and the clock pin
margin of the stepping is that of the base (39.6 ps with axi_clk late, 65.8
ps with clk late). The sign-off with ``[frozen]`` ended in SIGNOFF PASS
txd-trial: 30 checks passed, frozen 18 of 18 with 0 changes on the base
layers, pins, outline, ports, clock tree and M4 to M9 with V3 to V8, seven
planted faults caught, setup +39.2 ps, hold +12.2 ps, drop 2.53%, power
53.278 mW; its figures replace those of the 4.0-h trial in
``runs/signoff.csv``. The views, the model check, DRC draws and the bin were
not run for the trial.
