Release 4.0
===========

Release 4.0 is the block on its fourth base layers, laid out anew by this
checkout's flow from its own synthesis in a 1.6:1 outline of 159.84 x 100.0
um (15,984 um2), against 174.906 x 109.350 um (19,126 um2) for release 3.1.
The function is release 3.1's, with STATUS bit 3 PROTO_SEEN as ordinary RTL,
and the version byte is 0x40 (base stepping 4, metal stepping 0). It is
signed off at 1,200 MHz (``signoff/txd_1200.toml``) with the 1,000 MHz bin
on the same layout (``signoff/txd.toml``). The release is commit 9afd974.

``make release`` in a clean clone of 9afd974 did not finish. It exited with
status 2 at the DRC stand-in, and its last step, the grade's release bars,
was run by hand in the same clone (run release-4.0-clean, below). The
Floorplan and Clock tree chapters of that commit give the figures of layout
4.0-h, the first 4.0 candidate on a die 99.9 um high, and some other
documents and the stand-in's window lists are those of release 3.1 or of the
3.x window grid (Documents at the release commit, below). The documents that
describe the release layout are those of the commit that adds this record.

What the release contains against release 3.1:

- RTL: the version byte 0x40; the unit and SRAM clock gates are ICGx4 LVT in
  place of ICGx2 RVT (``rtl/txd_clock_gate.sv``). Nothing else changes.
- Outline: core 155.52 x 97.74 um at 62.7% starting utilization, die 100 um
  high with a north margin of 2.26 um (Floorplan chapter, Outline).
- Floorplan: the WHT lane's registers held in a region beside the WHT rate
  table, the rate-table regions sized to their cells, placement density 0.58.
- Power grid: M9 straps symmetric about the middle of the die, checked after
  the grid is drawn, so that a copy mirrored east to west needs no shift of
  the bump array.
- Repair on extracted wires at 40 ps of setup and 10 ps of hold.
- Checks: the drop at all 32 placements held to the 2.7% bar with the
  excluded list equal to the placements over it (H39); M1 in a stepping only
  under new V1 vias inside cell pins, and the router's rule check over the
  final DEF (H40, H41); the DRC stand-in judged by shape (H42); the bin's
  release-only fault and its own plants (H43); the release and version of the
  Integration notes against the build (H38).

The placements tried, each with its figures and why it was kept or dropped,
are in the run record Floorplan of release 4.0; the worst path from the
input's active bank and the residual copies in the run record Worst setup
path of release 3.1 and the residual copies; the trial stepping in the run
record Trial stepping of release 4.0.

Run release-4.0-clean
---------------------

A clean clone of the release commit 9afd974 with an empty build folder ran
``make release`` (13:07 to 15:35 UTC, 2 h 27 min). It built the layout from
synthesis, the hand-off views and the bump feed, then ran side by side the
whole sign-offs with the own checks, the release checks and the reports, and
then the DRC stand-in, where it stopped with exit 2:

============================================  ===============================================================
step                                          verdict
============================================  ===============================================================
whole sign-off, grade (``txd_1200.toml``)     SIGNOFF PASS, 30 checks passed (lock, frozen, antenna and levels
                                              not applicable), ten planted faults, record within 2%
whole sign-off, bin (``txd.toml``), under     SIGNOFF PASS, eleven planted faults (``clock_gate_open`` of the
the release bars                              bin's idle check among them), record within 2%
own checks, grade and bin                     passed (scan, reset, idle power, Vt, spares, SRAM reads, plants)
``ir-phases``                                 PASS, 64 runs; 28 allowed within 2.7%, excluded my my_vss r180
                                              r180_vss equal to the placements over the bar; bin all within
``drc-latchup``                               clean: 0 markers, farthest device 12.40 um from a tie, 2,288 taps
``clock-margin``, ``clock-margin-bin``        pass, every margin at least 10 ps (39.6 ps smallest)
``gate-enables``                              pass, worst +47.9 ps (u_lvl_wht's SRAM gate enable)
``macro-hold``                                pass, worst +26.2 ps (u_inbuf1, wd_in[51]), an estimate
``release-version``                           pass, release 4.0 with version byte 0x40 (the check then held
                                              the release and version byte alone)
model check                                   PASS, every boundary port within its bounds (worst -4.24 ps,
                                              ec_ready hold at SS, against -5 ps)
``drc-standin``                               FAIL: 124 windows, 195,057 markers, 2 refused (M4.S.3 and
                                              M4.S.4 at (63.577, 34.770) um in window 6,3, shapes of a routed
                                              wire)
release bars, grade                           not reached by make release; run in the same clone with the same
                                              command line (``signoff run signoff/txd_1200.toml --release``)
                                              from 14:35 to 15:05: SIGNOFF PASS, eleven planted faults
============================================  ===============================================================

Its final DEF, GDS, netlist and SPEF equal those of run release-4.0-main
(first 12 digits of sha256: aa9228fe38da, e508784f37d5, eed37c94e6f8,
00897d02900e; synthesized netlist 9d6497875aed), and every committed view
equals its build (the rebuilt checks, 11 of 11 and 12 of 12).

The two refused markers are of the deck's tip to tip rules for M4 ends on
adjacent tracks (40 nm). Window 6,3 lies in channel 2, between u_rec_idtx
and u_rec_dct; sign-off's draw at seed 2 (run drc40-seeds-l) drew it and
judged it clean, because sign-off counts M4.S.3 and M4.S.4 among the rules
that stock blocks break, and the router's own rule check over the final DEF
(``make route-drc``) passed with 0 violations. The stand-in refuses any marker
at a routed wire (design review H42). The pair of shapes behind the markers
was not traced and the layout was not changed for them; the item is open.

Documents at the release commit
-------------------------------

The flow of 9afd974 builds the release layout, as the clean run shows, but
several of its documents and lists do not describe that layout. Each was
found by comparing the file at 9afd974 (``git show 9afd974:FILE``) with the
later commits.

============================  ======================  ============================  ==============================
file at 9afd974               figure                  at 9afd974 (layout 4.0-h)     release layout (run
                                                                                    release-4.0-main)
============================  ======================  ============================  ==============================
Floorplan chapter             die                     159.840 x 99.900 um, 15,968   159.840 x 100.000 um, 15,984
                                                      um2, without the raise to     um2
                                                      100 um and its reason
Floorplan chapter             after placement         36,671 cells, 5,556 um2       36,798 cells, 5,567 um2
Floorplan chapter             routed                  39,092 cells, 5,804 um2,      39,723 cells, 5,857 um2, 66.3%
                                                      65.9%
Floorplan chapter             rows under 20% density  6.9%                          5.4%
Clock tree chapter            clk insertion after     196.5 ps (23.6%), six levels  202.6 ps (24.3%), seven levels
                              routing at SS
Clock tree chapter            repair on extracted     5 ps of setup and of hold     40 ps of setup and 10 ps of
                              wires                                                 hold, as
                                                                                    flow/backend_config.tcl of
                                                                                    9afd974 sets them
Clock tree chapter            clock buffers, axi_clk  275, one BUFx4 and a BUFx8    261, two BUFx4 and a BUFx16f
                              balancing
run record Floorplan of       run named               4.0-h (39,092 cells, 196.5    4.0-l (39,723 cells, 202.6 ps)
release 4.0                   release-4.0-main        ps)
releases table                4.0 outline             15,968 um2                    15,984 um2
Design review, H37.2          rows under 20%          6.9%, 220.7 um2               5.4%, 171.6 um2
                              density, north-east
                              corner
============================  ======================  ============================  ==============================

Those figures belong to layout 4.0-h, on which the chapters were written
before the die was raised to 100 um. Others at the release commit had not
been brought to release 4.0 at all:

============================  ======================  ============================  ==============================
file at 9afd974               figure                  at 9afd974 (release 3.1 or    release layout
                                                      the 3.x grid)
============================  ======================  ============================  ==============================
README                        present release         3.1, commit 77e1ef1, with     4.0
                                                      3.1's targets table
Integration notes             IR_EXCLUDED             mx mx_vss r180_x25            my my_vss r180 r180_vss, as
                                                      r180_vss_x25 (release 3.1)    flow/ir_phases.mk of 9afd974
                                                                                    holds it
Checks chapter, DRC sections  window grid, stand-in   18 by 11 windows, plants in   16 by 10 windows, plants in
                              plants, latch-up        6,1 and 17,5 with the lines   9,0 and 15,3, the 4.0 GDS
                                                      of the 3.1 layout, latch-up
                                                      on the 3.0 GDS
Verification chapter          surviving mutants       three, the third at the       two (29 of 30, 19 of 20)
                                                      version tie of byte 0x31
flow/drc.mk                   DRC_DRAWN_WINDOWS       12,8 8,7 9,5 1,4 5,1 12,0     4,0 7,3 12,0 3,2 5,1 6,2 9,1
                                                      14,1 17,0 13,8 9,8 14,8       10,0 13,1 15,5 9,9 9,6
flow/drc.mk                   DRC_FAULT_WINDOWS       6,1 17,5                      9,0 15,3
flow/drc_standin_rules.toml   evidence of each entry  counts of the 3.0 runs        counts of the 4.0 runs
============================  ======================  ============================  ==============================

The window lists were chosen on the 18 by 11 grid of the 3.x die, and 17,0
and 17,5 lie off the 16 by 10 grid of the 4.0 die. ``make release`` runs
neither ``drc-standin-drawn`` nor ``drc-standin-fault``, so the clean run did
not use the two lists, and the rules file differs in its evidence text only.
The unit benches' scripts (``tests/unit/*/run.sh``) also changed after the
release commit, to read an LVT copy of the sequential cell models, because
``make unit`` had failed in CI on the missing model of the ICGx4 LVT gate.

``make release-version`` now compares the die of the Floorplan chapter with
the build's abstract and final DEF, and the insertion of the Clock tree
chapter with the grade's sign-off report and the routing log, and it runs
after the sign-off runs. On copies of the present chapters with the figures
of 4.0-h it failed with:

.. code-block:: text

   release_version: mismatch, build/txd/faults/release_version/floorplan.rst gives a die of 159.840 x 99.900 um, build/txd/views/txd.lef 159.840 x 100.000 um
   release_version: mismatch, build/txd/faults/release_version/floorplan.rst gives a die of 159.840 x 99.900 um, build/txd/final/txd.def 159.840 x 100.000 um
   release_version: mismatch, build/txd/faults/release_version/floorplan.rst gives 15,968 um2, build/txd/views/txd.lef 15984.0 um2
   release_version: mismatch, build/txd/faults/release_version/clock_tree_signoff.rst gives an insertion of 196.5 ps on clk, sign-off's report 204.14 ps
   release_version: mismatch, build/txd/faults/release_version/clock_tree_routed.rst gives an insertion of 196.5 ps after routing, the routing log 202.6 ps

Those are ``make fault-release-die``, ``fault-release-insertion`` and
``fault-release-routed`` on the build of run release-4.0-main. The Clock tree
chapter of 9afd974 itself has no sentence on sign-off's arrival, and the
check stops on it with exit 2. With the RTL, design files and sign-off
configurations of release 4.0 the check passed on the same build (die
159.840 x 100.000 um, 204.1 ps at SS). It has not run inside ``make
release``.

Run release-4.0-main
--------------------

In the working checkout the release layout is run 4.0-l (commit c73fe50 and
the views of commit 9f503e9). On it the whole sign-off of the grade ran with
``--record`` (SIGNOFF PASS, 30 checks, ten planted faults) and the whole
sign-off of the bin with ``--record`` (SIGNOFF PASS, 30 checks, ten planted
faults), then the own checks of both configurations (passed), gate-enables,
macro-hold and clock-margin (passed), and the drop at 30 of the grade's 32
placements before the run was stopped for the clean run. Its layout files
equal those of run release-4.0-clean: final DEF aa9228fe38da, GDS
e508784f37d5, netlist eed37c94e6f8, SPEF 00897d02900e (first 12 digits of
sha256).

3.1 against 4.0
---------------

Release 3.1 (run release-3.1-clean) against 4.0 (runs release-4.0-main and
release-4.0-clean, whose layout files are equal), at 1,200 MHz and on the
same layout at 1,000 MHz. Sign-off's figures unless named otherwise.

==========================================  ====================  ====================  ====================  ====================
figure                                      3.1, 1,200 MHz        4.0, 1,200 MHz        3.1, 1,000 MHz        4.0, 1,000 MHz
==========================================  ====================  ====================  ====================  ====================
die                                         174.906 x 109.350 um  159.840 x 100.000 um  same                  same
                                            19,126 um2            15,984 um2
core                                        170.586 x 107.190 um  155.520 x 97.740 um   same                  same
                                            18,285 um2            15,200.5 um2
utilization, cells and macros over the      55.3%                 66.7%                 same                  same
core (sign-off)
cells, synthesized (sign-off's count) /     34,296 / 39,379       33,980 / 39,723       same                  same
placed
cell area, placed                           5,822.1 um2           5,857.2 um2           same                  same
wire length                                 262,231 um            273,662 um            same                  same
wire capacitance                            42.40 pF              44.99 pF              same                  same
setup, func SS / TT / FF                    +38.7 / +124.0 /      +39.2 / +130.3 /      +205.7 / +291.0 /     +206.2 / +297.3 /
                                            +159.8 ps             +161.8 ps             +326.8 ps             +328.8 ps
hold, func SS / TT / FF                     +27.8 / +18.4 /       +30.5 / +19.1 /       same                  same
                                            +10.5 ps              +12.2 ps
setup, shift SS / TT / FF                   +733.0 / +807.5 /     +744.6 / +814.0 /     same                  same
                                            +849.6 ps             +853.7 ps
clock mean arrival, clk / axi_clk, SS       214.2 / 216.7 ps      204.1 / 205.0 ps      same                  same
clock mean arrival, clk / axi_clk, FF       123.6 / 123.3 ps      119.8 / 120.9 ps      same                  same
clock skew / port skew                      13.2 / 6.9 ps         16.9 / 10.1 ps        same                  same
clock slew at the registers, TT             31.5 ps               32.7 ps               same                  same
power, workload, TT                         53.339 mW             53.278 mW             44.624 mW             44.574 mW
internal / switching / leakage              21.306 / 5.893 /      21.232 / 5.903 /      17.769 / 4.914 /      17.707 / 4.923 /
                                            0.940 mW              0.943 mW              0.940 mW              0.943 mW
clock tree / registers / logic / SRAMs      3.561 / 7.768 /       3.421 / 7.774 /       2.970 / 6.480 /       2.854 / 6.485 /
                                            4.355 / 37.655 mW     4.442 / 37.641 mW     3.636 / 31.538 mW     3.710 / 31.525 mW
idle against sustained, whole / cells       4.7 / 4.2%            4.8 / 4.3%            5.2 / 4.2%            5.3 / 4.4%
Vt mix after leakage recovery, RVT / LVT /  84.1 / 9.2 / 6.6%     83.4 / 9.6 / 7.0%     same                  same
SLVT
drop at R0, VDD / VSS                       2.27 / 2.54%          2.22 / 2.53%          1.90 / 2.13%          1.86 / 2.12%
drop, worst allowed placement               R180 VDD 2.601% (of   VDD 2.581% at MX and  R180 VDD 2.178% (of   VDD 2.161% at MX and
                                            28)                   at R0 with VSS at     28)                   at R0 with VSS at
                                                                  (25, 25) (of 28)                            (25, 25) (of 28)
clock pin margin at FF, axi_clk / clk late  40.2 / 58.0 ps        39.6 / 65.8 ps        40.2 / 58.0 ps        39.6 / 65.8 ps
clock pin margin at SS inside, axi_clk /    97.8 / 107.8 ps       87.9 / 98.0 ps        97.8 / 144.6 ps       89.2 / 151.3 ps
clk late
clock pin margin at SS with the ports,      76.8 ps               80.4 ps               97.8 ps               89.2 ps
axi_clk late
clock gate enables, worst (SS)              +44.6 ps              +47.9 ps              more                  more
SRAM pin hold, worst (FF, estimate)         +25.1 ps              +26.2 ps              same                  same
DRC windows drawn by sign-off               153 of 198            122 of 160              same layout           same layout
==========================================  ====================  ====================  ====================  ====================

The breakdown of power by kind (internal, switching, leakage) and by part
(clock tree with the clock gates, registers, other logic, SRAMs with the
3.6 or 3 mW of each macro) is sign-off's power check. The smaller die did
not shorten the wire: placement spreads the cells at a density of 0.58 over
a core of 66.7% utilization, and the WHT lane stands beside its rate table,
about 60 um east of the input unit, so wire grew by 4.4% and wire
capacitance by 6.1%. The clock tree's share of power fell by 0.140 mW with
the stronger clock gates and a shorter tree, which pays for the 0.087 mW
more in the other logic; sign-off power is 0.061 mW under 3.1's at 1,200 MHz
and 0.050 mW at 1,000 MHz.

The ICGx4 LVT gates lowered the insertion with no target per level or gate,
and skew and port register skew rose by 3.7 and 3.2 ps. On the worst setup
path, from ``u_input.active_row[2][82]`` to ``u_wht.row[2][6]`` (sign-off's
setup report of the grade in run release-4.0-main, functional mode, SS), the
launch clock below u_gate_input reaches the start flop at 216.9 ps and the
capture clock below u_gate_wht reaches the end flop at 193.3 ps. Of those
23.6 ps, reconvergence pessimism returns 9.1 ps, so 14.5 ps of the period
are lost between the two branches, against 29.0 ps between u_gate_input and
u_gate_dct on release 3.1's worst path.

Of the clock pin margins, the FF margin with axi_clk late fell by 0.6 ps and
the SS margin inside the block with axi_clk late by 9.9 ps; both first paths
to fail are hold and setup paths between the counters and the register file
(Clock tree chapter), and every margin stays far over the 10 ps that the
constraints allow.

Worst slack by kind of path, from ``make path-kinds`` on the final netlist
and the flow's SPEF (run release-4.0-clean; 3.1 from run release-3.1-clean),
in ps. Setup at 833 ps:

===========  ========  ========  ========  ========  ========  ========
mode,        register  register  input     input     output    output
corner       3.1       4.0       3.1       4.0       3.1       4.0
===========  ========  ========  ========  ========  ========  ========
func, SS     +36.8     +40.7     +41.3     +39.3     +52.8     +65.0
func, TT     +249.4    +252.5    +141.2    +139.7    +125.6    +130.4
func, FF     +346.3    +361.0    +188.6    +187.9    +161.3    +162.2
shift, SS    +9,125.4  +9,116.1  +733.0    +745.1    +6,549.5  +6,571.0
shift, TT    +9,412.5  +9,403.9  +807.9    +815.0    +6,683.6  +6,701.5
shift, FF    +9,513.3  +9,528.0  +850.0    +854.7    +6,758.8  +6,775.1
===========  ========  ========  ========  ========  ========  ========

Setup at 1,000 ps, functional mode (register / input / output): 3.1 +203.8 /
+208.3 / +219.8 ps at SS, +416.4 / +308.2 / +292.6 ps at TT, +513.3 / +355.6
/ +328.3 ps at FF; 4.0 +207.7 / +208.7 / +232.0 ps at SS, +419.5 / +306.7 /
+297.4 ps at TT, +528.0 / +354.9 / +329.2 ps at FF. Hold, both periods and
both modes:

===========  ========  ========  ========  ========  ========  ========
corner       register  register  input     input     output    output
             3.1       4.0       3.1       4.0       3.1       4.0
===========  ========  ========  ========  ========  ========  ========
SS           +28.0     +30.9     +49.6     +61.2     +134.0    +146.4
TT           +18.8     +19.6     +25.9     +36.6     +88.0     +95.4
FF           +11.3     +12.5     +11.9     +23.6     +61.8     +64.6
===========  ========  ========  ========  ========  ========  ========

Lower than 3.1's are the input setup at every corner and both periods, by
0.7 to 2.0 ps (in_valid to the input unit's capture register, whose enables
fan out over the smaller die's rows), and the scan shift mode's register
setup at SS and TT, by about 9 ps of some 9.1 ns. Every kind stays far over
its bar.

Not run and open
----------------

- Drop: MY and R180 with the bump array on the block's corner, which release
  3.1 allowed, are at 2.92 to 2.95% at u_inbuf0 and are not allowed on 4.0
  (the nearest bump column lies 8 to 25 um east of that macro at the west end
  of the row). MX with the array on the corner and R180 moved 25 um east,
  which 3.1 did not allow, are. So 4.0 allows 28 placements, but not the 28
  of 3.1. Bringing more supply to the west end (a row moved east or
  horizontal straps below M8 over u_inbuf0) is work for the next base layers.
- The drop at SS or FF power, and placements off the 25 um grid, were not run.
- DRC: make release stops at the stand-in on two markers of M4.S.3 and
  M4.S.4 at a routed wire in window 6,3 (above); 38 of 160 windows of the
  release GDS were drawn by no sign-off draw and rest on the stand-in (run
  record DRC of release 4.0).
- The trial stepping ran on the release layout in the working checkout, not
  in the clean run (make release does not run it); its views, model check,
  DRC draws and the bin were not run (run record Trial stepping of release
  4.0).
- The worst setup path still starts at the active bank (+39.2 ps); the
  residual copies are not taken because of the power goal.
- Every SRAM figure rests on the kit's typical-only SRAM views.
- Sign-off's RTL comparison rests on random cycles for 635 of 20,655 compare
  points; two mutants survive, both shown before to change no output.
- The 35 draws of the first 4.0 candidate (layout 4.0-h, the 99.9 um die)
  do not count on the release GDS.
- The Floorplan and Clock tree chapters of the release commit give the die
  and insertion of layout 4.0-h, and the README of that commit is release
  3.1's (Documents at the release commit). The comparison of the die and
  the insertion with the build has run by hand and on its plants, not yet
  inside ``make release``.
