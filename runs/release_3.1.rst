Release 3.1
===========

Release 3.1 is a functional metal-only stepping of release 3.0. It adds
STATUS bit 3, PROTO_SEEN, a flag that a protocol error was counted since
counter 4 was last cleared (Interface chapter, Register interface), built
from spare cells that release 3.0 placed, and it sets the version byte to
0x31 (base stepping 3, metal stepping 1). No cell is added, removed or
moved: the base layers and M4 to M9 with V3 to V8 are release 3.0's, and
only M2, M3, V1 and V2 change. Both configurations are signed off on the 3.1
layout, the 1,200 MHz grade (``signoff/txd_1200.toml``) and the 1,000 MHz
bin (``signoff/txd.toml``). The release is commit 77e1ef1; the documents
that go with it are those of the commit that adds this record.

What the release contains against release 3.0:

- Function. ``flow/eco/release_3_1.patch`` is the RTL change against
  release 3.0 (the flag register in ``rtl/txd.sv`` on the free-running clk,
  STATUS bit 3 in ``rtl/txd_regs.sv``, VERSION 0x31); ``make eco-rtl``
  applies it to a copy of release 3.0's RTL and finds the result equal to
  ``rtl/``. The testbench checks the flag after each kind of protocol error,
  at clears that meet an error, across both resets and in every STATUS read
  (run record Testbench of release 3.1).
- Layout. ``make base`` rebuilds release 3.0 from commit ae27601 with that
  commit's own flow and holds it to ``flow/eco/base_3.0.sha256``; the patch
  ``flow/eco/release_3_1.txt`` connects the spare cells on its routed
  database (``flow/metal.mk``, ``flow/eco_metal.tcl``).
- Checks in the release (H32, H36). ``make release`` runs the drop at every
  allowed placement for both configurations, latch-up, the DRC stand-in, the
  clock pin margin of the grade and the bin, the gate enables and the SRAM
  pin hold, each with its bar, and the own checks of each configuration with
  its own design file (run record Release checks for 3.1).
- DRC (H34). The stand-in fails on any marker outside its list (run record
  DRC of release 3.1).
- Drop (H35). Every placement runs; MX on a corner of the array's cells and
  R180 moved 25 um east are no longer allowed (run record Drop at every
  placement, Integration notes).

The stepping
------------

Release 3.0's routed database is rebuilt from its commit in
``build/base-3.0`` (3 min 40 s at 8 threads in the working checkout). Its
final DEF, GDS, netlist and SPEF and its synthesis equal the release 3.0
record (sha256 a30ba262376b, aa0ac305a3b5, da254328c5f5, 06453d4c8d45,
a9f919a89dc2).

The flag and its read term, gate by gate (``flow/eco/release_3_1.txt``):

=========================  ======================================  ====================================
spare cell                 function                                inputs
=========================  ======================================  ====================================
u_select.spare_flop_4      PROTO_SEEN, QN = !flag                  D from spare_select_reset_4, clk
spare_select_reset_4       D = next & !rst_core                    spare_clk_reset_n (already there),
                                                                   next
spare_select_inv_6         flag = !QN                              QN
spare_select_nor_8         keep_n = !(flag | proto_error)          flag, net915 (proto_error behind two
                                                                   repair inverters)
spare_select_nor_9         next = !(keep_n | count_clear[4])       keep_n, _11322_ (count_clear[4])
spare_regs_nor_3           term = STATUS select & !core_rst &      _28939_ (the inverted select of
                           flag                                    STATUS bit 2), QN
spare_regs_mux_0 (AO22)    read_value[3] = term | read_value[3]    term, _28988_ (the OR3 of
                           of 3.0                                  read_value[3]), tie-high twice
=========================  ======================================  ====================================

The AO32 that loads read_data[3] (``_56980_``) moves both of its
read_value[3] pins to the AO22's output, and version bit 0's buffer moves
to its tie-high net. The spares were chosen by their distance to the nets
that they join: u_select's group 2 lies 10 to 18 um from proto_error's
copy at the counter-4 enables, from count_clear[4] and from the read
logic, and u_regs's group 0 within 5 um of the read multiplexer. The flop
is on the free-running clk because spare flops have no gated clock; the
RTL puts the flag on clk for the same reason. A first form of the patch
loaded the STATUS select ``_28938_`` itself with the AO22; the router then
moved a neighbour's via stack (net963) on M4 to M6, and the patch now loads
the select's inverse through a NOR2, which keeps every change on M2 and M3.

Spares used and left by unit and kind, listed / used / left
(``make spares-used``); every other unit and kind is unused:

===========  ========  ========  ========  ========  ========  ========
unit         nor       inv       mux       flop      reset     tie
===========  ========  ========  ========  ========  ========  ========
u_select     12/2/10   9/1/8     3/0/3     6/1/5     6/1/5     6/0/6
u_regs       8/1/7     6/0/6     2/1/1     4/0/4     4/0/4     4/1/3
===========  ========  ========  ========  ========  ========  ========

The stage stops on any cell added, removed, moved or resized, any of the
163,116 signal pins off the net that the patch gives it, router markers or
antenna violations; it reported 311,723 cells unchanged, every pin on its
expected net, 0 markers and 0 antenna violations. ``make check-eco-plants``
shows each of the stepping's checks failing on a bad input: a pin moved in
the route's hook that the patch does not name (the pin check), a patch net
that only a lone repair inverter drives (the reference netlist), the flag
cleared by the complement of count_clear[4] (equivalence: not equivalent)
and the RTL patch with the version byte of 3.0 (``make eco-rtl``); all four
were caught.

Changed nets, each net's whole route after the change (``make final``,
``scripts/eco_compare.py``):

======================================  ==========  ===========================================
net                                     route       layers and vias
======================================  ==========  ===========================================
_11322_ (count_clear[4])                11.286 um   M2 8.478, M3 2.808 um; V1 3, V2 6
_28939_ (STATUS select, inverted)       10.368 um   M2 3.150, M3 7.218 um; V1 11, V2 13
_28988_ (read_value[3] of 3.0)          5.346 um    M2 4.158, M3 1.188 um; V1 2, V2 6
eco_proto_seen                          0.342 um    M2 0.216, M3 0.126 um; V1 2, V2 2
eco_proto_seen_keep_n                   0.864 um    M2 0.864 um; V1 2
eco_proto_seen_next                     0.936 um    M2 0.540, M3 0.396 um; V1 2, V2 2
eco_read_value_3                        5.580 um    M2 4.428, M3 1.152 um; V1 3, V2 8
eco_status_proto_seen                   1.512 um    M2 1.080, M3 0.432 um; V1 2, V2 2
net915 (proto_error)                    36.762 um   M2 8.370, M3 20.835, M4 7.173, M5 0.384 um
                                                    (M4 and M5 as in 3.0); V1 27, V2 36, V3 16,
                                                    V4 2
scan_chain_6_u_select.spare_flop_4      16.236 um   M2 12.708, M3 3.528 um; V1 3, V2 7
spare_regs_high_0                       6.174 um    M2 5.130, M3 1.044 um; V1 11, V2 9
spare_regs_low_0                        5.472 um    M2 3.960, M3 1.512 um; V1 14, V2 7
spare_select_low_2                      3.312 um    M2 2.376, M3 0.936 um; V1 14, V2 8
u_regs.g_version[0].u_tie.high          0.054 um    M2 0.054 um; V1 2
u_regs.g_version[0].u_tie.low           no wire     none
======================================  ==========  ===========================================

In all 15 nets changed, each named by the patch: 44.244 um of M2 and
20.790 um of M3 added, 5.787 and 3.042 um removed, V1 +29/-24 and V2
+49/-12 by place. ``make metal-compare`` found every base layer and all
311,723 cell instances equal to release 3.0's, M2 0.8319 um2 and M3 0.4209
um2 changed, and M4 to M9 and V3 to V8 equal. Sign-off's [frozen] table
starts from the base's final DEF, keeps base layers, pins, pin order,
outline, ports and the clock tree, and holds M4 to M9 and V3 to V8.

The reference netlist is the base's synthesis with the nine spare cells that
the patch reaches, their inputs traced back through the layout's repair and
tree buffers to the nets that synthesis named (``make reference``; the flop
stands as the plain flop that synthesis maps to, its scan pins left off).
Sign-off compares the final netlist with it (equiv) and with the RTL (rtl).
``make eco-equivalence`` proves the final netlist against ``rtl/``: the
search follows the stages of a new synthesis of the 3.1 RTL, in whose proof
copy the spare flop carries that synthesis's name of the flag register
(``flow/eco/release_3_1.registers``). It proved the netlist equal in
9.3 s of search (run release-3.1-clean); without that name the same job ended undecided on read_data[3],
and with the base's own stages it found no relation between the registers.

Fan-out slack
-------------

``make eco-fanout`` times the 62 endpoints in the fan-out of the 15 nets in
both modes at SS and FF, before (the base) and after, with clk at 833 and
1,000 ps. The worst of each session did not move by more than 0.04 ps:

========  =======  =============================  ==============================
session   check    833 ps                         1,000 ps
========  =======  =============================  ==============================
func SS   setup    +37.09 -> +37.05 ps            +204.09 -> +204.05 ps
                   (u_select.count_proto[30])     (u_select.count_proto[30])
func SS   hold     +88.84 -> +88.85 ps            as 833 ps
func FF   setup    +399.79 -> +399.78 ps          +566.79 -> +566.78 ps
func FF   hold     +31.65 -> +31.64 ps            as 833 ps
                   (u_regs.read_data[5])
shift SS  setup    +6,078.56 -> +6,077.44 ps      as 833 ps
                   (u_regs.read_data[31])
shift FF  hold     +31.65 -> +31.64 ps            as 833 ps
========  =======  =============================  ==============================

The endpoints that moved by more than 1 ps, each with the start point of its
worst path before and after (at 833 ps; at 1,000 ps the setup figures move
by the same amounts within 3.4 ps):

===================================  ========  ==========  =======================================================
endpoint                             session   change      path
===================================  ========  ==========  =======================================================
u_regs.read_data[3]/D                func SS   setup       the worst path was the core reset into the read
                                               -58.81 ps   multiplexer; it is now the STATUS address decode from
                                               (+90.26)    axi_araddr[5] through the new NOR2 and AO22 into the
                                                           AO32
u_regs.read_data[3]/D                func FF   setup       the core reset's path, two gates longer
                                               -25.40 ps
u_regs.read_data[3]/D                shift     setup       axi_araddr[5] (SS) and axi_araddr[2] (FF) through the
                                               -61.12 ps   same two gates
                                               (SS),
                                               -28.78 ps
                                               (FF)
u_select.spare_flop_5/SI             all       setup       the scan link from the flag flop, whose QN now also
                                               -52.69 ps   drives the inverter and the read term's NOR2 over
                                               (SS), hold  16.2 um of wire: slower, so hold gains
                                               +36.18 ps
u_regs.read_data[31]/D               func SS,  setup       the same start point, axi_araddr[2]; count_clear[4]'s
                                     shift SS  -1.12 ps    inverter _41165_ drives one more load
u_select.spare_flop_4/D              all       timed in    the new flag's inputs: setup +288.88 ps from
                                               3.1 only    proto_error, hold +139.00 ps at SS and +45.71 ps at
                                                           FF from count_clear[4]
===================================  ========  ==========  =======================================================

Every other endpoint moved by at most 1 ps. The reports are
``build/txd/fanout_slack/fanout_slack.rpt`` and
``build/txd/fanout_slack_1000/fanout_slack.rpt`` of the run.

Run release-3.1-clean
---------------------

A clean clone of the release commit 77e1ef1 with an empty build folder ran
``make release`` in 2 h 12 min 46 s. It rebuilt release 3.0 from commit ae27601
as the base, equal to the checksums of ``flow/eco/base_3.0.sha256``, applied
the stepping, and then ran the sign-offs, the release checks and the reports
side by side, the DRC stand-in and the release bars:

==========================================  =====================================================
run                                         verdict
==========================================  =====================================================
whole sign-off of txd_1200                  SIGNOFF PASS, 32 checks with [frozen] and the
                                            record, ten planted faults
whole sign-off of txd                       SIGNOFF PASS, 32 checks with [frozen] and the
                                            record, ten planted faults, twelve views rebuilt
own checks of design.json and of            passed, each of the nine
design_1000.json
model check                                 PASS, worst port -0.71 ps against flat timing
stepping's plants (``check-eco-plants``)    4 of 4 caught
equivalence of the stepping                 proved (``make eco-equivalence``)
release checks                              passed: ir-phases (56 runs), drc-latchup, clock-margin, clock-margin-bin, gate-enables, macro-hold
DRC stand-in                                pass: 158 windows, the 40 of sign-off's own draw aside, 240,773 markers, all of allowed rules and places
release bars of txd_1200 (``--release``)    SIGNOFF PASS, 32 checks, eleven planted faults (the clock gate fault of the idle power check among them)
==========================================  =====================================================

Its files equal those of the working checkout's runs (release-3.1-main)
byte for byte (sha256, first 12 digits):

========================  ============
file                      sha256
========================  ============
final/txd.def             6276544a1ce4
final/txd.gds             7c9bc9933f2b
final/txd.v               a06134d6b08e
final/txd.spef            61d737c1ee60
reference/txd.v           a76adc809ab8
synth/txd.v               39531d22f58b (the new synthesis that guides the proof)
========================  ============

All twelve committed views equal the clone's built views, which the rebuilt
checks of both sign-offs compared too.

The release checks, each with its bar, on the 3.1 layout of this run:

=================================  ============================  ===================================================
check                              bar                           figure
=================================  ============================  ===================================================
drop, grade, 28 allowed            at most 3% on each rail       all 28 within 3%, worst R180 with VDD at (25, 25) 2.601% on VDD (u_rec_idtx)
placements (``ir-phases``)
drop, bin, 28 allowed placements   at most 3% on each rail       all 28 within 3%, worst R180 with VDD at (25, 25) 2.178% on VDD
latch-up (``drc-latchup``)         clean                         0 markers, 0 devices beyond 30 um of a tie, 2,542
                                                                 taps, 1,634 s of deck time
clock pin margin, grade            at least 10 ps                FF 40.2 ps (axi_clk late) and 58.0 ps (clk late);
(``clock-margin``)                                               SS 97.8 / 107.8 ps inside, 76.8 ps with the ports
clock pin margin, bin              at least 10 ps                FF 40.2 / 58.0 ps; SS 97.8 / 144.6 ps, with the
(``clock-margin-bin``)                                           ports the same
clock gate enables                 at least 0 ps                 all 27 over 0, worst +44.6 ps
(``gate-enables``)                                               (u_inbuf1.u_gate.u_icg/ENA)
SRAM pin hold at FF                at least 0 ps, an estimate    +25.1 ps at worst (u_rec_dct.u_macro, wd_in[20])
(``macro-hold``)
DRC stand-in (``drc-standin``)     no marker outside its list    pass: 158 windows, the 40 of sign-off's own draw aside, 240,773 markers, all of allowed rules and places
=================================  ============================  ===================================================

Each bar was seen to fail once on a bad input: the clock margin, gate
enables, SRAM hold and latch-up in run checks31-faults (``make
release-faults``, run record Release checks for 3.1), the drop in run
drop-3.0-plant (9.365% with 7 of 20 VDD feed points, run record Drop at every
placement) and the stand-in in run drc-standin-fault-3.0 (M2.S.1 refused in
windows 6,1 and 17,5, run record DRC of release 3.1).

Run release-3.1-main
--------------------

In the working checkout, at commits ee7f831 to 77e1ef1, the stepping was
built and judged piece by piece before the clean run: the whole sign-off of
txd_1200 (every check passed but rebuilt, whose views were not yet
committed; the record's figures within their bounds without ``--record``),
the whole sign-off of txd after the views were committed (SIGNOFF PASS, 32
checks), ``make check-eco-plants`` (4 of 4 caught), ``make eco-fanout`` and
``make path-kinds`` at both periods. Its layout and views equal the clean
run's. The figures quoted in this record are the clean run's.

Files after the release commit
------------------------------

The documents that go with release 3.1 are those of the commit that adds this
record. Between the release commit 77e1ef1 and that commit these files
changed, and no other: ``README.md``, ``doc/checks.rst``, ``doc/design_review.rst``, ``doc/floorplan.rst``, ``doc/integration.rst``, ``runs/drc_3.1.rst``, ``runs/release_3.1.rst`` (this record) and ``runs/runs.csv``. None of them is read by a make target
of the release.



Release 3.0 against 3.1
-----------------------

Release 3.0 (run release-3.0-main) against 3.1 (run release-3.1-clean), at
1,200 and 1,000 MHz on each layout. Slack by kind of path is from ``make
path-kinds`` on the final netlist and the flow's SPEF, at ``clk_period`` 833
and 1000. Worst setup slack by kind, in ps:

===========  ========  ========  ========  ========  ========  ========  ========  ========
mode,        register  register  input     input     output    output    register  register
corner       3.0 1200  3.1 1200  3.0 1200  3.1 1200  3.0 1200  3.1 1200  3.0 1000  3.1 1000
===========  ========  ========  ========  ========  ========  ========  ========  ========
func, SS     +36.8     +36.8     +41.3     +41.3     +52.8     +52.8     +203.8    +203.8
func, TT     +249.4    +249.4    +141.2    +141.2    +125.6    +125.6    +416.4    +416.4
func, FF     +346.3    +346.3    +188.6    +188.6    +161.3    +161.3    +513.3    +513.3
shift, SS    +9,125.4  +9,125.4  +733.0    +733.0    +6,549.6  +6,549.5  as 1200   as 1200
shift, TT    +9,412.7  +9,412.5  +807.9    +807.9    +6,683.6  +6,683.6  as 1200   as 1200
shift, FF    +9,513.3  +9,513.3  +850.0    +850.0    +6,758.8  +6,758.8  as 1200   as 1200
===========  ========  ========  ========  ========  ========  ========  ========  ========

At 1,000 ps the input and output setup of 3.1 are +208.3 and +219.8 ps at SS,
+308.2 and +292.6 ps at TT and +355.6 and +328.3 ps at FF, as 3.0's. Worst
hold slack by kind, in ps, for both periods and both modes:

===========  ========  ========  ========  ========  ========  ========
mode,        register  register  input     input     output    output
corner       3.0       3.1       3.0       3.1       3.0       3.1
===========  ========  ========  ========  ========  ========  ========
SS           +28.0     +28.0     +49.6     +49.6     +134.0    +134.0
TT           +18.8     +18.8     +25.9     +25.9     +88.0     +88.0
FF           +11.3     +11.3     +11.9     +11.9     +61.8     +61.8
===========  ========  ========  ========  ========  ========  ========

No kind moved by more than 0.2 ps: the new paths (the flag's inputs and the
STATUS read term) are short of every kind's worst path, as the fan-out
timing shows. The other figures:

==========================================  ====================  ====================  ====================  ====================
figure                                      3.0, 1,200 MHz        3.1, 1,200 MHz        3.0, 1,000 MHz        3.1, 1,000 MHz
==========================================  ====================  ====================  ====================  ====================
setup, func SS (sign-off)                   +38.7 ps              +38.7 ps              +205.7 ps             +205.7 ps
hold, func FF / SS (sign-off)               +10.5 / +27.8 ps      +10.5 / +27.8 ps      +10.5 / +27.8 ps      +10.5 / +27.8 ps
power at TT, workload (sign-off)            53.339 mW             53.339 mW             44.624 mW             44.624 mW
idle power at TT, whole / cells             4.7 / 4.2%            4.7 / 4.2%            5.2 / 4.2%            5.2 / 4.2%
static drop R0, VDD / VSS (sign-off)        2.27 / 2.54%          2.27 / 2.54%          1.90 / 2.13%          1.90 / 2.13%
static drop, worst allowed placement        MX VDD 2.895% (of 14  R180 VDD 2.601% (of   not run               R180 VDD 2.178% (of
                                            run)                  28)                                         28)
clock pin margin at FF, axi_clk / clk late  40.2 / 61.1 ps        40.2 / 58.0 ps        40.2 / 61.1 ps        40.2 / 58.0 ps
clock pin margin at SS, inside, axi_clk /   97.8 / 121.2 ps       97.8 / 107.8 ps       not run               97.8 / 144.6 ps
clk late
clock pin margin at SS with the ports,      76.8 ps               76.8 ps               not run               97.8 ps
axi_clk late
cells (sign-off's count), placed            34,287, 39,379        34,296, 39,379        same                  same
wire length                                 262,175 um            262,231 um            same                  same
latency, worst of all runs                  41 cycles             41 cycles             41 cycles             41 cycles
==========================================  ====================  ====================  ====================  ====================

Two figures moved, both on the clock pin margin with clk late, each by a
path that the stepping added. At FF the first path to fail is now the
flag's clear, ``u_regs.count_clear[4]`` to ``u_select.spare_flop_4/D``
(hold, 58.0 ps), which is shorter than the counters' clear paths because
the flag sits next to the register file. At SS inside the block it is now
the STATUS read term, ``u_rst_sync_core.sync_stage3`` to
``u_regs.read_data[3]/D`` (setup, 107.8 ps), two gates longer than in 3.0.
Both stay far over the 10 ps that the constraints allow. At 1,000 ps the SS
margin with clk late is set by hold (``u_regs.count_clear[1]`` to
``u_select.count_idtx[13]``, 144.6 ps), as in 3.0's bin run
(checks31-bin, 144.5 ps on the 3.0 layout). The reference netlist holds nine
cells more than the base's synthesis, the spares that the patch reaches; the
wire grew by 56 um, the patch's new M2 and M3.


Not run and open
----------------

- DRC: sign-off's draws cover 153 of the 198 windows of the 3.1 GDS (16 draws
  of 3.0 in the windows where the GDS files are equal, 8 draws of 3.1 at seeds
  16 to 31 in the working checkout, the four changed windows among them); the
  other 45 rest on the stand-in. The clean run's stand-in judged every window
  that its own sign-off draw left, since the earlier draws are not in a clean
  build folder. Narrow M2 or M3 wires too close along their length break no
  rule of the deck (run record DRC of release 3.1).
- The four placements that the Integration notes no longer allow were not run
  on the 3.1 layout; their figures are release 3.0's (run drop-3.0).
- The drop at SS or FF power, and placements off the 25 um grid, were not run.
- No mutant of sign-off's draws falls on the new RTL lines; the testbench's
  twelve planted faults of the flag stand in for them. The tie mutant of
  version bit 0 (stuck at 1) survives, because 0x31 sets that bit.
- The bin's four-state plant check reads design.json, whose bench runs the
  bin shares.
- Every SRAM figure rests on the kit's typical-only SRAM views.
- ``make trial`` and ``signoff/txd_trial.toml`` are release 3.0's trial
  stepping and were not run on 3.1.
- The layout items of the release 3.0 review (H37) stay for the next base
  layers, listed in the README.
