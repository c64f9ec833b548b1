Release 3.0
===========

Release 3.0 is the block on its third base layers, laid out anew by its own
flow from its own synthesis at 833 ps and signed off for the 1,200 MHz grade,
with the 1,000 MHz bin signed off on the same layout. The function,
interface, outline, pin edges and the other targets are those of release 2.0.
The ID register reads 0x54584430 (base-layer stepping 3, metal stepping 0).
The release is commit ae27601. Later commits change documents and run records
only; the documents that go with the release are those of commit
577177f.

What changed against release 2.0:

- Timing. Synthesis and repair map with RVT, LVT and SLVT, synthesis runs at
  high effort, and leakage recovery returns to RVT what slack allows
  (Closing 833 ps). No RTL changed for timing.
- Constraints. The functional constraints take clk's period from
  ``clk_period`` (833 ps unless set), and ``signoff/txd_1200.toml`` signs off
  the grade while ``signoff/txd.toml`` signs off the bin at 1,000 ps.
- Version ties. Each bit's TIELO, TIEHI and buffer stand side by side in one
  row, held in place, and the spare check bounds each tie to 0.36 um from its
  buffer (planted fault version_tie_far).
- Spares. The spare script places the release 2.0 set by plain commands with
  its clock, reset and scan nets named in the settings; one inverter a domain
  gives the spare reset gates their reset.
- Scan enable. The scan_en and scan_mode trees are repaired for slew at global
  route with their case analysis lifted, and leakage recovery leaves them alone
  (below).
- Checks. ``make check-unknown-plants`` (in CI and the own checks), ``make
  path-kinds``, ``make drc-latchup``, the root clock gates in ``make
  gate-enables``, and the clock pin margin in ``make trial``.

Run release-3.0-main
--------------------

In the working checkout at commit b98b1c0, the flow built the layout from
synthesis to GDS in 3 min 43 s,
``make views`` wrote the hand-off views, and sign-off ran whole twice on it:

======================================  ============================================
run                                     verdict
======================================  ============================================
``signoff run signoff/txd_1200.toml``   SIGNOFF PASS, 30 checks with ``--record``,
``--record``                            ten planted faults caught, 29 min 19 s
``signoff run signoff/txd.toml``        SIGNOFF PASS, 30 checks with ``--record``,
``--record``                            ten planted faults caught, 29 min 15 s
own checks (``make own-checks``)        passed, each of the nine
model check (``make model-check``)      PASS, worst port -0.71 ps against flat timing
======================================  ============================================

The record rows were written at commit be049f5. Between b98b1c0 and the
release commit ae27601 only the sign-off record, the trial patch's header
line, the DRC window survey's default draws, the scan description's line naming the functional clocks (which read
1.0 and 2.0 ns in the view that this run compared) and documents changed;
the layout's inputs did not.

Run release-3.0-clean
---------------------

A clean clone of commit ae27601 with an empty build folder ran ``make
release`` in 56 min 16 s:

======================================  ============================================
run                                     verdict
======================================  ============================================
whole sign-off of txd_1200              SIGNOFF PASS, 31 checks with the record,
                                        ten planted faults
whole sign-off of txd                   SIGNOFF PASS, 31 checks with the record,
                                        ten planted faults
own checks                              passed
model check                             PASS
release bars of txd_1200                SIGNOFF PASS, 31 checks, eleven planted
(``--release``)                         faults (the clock gate fault of the idle
                                        power check among them)
======================================  ============================================

Its files equal those of run release-3.0-main byte for byte (sha256, first
12 digits):

========================  ============
file                      sha256
========================  ============
final/txd.def             a30ba262376b
final/txd.gds             aa0ac305a3b5
final/txd.v               da254328c5f5
final/txd.spef            06453d4c8d45
synth/txd.v               a9f919a89dc2
========================  ============

All eleven committed views equal the clone's built views, which its
rebuilt checks compared too.

Timing plan against the result
------------------------------

Release 2.0's layout failed 1,647 endpoints at SS under the 1,200 MHz
constraints, by up to 123.6 ps (Release 2.0 timed at 833 ps). The plan
(Plan, Timing at 833 ps) took the speed from the thresholds, the synthesis
effort and leakage recovery, and kept the floorplan, the guides and the RTL.
Each step was judged on three placements (Closing 833 ps). The result on the
release layout, from ``make path-kinds`` (the flow's SPEF) and sign-off's
slack check:

==================================  ================  =================
figure                              planned           release 3.0
==================================  ================  =================
failing endpoints at SS             0                 0
worst register setup at SS          above 0           +36.8 ps (flow),
                                                      +38.7 ps (sign-off)
latency                             at most 46        41 cycles
SLVT / RVT after recovery           at most 25% /     6.6% / 84.1%
                                    at least 35%
RTL stages added                    none              none
==================================  ================  =================

Release 2.0 against 3.0
-----------------------

Release 2.0 at 1,000 MHz (runs release-2.0-main and paths-2.0) against 3.0 at
1,200 MHz and at 1,000 MHz on the same layout (run release-3.0-main). Slack by
kind of path is from ``make path-kinds`` on the final netlist and the flow's
SPEF (at ``clk_period`` 833 and 1000 for 3.0); sign-off's own extraction reads
register setup at SS about 2 to 5 ps better (Release 2.0, Slack by kind of
path).

Worst setup slack by kind, in ps:

===========  ========  ========  ========  ========  ========  ========  ========  ========  ========
mode,        register  register  register  input     input     input     output    output    output
corner       2.0       3.0 1200  3.0 1000  2.0       3.0 1200  3.0 1000  2.0       3.0 1200  3.0 1000
===========  ========  ========  ========  ========  ========  ========  ========  ========  ========
func, SS     +43.4     +36.8     +203.8    +48.8     +41.3     +208.3    +70.6     +52.8     +219.8
func, TT     +322.9    +249.4    +416.4    +207.3    +141.2    +308.2    +204.9    +125.6    +292.6
func, FF     +473.9    +346.3    +513.3    +293.3    +188.6    +355.6    +273.5    +161.3    +328.3
shift, SS    +9,043.4  +9,125.4  +9,125.4  +735.3    +733.0    +733.0    +6,470.6  +6,549.6  +6,549.6
shift, TT    +9,322.9  +9,412.7  +9,412.7  +810.5    +807.9    +807.9    +6,636.9  +6,683.6  +6,683.6
shift, FF    +9,473.9  +9,513.3  +9,513.3  +853.0    +850.0    +850.0    +6,730.4  +6,758.8  +6,758.8
===========  ========  ========  ========  ========  ========  ========  ========  ========  ========

Worst hold slack by kind, in ps. Hold does not depend on the period, so the
3.0 figures hold for both the grade and the bin; the shift mode's equal the
functional ones.

===========  ========  ========  ========  ========  ========  ========
mode,        register  register  input     input     output    output
corner       2.0       3.0       2.0       3.0       2.0       3.0
===========  ========  ========  ========  ========  ========  ========
func, SS     +28.7     +28.0     +45.1     +49.6     +146.9    +134.0
func, TT     +21.6     +18.8     +23.3     +25.9     +97.4     +88.0
func, FF     +12.1     +11.3     +14.9     +11.9     +65.9     +61.8
===========  ========  ========  ========  ========  ========  ========

Setup at 1,200 MHz is lower than 2.0's at 1,000 MHz by design, the 167 ps of
the shorter period less what the thresholds and the synthesis gave back. At
1,000 MHz the 3.0 layout has 160 ps more register setup slack at SS than 2.0.
Where 3.0 is worse than 2.0 by more than 1 ps at a period-independent
figure, the paths in the session reports show why:

- Output hold lost 12.9, 9.4 and 4.1 ps at SS, TT and FF. The worst output
  hold path is now ``u_output.beat_data[0][16]`` to ``ec_data[16]`` (+134.0
  ps at SS). Its launch flop is an LVT SDFHx1, which repair at 833 ps chose
  for the level port's setup, with a clock to QN of 68.4 ps at SS. The
  output hold budget is 0 ps, so a faster launch flop lowers the figure. It
  stays over 60 ps at every corner.
- Input hold at FF lost 3.0 ps, to +11.9 ps on ``in_desc[0]`` to
  ``u_input.cap_desc[0]``. The capture flop's clock arrives 24 ps after the
  mean arrival that the input budget counts from, and hold repair stopped at
  its 12 ps margin with one hold buffer (``hold6467``); 2.0's worst input
  path sat 2.9 ps above that margin.
- Register hold at TT lost 2.8 ps, on the scan link
  ``u_dct.u_fwd.column_major[1][4]`` to ``column_major[1][2]/SI``, repaired
  at FF to the same margin, which leaves TT where the repair put it.
- Input setup in shift lost 2.3, 2.6 and 3.0 ps at SS, TT and FF, on the
  reset pin path ``rst_n`` to ``u_rst_sync_core.sync_stage1``, whose bound
  moves with the clock tree's mean arrival, as in release 2.0.

The other figures:

==========================================  ==================  ==================  ==================
figure                                      2.0, 1,000 MHz      3.0, 1,200 MHz      3.0, 1,000 MHz
==========================================  ==================  ==================  ==================
setup, func SS (sign-off)                   +48.5 ps            +38.7 ps            +205.7 ps
hold, func FF / SS (sign-off)               +11.6 / +32.0 ps    +10.5 / +27.8 ps    +10.5 / +27.8 ps
setup, shift SS (sign-off)                  +734.3 ps           +733.0 ps           +733.0 ps
power at sign-off's corner (workload)       44.273 mW           53.339 mW           44.624 mW
sustained power at TT, whole / cells        29.779 / 15.784 mW  36.133 / 19.402 mW  30.269 / 16.172 mW
idle power at TT, whole                     1.598 mW, 5.4%      1.708 mW, 4.7%      1.579 mW, 5.2%
idle power at TT, standard cells            0.696 mW, 4.4%      0.806 mW, 4.2%      0.677 mW, 4.2%
SRAM power for the drop                     3 mW each           3.6 mW each         3 mW each
static drop R0, VDD / VSS                   1.90 / 2.11%        2.27 / 2.54%        1.90 / 2.13%
static drop, worst of 14 alignments         MX VDD 2.401%       MX VDD 2.895%       not run
cells after synthesis (sign-off's count)    34,416              34,287              34,287
placed cells                                39,263              39,379              39,379
cell area                                   5,830 um2           5,822 um2           5,822 um2
Vt mix RVT / LVT / SLVT                     91.3 / 8.7 / 0%     84.1 / 9.2 / 6.6%   84.1 / 9.2 / 6.6%
standard-cell leakage at TT                 7.67 uW             32.48 uW            32.48 uW
wire length                                 254,560 um          262,175 um          262,175 um
clock pin margin at FF, axi_clk late        41.8 ps             40.2 ps             40.2 ps
(inside and with the ports)
clock pin margin at FF, clk late            53.8 ps             61.1 ps             61.1 ps
latency, worst of all runs                  41 cycles           41 cycles           41 cycles
==========================================  ==================  ==================  ==================

The clock pin margin at FF is set by hold paths, which do not depend on the
period, so the bin has the grade's figure. At SS, where setup binds, the
grade's margin is 97.8 ps (axi_clk late) and 121.2 ps (clk late) inside the
block, and 76.8 ps with the ports (``u_rst_sync_axi.sync_stage3`` to
``in_ready``); the bin's was not run. The worst drop alignment was run for
the grade, whose SRAM power is the higher, and at R0 for the bin by its own
sign-off run.

Thresholds by unit after leakage recovery, RVT / LVT / SLVT in % (the
threshold report of ``make eco``, run on release 2.0's database with the
present script for the first column):

================  ====================  ====================
unit              2.0                   3.0
================  ====================  ====================
u_dct             83.7 / 16.3 / 0       73.2 / 13.9 / 12.9
u_idtx            89.8 / 10.2 / 0       79.6 / 12.9 / 7.5
u_wht             89.0 / 11.0 / 0       75.5 / 16.6 / 7.9
u_select          91.7 / 8.3 / 0        82.9 / 8.9 / 8.2
u_input           99.6 / 0.4 / 0        98.0 / 1.0 / 1.0
u_output          99.7 / 0.3 / 0        97.5 / 1.9 / 0.6
u_regs            100 / 0 / 0           99.6 / 0.2 / 0.2
rate tables       100 / 0 / 0           99.9 / 0.0 / 0.0
clock tree        0 / 100 / 0           0 / 100 / 0
spares            100 / 0 / 0           100 / 0 / 0
whole block       91.3 / 8.7 / 0        84.1 / 9.2 / 6.6
================  ====================  ====================

Clock
-----

Both trees are built to one insertion target, about 214 ps at SS and 124 ps
at FF at both clock pins (sign-off's clock arrivals), with the largest clock
pin slew 31.5 ps at TT against the limit of 60 ps and the registers at the
ports within 7 ps of the mean arrival. ``make gate-enables`` times every clock
gate's enable at SS: the ten root gates have +443.6 ps and more at their
ENA pin and their own enable flops +58.3 ps and more at D
(``enable_input``), and the seven SRAM gates +44.6 ps and more
(``u_inbuf1``, from ``u_dct.read_slot[0]``). Hold at the SRAM input pins at FF
is +25.1 ps at worst (``make macro-hold``, an estimate from the typical-only
SRAM views). The rate-table lookups have +297.3 ps and more from the tables
and +37.2 ps and more from the lanes' own index registers (``make
rate-lookup``).

``make clock-margin`` (``build/txd/clock_margin/margin.rpt``):

.. code-block:: text

   paths   late pin  largest passing skew  mode and corner    first path to fail  startpoint                           endpoint
   inside  axi_clk   40.2 ps               func ff, shift ff  hold                u_select.count_idtx[5]$_DFFE_PP_/QN  u_regs.read_data[5]$_DFFE_PP_/D
   inside  clk       61.1 ps               func ff, shift ff  hold                u_regs.count_clear[1]$_SDFF_PP0_/QN  u_select.count_idtx[13]$_DFFE_PP_/D
   all     axi_clk   40.2 ps               func ff, shift ff  hold                u_select.count_idtx[5]$_DFFE_PP_/QN  u_regs.read_data[5]$_DFFE_PP_/D
   all     clk       61.1 ps               func ff, shift ff  hold                u_regs.count_clear[1]$_SDFF_PP0_/QN  u_select.count_idtx[13]$_DFFE_PP_/D

Scan enable slew
----------------

A first sign-off of the 3.0 layout, before the fix, failed its electrical
check at SS: ``rebuffer222``, an INVx1 of the scan_en tree, drove eight
inverters over 7.8 fF of wire at 342 ps against the limit of 320 ps. The
spare flops and clock gates now join the scan_en net of their nearest scan
flop, which put more load on the tree than in release 2.0. The flow holds
scan_en and scan_mode constant in both modes, so its timer gave these nets
no slew, and neither the repair after the tree nor the routed repair saw
them. The global-route repair now runs with the case analysis on both ports
lifted, and leakage recovery leaves the 373 buffers and inverters of both
trees at their threshold. The same net then read 71 ps, and sign-off's
electrical check passed.

Power and drop
--------------

Sustained and idle power at 1,200 MHz are from ``views/txd_power.rpt``;
those at 1,000 MHz are from the same report script run with the bin's design
file (``scripts/power_report.py --design design_1000.json``, the bench at 1.0
ns) beside sign-off's power check of the bin. At 1,000 MHz the standard cells
draw 16.172 mW sustained and 0.677 mW idle (4.2%), the whole block 30.269
and 1.579 mW (5.2%). Against release 2.0 at the same clock the standard cells
draw 0.39 mW more sustained (the SLVT cells' leakage, 32.48 against 7.67 uW at
TT, is a small part of it) and idle power stays within 0.02 mW.

``make ir-phases`` ran sign-off's ir check of the grade (3.6 mW per SRAM) at
the 14 alignments (``build/signoff/ir_phases.txt``). All pass; the worst is
MX with VDD at (25, 25), 2.895% at the supply pins of ``u_inbuf0``, 0.105
points under the limit. Drop in % of the supply:

================================  ===========  ================  ================
alignment                         feed points  2.0, VDD / VSS    3.0, VDD / VSS
                                  VDD / VSS    (3 mW an SRAM)    (3.6 mW an SRAM)
================================  ===========  ================  ================
R0, VDD at (25, 25)               20 / 20      1.897 / 2.109%    2.271 / 2.542%
R0, VSS at (25, 25)               20 / 20      2.138 / 1.894%    2.576 / 2.268%
R0, VDD at (25, 25), +25 x        23 / 24      1.585 / 1.819%    1.891 / 2.190%
R0, VSS at (25, 25), +25 x        23 / 24      1.897 / 1.579%    2.285 / 1.883%
R0, VDD at (25, 25), +25 y        26 / 33      1.612 / 1.688%    1.936 / 2.023%
R0, VSS at (25, 25), +25 y        34 / 27      1.722 / 1.588%    2.063 / 1.907%
R0, VDD at (25, 25), +25 x +25 y  32 / 38      1.681 / 1.554%    2.014 / 1.858%
R0, VSS at (25, 25), +25 x +25 y  37 / 34      1.557 / 1.649%    1.861 / 1.974%
MX, VDD at (25, 25)               20 / 20      2.401 / 1.983%    2.895 / 2.375%
MX, VSS at (25, 25)               20 / 20      2.017 / 2.287%    2.415 / 2.758%
MY, VDD at (25, 25)               22 / 23      1.599 / 1.841%    1.908 / 2.218%
MY, VSS at (25, 25)               22 / 23      1.958 / 1.630%    2.358 / 1.945%
R180, VDD at (25, 25)             22 / 23      2.161 / 1.735%    2.601 / 2.076%
R180, VSS at (25, 25)             22 / 23      1.745 / 1.968%    2.088 / 2.369%
================================  ===========  ================  ================

Every figure rose by 18 to 21% with the SRAMs' 3.6 mW and the cells' higher
rate, and the worst stays at the supply pins of the SRAM row. The grid was
not changed, since every alignment is within the limit. The margin at MX is
0.105 points.

Trial stepping
--------------

``make trial`` on the 3.0 layout (run trial-3.0): the patch
``flow/eco/trial_3_0.txt``, written from the release DEF by ``make
stepping-patch``, moves eight buffer input pins to the other tie net of
their bit (0x30 to 0xCF), and ``flow/eco/trial_3_0.patch`` makes the same
change in a copy of the RTL. The stepping's reference netlist is the base's
synthesis with the same eight pin moves, so its cell count is the base's
(34,287 by sign-off's count) and no new synthesis draws the cells anew.

- Layout: 0 cells added, removed, moved or resized, 16 nets changed, 0
  router markers and 0 antenna violations. Every base layer and M1, V3 to V8
  and M4 to M9 of the GDS are equal to the base's.
- Route: with each bit's ties beside its buffer, each move added 0.05 to 0.22
  um of M2 (0.90 um of M2 and 0.11 um of M3 in all, 1.40 um of M2 removed),
  against 23.9 to 62.5 um a move (374.5 um in all) on release 2.0.
- Vias: VIA12 15 added and 15 removed by place, VIA23 4 added and 2 removed,
  the same counts as the GDS comparison.
- Fan-out: the eight ``u_regs.read_data`` endpoints lost at most 0.08 ps
  (setup, func FF) in both modes at SS and FF.
- Clock pin margin: 40.2 ps (axi_clk late) and 61.1 ps (clk late) at FF,
  inside and with the ports, as the base; at SS the figures moved by 0.1 to
  0.2 ps.
- The floorplan and scan check (46 of 46) and the spare check (616 spares,
  ties 0.12 to 0.29 um from their buffers) pass on the stepping.

The stepping's sign-off (``signoff/txd_trial.toml``, with [frozen] against
the release layout) gave SIGNOFF PASS with 30 checks and seven planted
faults, run with ``--record`` because the record held the 2.0 trial's rows;
frozen passed 18 of 18 items. The whole ``make trial`` was run with its
sign-off started again by hand with ``--record``, after the make target's own
run had been stopped at its first checks.

DRC and latch-up
----------------

Sign-off's drc draws 40 of the die's 198 windows. The default draw of run
release-3.0-main and draws at seeds 1 to 15 (``signoff run --only drc --seed
N``, two at a time beside the other runs, 12 to 24 minutes each) covered 144
windows, each draw with 0 judged markers and 72,734 to 77,387 stock markers in
20 to 22 rules. The draws stopped at the release; the 54 windows that none
reached ran on the flow's KLayout deck as a stand-in (``make drc-standin``, 54
windows in 1,034 s of deck time). Its markers outside the macros fall in
rules that sign-off counts as stock, but for ten ACTIVE.LUP.1 markers, which
lie in windows cut without a tap cell, as the six of release 2.0 did.

``make drc-latchup`` ran ACTIVE.LUP.1 alone over the whole 3.0 GDS, flat and
without a time-out (NMOS line 1,612 s, PMOS line 2,161 s, the survey 41 s):
0 markers, and no transistor lies beyond 30 um of a tie in its own well. The
farthest are 12.40 um (NMOS, window 14,8, ``_44227_``) and 16.18 um (PMOS,
window 16,0, ``remap3331``, in the south-east corner east of the macro row),
against 12.40 um for both on release 2.0 (run latchup-2.0). 2,542 tap cells
stand in the GDS, as in the DEF.

Not run and open
----------------

- DRC: sign-off's drc covered 144 of the 198 windows in 16 draws of
  the 3.0 GDS (the default draw and seeds 1 to 15), all with 0 judged
  markers. The other 54 windows rest on the flow's own KLayout deck run
  as a stand-in (`make drc-standin`), whose markers outside the macros fall in rules that sign-off counts as
  stock, ACTIVE.LUP.1 aside, whose ten stand-in markers lie in windows cut
  without a tap cell (the whole-GDS run below finds none). The latch-up rule ran alone
  over the whole GDS (`make drc-latchup`) and is clean.
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates, and
  the fakeram GDS has no layout inside, so latch-up is not checked there.
- The drop at MX has 0.105 points of margin at 3.6 mW per SRAM; the grid was
  not strengthened because every alignment passes.
- The bin (1,000 MHz) has no views of its own, and its clock pin margin at SS
  and its drop at alignments other than R0 were not run.
- The trial stepping is a record and no release: its views, model check and
  DRC draws were not run, and the idle power fault, which reads the ID
  register, is not planted there.
- The RTL comparison rests on 64 random runs of 20,000 cycles for the next
  states of 631 of 6,709 registers, which the proof left open.
- Two mutants survive; both were shown to change no output (Verification
  chapter).
- Leaving scan is specified but not simulated, and the capture mode of scan
  is timed by no constraint mode.
- OpenSTA and the layout tool read output budgets that name a register clock
  pin from different clock arrivals; both are met.
- The flow's own electrical counts after routing do not see the scan_en and
  scan_mode trees, which its timer holds constant; sign-off's check does.
- Placement moves routed setup by up to 16 ps between nearly equal start
  boxes (Closing 833 ps).
- The bump array must be confirmed by the chip's bump plan.
