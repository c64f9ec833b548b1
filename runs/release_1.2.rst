Release 1.2
===========

Release 1.2 gives the ID register's version byte the value 0x02 by a
metal-only change of release 1.1, and answers the findings H9 to H15 of the
release 1.1 review (Design review chapter). Its base layers are those of
release 1.1: the layout is release 1.1's routed database, rebuilt from commit
947cdac with that commit's own flow, with three spare gates of u_regs
connected in metal and seven nets routed again. No cell was added, removed,
moved or resized. The RTL drives each version bit from a tie cell of its own
(commit e3d4026), and sign-off's equivalence proves the changed netlist
against the resynthesized RTL. The test cases are those of the lock. The
testbench changed only in its expected ID value; the SRAM read assertions
(H14) stand in the RTL, because sign-off's bench check refused them bound
from the testbench.

============  ================================================================
commit        change
============  ================================================================
e3d4026       ID version byte 0x02, each version bit from a tie cell (txd_tie)
d037f14       tool layer: layer hold for the nets that a patch creates
947db63       metal-only stage: base rebuilt and checked, patch, DEF compare,
              per-layer GDS compare, [frozen] in sign-off
ee4050b       views of the 1.2 layout; [frozen] holds M6 to M9 and V5 to V8
657e133       clock pin margin as the largest passing skew, both modes
df0c30c       DRC windows placed on the die's grid
9766050       SRAM read assertions, expiring netlist SRAM model, check-sram-reads,
              macro-hold, planted fault sram_read_dropped
9e8fae0       power report with the new SRAM model
3dd4d9c       make signoff synthesizes the present RTL first
4fe010b       make signoff also places the present RTL
============  ================================================================

The base
--------

``make base`` exports commit 947cdac into ``build/base-1.1/``, runs its own
flow to GDS there (1 min 54 s from an empty folder, 8 threads) and checks its
final DEF and GDS against the sums of the release 1.1 record:

.. code-block:: text

   cd build/base-1.1/build/txd && sha256sum -c flow/eco/base_1.1.sha256
   final/txd.def: OK
   final/txd.gds: OK

Nothing of the 1.1 layout is committed. Releases 1.1 and 1.0 stay buildable
from their commits (README).

The patch
---------

In release 1.1 the ID word select, net ``_27367_`` (address word 0), enters
bit 0 of the read value through OR4 ``_55760_`` pin A, and bit 1 has no ID
term; OR2 ``_55797_`` joins the two halves of bit 1. The new RTL's synthesis
ANDs each version bit's tie cell with the same select in an AO221 term of the
bit (``u_regs.g_version[k].u_tie``). The patch does the same for bits 0 and 1
with spares of u_regs. It was derived by hand from those two cones, and
``flow/eco/version_1_2.txt`` holds it as a list of pin moves.

=====================  ====  ===================  ===================
gate                   pin   net in 1.1           net in 1.2
=====================  ====  ===================  ===================
spare_regs_nand_0      A     spare_regs_high_0    _27367_
(NAND2x1)              B     spare_regs_high_0    spare_regs_low_0
                       Y     open                 eco_version_0_n
spare_regs_inv_0       A     spare_regs_low_0     eco_version_0_n
(INVx2)                Y     open                 eco_version_0
_55760_ (OR4x1)        A     _27367_              eco_version_0
spare_regs_mux_0       A1    spare_regs_low_0     _27450_
(AO22x1)               A2    spare_regs_low_0     spare_regs_high_0
                       B1    spare_regs_low_0     _27367_
                       B2    spare_regs_low_0     spare_regs_high_0
                       Y     open                 eco_version_1
_55797_ (OR2x2)        A     _27450_              eco_version_1
=====================  ====  ===================  ===================

Bit 0 of the read value is now ``_27367_ AND low``, so ID reads 0 there, and
bit 1 is ``_27450_ OR (_27367_ AND high)``, so ID reads 1. The spares used are
spare_regs_nand_0, spare_regs_inv_0 and spare_regs_mux_0, with the group's
tie cells spare_regs_tielow_0 and spare_regs_tiehigh_0, whose nets now also
set the two version bits. The other 24 groups are untouched.

===========  ======================================================
unit         spares left after the patch
===========  ======================================================
u_regs       3 NAND2, 4 NOR2, 2 INV, 2 BUF, 0 AO22, 2 SDFH, 2 ties
u_input      12 NAND2, 12 NOR2, 9 INV, 6 BUF, 3 AO22, 6 SDFH, 6 ties
u_dct        28 NAND2, 28 NOR2, 21 INV, 14 BUF, 7 AO22, 14 SDFH, 14 ties
u_idtx       16 NAND2, 16 NOR2, 12 INV, 8 BUF, 4 AO22, 8 SDFH, 8 ties
u_wht        4 NAND2, 4 NOR2, 3 INV, 2 BUF, 1 AO22, 2 SDFH, 2 ties
u_select     12 NAND2, 12 NOR2, 9 INV, 6 BUF, 3 AO22, 6 SDFH, 6 ties
u_output     12 NAND2, 12 NOR2, 9 INV, 6 BUF, 3 AO22, 6 SDFH, 6 ties
u_rate_dct   4 NAND2, 4 NOR2, 3 INV, 2 BUF, 1 AO22, 2 SDFH, 2 ties
u_rate_idtx  4 NAND2, 4 NOR2, 3 INV, 2 BUF, 1 AO22, 2 SDFH, 2 ties
u_rate_wht   4 NAND2, 4 NOR2, 3 INV, 2 BUF, 1 AO22, 2 SDFH, 2 ties
===========  ======================================================

A later metal-only stepping of release 1.2 can change bit 0 by moving
spare_regs_nand_0 pin B to spare_regs_high_0, and bit 1 by moving
spare_regs_mux_0 pin B2 to spare_regs_low_0. Bits 2 to 7 are folded into the
read multiplexer as in 1.1. Each needs an AND of ``_27367_`` with a tie level
ORed into its read term; the spares left in u_regs make two such bits, and
the u_select group at (131.1, 87.2) um is the next nearest. The spare flops
of every unit are on gated clocks, without reset or scan, and there is no
spare clock gate (H12): those kinds stay open for the next base layers.

Routing of the change
---------------------

The stage keeps the wires of the touched nets, so that the router takes what
still serves, cuts the branches to the pins that left, and routes the new
connections, with every other signal net dont_touch for that route. The
three new nets are held to M2 and M3 by the tool layer's hook. The router
left no marker and no antenna violation; ``scripts/eco_compare.py`` found the
components, pins and supply nets equal and these nets changed:

.. code-block:: text

   eco_compare: nets: 41481, 7 rerouted, 7 of them in the patch, 0 others
   eco_compare: patch net _27367_: M1 M2 M3 M4 M5
   eco_compare: patch net _27450_: M1 M2 M3 M4
   eco_compare: patch net eco_version_0: M1 M2 M3
   eco_compare: patch net eco_version_0_n: M1 M2
   eco_compare: patch net eco_version_1: M1 M2 M3
   eco_compare: patch net spare_regs_high_0: M1 M2 M3
   eco_compare: patch net spare_regs_low_0: M1 M2 M3

(A DEF line of M1 is a via from M1 to M2.) On M4 and M5 wire was only
removed: the branches of ``_27367_`` and ``_27450_`` that reached the moved
pins. Two earlier ways were tried and not kept. With the touched nets' wires
destroyed first, the router moved three neighbouring nets (``_27516_`` to
``_27518_``, about 0.1 um on M1 to M3) and removed ``_27367_``'s wire on M4 to
M7. With the layer range on every touched net, both old nets were routed anew
and the change reached M7.

Frozen figures
--------------

Sign-off's frozen check compares the final DEF with the rebuilt base's,
keeping base layers, pins, pin order, outline, ports and the clock tree, and
holding M6 to M9 and V5 to V8. Its ``layers`` list names what must not
change, so M1 to M5 and V1 to V4, which may, are named in its reason.

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7

Per-layer GDS comparison
------------------------

``make metal-compare`` (``scripts/gds_layers.py``) against the rebuilt base's
GDS. Every base layer, all 233 cells below the top and all 312,376 cell
instances are equal. The changed layers:

=========  =======================================================
layer      change
=========  =======================================================
M2 (20/0)  0.412 um2 differ: 0.341 added, 0.071 removed
M3 (30/0)  0.593 um2 differ: 0.576 added, 0.016 removed
M4 (40/0)  0.155 um2 removed
M5 (50/0)  0.005 um2 removed
V1         7 vias added, 4 removed (of 135,813)
V2         30 vias added, 7 removed (of 188,830)
V3         1 via added, 3 removed (of 79,649)
V4         2 vias removed (of 49,087)
=========  =======================================================

M1 shapes, M6 to M9, V5 to V8, and every text and pin layer are equal. M1
changes only as the lower layer of the V1 vias.

Views
-----

The LEF, both SDC files and ``vt.rpt`` equal release 1.1's; the LEF is
release 1.1's as the change requires. The four Liberty views change only on
axi_clk pins and AXI ports: the axi_clk minimum period goes from 829.8 ps to
837.1 ps at SS (traced under Fan-out of the touched nets), axi_rdata arcs by up to
2.2 ps and the araddr constraints by up to 0.15 ps. ``txd_power.rpt`` changes
in its last digits and checksums, the scan description only in its
checksums.

Run release-1.2-main
--------------------

In the working checkout, on the layout that the metal-only stage wrote:
``make views``, the whole sign-off with ``--record``, ``make own-checks``,
``make model-check``, ``make clock-margin``, ``make macro-hold``, ``make
metal-compare``, sign-off's drc at seeds 1 to 48 and ``make picture``.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  slack        36 of 36 items passed, 98 s
   PASS  frozen       14 of 14 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 189 s
   PASS  gatesim      24 of 24 items passed, 312 s
   PASS  drc          3 of 3 items passed, 339 s
   PASS  rtl          7 of 7 items passed, 381 s
   PASS  faults       8 of 8 items passed, 89 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txd: 31 passed; not applicable: antenna, levels, record
   idle_power: standard cells: idle 0.499 mW, sustained 15.561 mW, ratio 3.2% (limit 15%)
   idle_power: whole block: idle 1.401 mW, sustained 29.555 mW, ratio 4.7% (limit 15%)
   sram_reads: pass
   spare_check: pass (every listed spare present, placed and with its inputs tied)
   own checks passed
   model-check: PASS, every boundary port within the bounds (worst model - flat -1.46 ps, u_a/ec_ready hold, func SS)

Equivalence proves the changed netlist against the synthesis of the new RTL
(``files.synth``), and the RTL comparison runs
against the new RTL: 595 of 20,622 compare points (the dequantizer's product
bits) rest on 64 random runs of 20,000 cycles, as in 1.1. The eight planted
faults of a whole run include the new ``sram_read_dropped``.

Release 1.1 against 1.2
-----------------------

Release 1.1 figures are those of run release-1.1-clean (runs/release_1.1.rst),
release 1.2 figures those of run release-1.2-main; slacks are sign-off's
(``setup_slack_MODE_CORNER_ns`` and the slack check's items).

=====================================  ===================  ===================
figure                                 release 1.1          release 1.2
=====================================  ===================  ===================
setup, func SS / TT / FF               +36.0 / +200.3 /     +36.0 / +200.3 /
                                       +285.2 ps            +285.3 ps
hold, func SS / TT / FF                +39.2 / +20.9 /      +39.2 / +20.9 /
                                       +11.9 ps             +11.9 ps
setup, shift SS / TT / FF              +737.2 / +811.8 /    +737.7 / +811.8 /
                                       +853.7 ps            +853.9 ps
hold, shift SS / TT / FF               +39.2 / +20.9 /      +39.2 / +20.9 /
                                       +11.9 ps             +11.9 ps
output setup, func SS / FF             +65.1 / +269.2 ps    +64.7 / +269.0 ps
output hold, func SS / FF              +139.1 / +63.7 ps    +138.7 / +63.5 ps
sign-off power (workload, TT)          43.877 mW            44.050 mW
idle, whole block / standard cells     4.7% / 3.2%          4.7% / 3.2%
static drop VDD / VSS, R0              1.890% / 2.116%      1.896% / 2.122%
cells after synthesis (sign-off)       34,497               34,529
placed cells / cell area               38,879 / 5,792 um2   38,879 / 5,792 um2
Vt mix RVT / LVT / SLVT                92.0 / 8.0 / 0%      92.0 / 8.0 / 0%
wire length / vias                     252,306 um /         252,345 um /
                                       405,120              405,142
clock pin margin at FF, inside the     43.0 / 44.9 ps       43.0 / 44.9 ps
block, axi_clk late / early
clock pin margin at FF with the        36.2 / 44.9 ps       36.2 / 44.9 ps
ports, late / early
=====================================  ===================  ===================

Every path of the slack check is the same in both releases. The bars (setup
at SS, hold at FF, setup and hold in shift) lose nothing. Three output paths
outside them move by 0.2 to 0.4 ps: output setup at SS
(u_rst_sync_core.sync_stage3 to rec_valid, -0.4 ps), output hold at SS and
FF (u_output.beat_data[0][62] to ec_data[62], -0.4 and -0.2 ps) and output
setup at FF (u_regs.ctrl[0] to in_ready, -0.2 ps), each with the same start
and end points as in 1.1. None of them passes a touched net, and the shift is
traced under Fan-out of the touched nets. The power and the drop rise because the
new netlist SRAM model makes read data unknown outside the cycle after a
read, and the power run counts those transitions as toggles. The 1.1 clock
pin margins above are those of the present ``make clock-margin`` on the 1.1
layout.

SRAM edges
----------

Read assertions and the expiring netlist model are described in the
Verification and Own sign-off checks chapters. On the 1.2 netlist ``make
check-sram-reads`` read all seven macros, with reads expiring in each, and
found no unknown beat:

.. code-block:: text

   sram_reads: +test=workload: 960 reconstruction beats, 0 unknown; 960 level beats, 0 unknown; testbench passed
   sram_reads: +test=idle: 28 reconstruction beats, 0 unknown; 28 level beats, 0 unknown; testbench passed
   sram_reads: macro         cycles with read data  reads expired
   sram_reads: u_inbuf0                        496            377
   sram_reads: u_lvl_dct                       684              4
   sram_reads: u_rec_dct                       684              2
   sram_reads: pass

Planted in the synthesized netlist and the final netlist (reads of
``u_rec_dct``, ``u_lvl_dct`` or ``u_inbuf0`` without a clock edge), the check
failed with 676 of 960 reconstruction beats unknown. With the kit's model the
same fault also showed as wrong values in later blocks. Hold at the macro
pins at FF (``make macro-hold``, an estimate, because the macros' views are
typical only):

.. code-block:: text

   macro_hold: u_inbuf0.u_macro     fakeram_256x64        74    +26.2 ps  wd_in[5]
   macro_hold: u_inbuf1.u_macro     fakeram_256x64        74    +25.9 ps  addr_in[0]
   macro_hold: u_lvl_dct.u_macro    fakeram_256x64        74    +22.5 ps  wd_in[15]
   macro_hold: u_lvl_idtx.u_macro   fakeram_256x64        74    +20.7 ps  wd_in[11]
   macro_hold: u_lvl_wht.u_macro    fakeram_256x64        74    +30.3 ps  wd_in[54]
   macro_hold: u_rec_dct.u_macro    fakeram7_256x32       42    +28.2 ps  addr_in[7]
   macro_hold: u_rec_idtx.u_macro   fakeram7_256x32       42    +32.9 ps  addr_in[5]
   macro_hold: worst hold slack at the SRAM inputs at FF +20.7 ps (u_lvl_idtx.u_macro), estimate

DRC coverage
------------

Sign-off's drc draws 40 of the die's 198 windows. The default draw of the
whole run and seeds 1 to 48, each with its own output folder, all passed
with 0 judged markers (72,640 to 78,521 stock markers in 19 to 21 rules
that stock blocks break too). ``scripts/drc_windows.py --die 174.906
109.35`` places them on the 18 by 11 grid:

.. code-block:: text

   drc_windows: 49 draws, 166 of 198 windows drawn at least once, 0 draws with judged markers
   drc_windows: never drawn (column,row; column 0 west, row 0 south): 0,0 3,0 7,0 8,0 15,0 0,1
   3,1 4,1 7,1 12,1 15,1 1,2 3,2 4,2 7,2 8,2 11,2 13,2 0,3 3,3 11,3 13,3 17,4 17,5 16,6 17,6 17,7
   16,8 15,9 1,10 13,10 17,10

The draws favour windows with standard cells: 22 of the 32 never drawn lie
in rows 0 to 3, over the SRAM row along the south edge, and the rest on the
die's edges. They stay unchecked. The windows of the rerouted nets, columns
9 to 13 of row 8 and columns 12 and 13 of row 9, were drawn 15 to 31 times
each. The seeds draw the same windows on 1.1 and 1.2 (seeds 1 to 4 gave
1.1's stock marker counts).

Clock pin margin
----------------

``make clock-margin`` on the 1.2 layout, one session per mode and corner,
each figure confirmed by a passing run and a failing one 0.1 ps above:

.. code-block:: text

   paths   axi_clk  largest passing skew  mode and corner    check  from     endpoint
   inside  late     43.0 ps               func ff, shift ff  hold   clk      u_regs.read_data[1]/D
   inside  early    44.9 ps               func ff, shift ff  hold   axi_clk  u_wht.cost[1][4]/D
   all     late     36.2 ps               func ff, shift ff  hold   clk      u_rate_idtx.entry[18][5]/SI
   all     early    44.9 ps               func ff, shift ff  hold   axi_clk  u_wht.cost[1][4]/D

At SS: 115.3 / 108.9 ps inside, 82.0 ps with the ports and axi_clk late in
the functional mode (setup, u_regs.ctrl[0] to in_ready) and 99.5 ps in the
shift mode (hold, scan_in[0] to an SI pin). The figures equal 1.1's, whose
43.0 and 45.0 ps were the offsets at which the first path failed.

Run release-1.2-clean
---------------------

A clean clone of commit 4fe010b with an empty build folder ran ``make
release``. It synthesized the new RTL, rebuilt release 1.1 from 947cdac with
that commit's flow, checked the base,
applied the patch, and built the GDS and views:

.. code-block:: text

   final/txd.def: OK
   final/txd.gds: OK
   eco: 12 pins moved, 7 nets touched: spare_regs_high_0, _27367_, spare_regs_low_0, eco_version_0_n, eco_version_0, _27450_, eco_version_1
   eco: 312376 cells, none added, removed, moved or resized
   eco: 0 router markers after detailed routing
   eco_compare: nets: 41481, 7 rerouted, 7 of them in the patch, 0 others

Its final DEF, GDS, netlist and SPEF equal those of run release-1.2-main
byte for byte, and all eleven views it built equal the committed ones.

.. code-block:: text

   3e4ea50b79fa4f086a23e5a345aa2af67068115dad30ab2c564237e08f4b815b  txd.def (final stage)
   4d990f975d27e016d7692644a0ef0b217cd8bb7cdb7f9d4279a1ad09853ea6ba  txd.gds
   7861305c78afd82ae4fba7ccfddcb001f95ec3d1eac90209d5da8dd22ffa2cbb  txd.v
   0455cec7ae1efae14083e3ca2e6350aa97d8eca02d2ee21bd2bc1bed2625922b  txd.spef

It then passed every part, in 25 min 40 s from an empty build folder. Its
``make release`` did not yet run the per-layer GDS comparison, whose figures
above are those of run release-1.2-main; ``make release`` of a metal-only
change runs it since commit 401f670.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 115 s
   PASS  faults       8 of 8 items passed, 90 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 32 passed; not applicable: antenna, levels
   idle_power: whole block: idle 1.401 mW, sustained 29.555 mW, ratio 4.7% (limit 15%)
   own checks passed
   model-check: PASS, every boundary port within the bounds
   PASS  faults       9 of 9 items passed, 96 s              (--release)
   SIGNOFF PASS txd: 32 passed; not applicable: antenna, levels

Three earlier clean runs did not pass. The first, of commit 1cfa731, did
not synthesize the new RTL, because the metal-only layout does not need it,
and sign-off failed gatesim, size, equiv, faults and the record on the
missing netlist; ``make signoff`` now synthesizes first (3dd4d9c). The
second, of 3dd4d9c, passed every check but the planted faults, whose copies
of the project, now holding the base's build too, ran out of disk space. Run
again in the same clone with space freed, it passed every check but one
fault: ``pin_off_edge`` damages the placed DEF of the present RTL, which the
metal-only layout never builds. ``make signoff`` now also places the present
RTL (4fe010b), so the floorplan check and its fault run on that placement, as
in CI; the released layout's own placement is release 1.1's.

Fan-out of the touched nets
---------------------------

The comparison above holds only the worst path of each check, so a loss on
the patched read path would not show while a DCT_DCT path sets the worst
slack (H17). ``make fanout-slack`` (``scripts/fanout_slack.tcl``) follows
the seven touched nets of ``flow/eco/version_1_2.txt`` through combinational
arcs to the next register, macro, clock gate or port in the 1.2 netlist,
which also holds the three new nets, and then times those endpoints in both
final netlists with their SPEF, in the functional and the shift mode, at SS
and at FF, one OpenSTA session each. It was run with the release 1.1 base
rebuilt by ``make base`` and the 1.2 final stage of run release-1.2-clean.

.. code-block:: text

   fanout_slack: net _27367_ reaches 10 endpoints
   fanout_slack: net spare_regs_low_0 reaches 7 endpoints
   fanout_slack: 16 endpoints from 7 nets
   fanout_slack: func_ss  worst setup    270.81 ->    270.73 ps (-0.08) at u_regs.read_data[10]$_DFFE_PP_/D
   fanout_slack: func_ff  worst hold      29.46 ->     29.46 ps (+0.00) at u_regs.read_data[0]$_DFFE_PP_/D
   fanout_slack: 16 endpoints, 4 sessions, 19 slack losses, 0 timed in one build only

The ID select ``_27367_`` reaches read_data bits 0, 1, 10, 14, 19, 20, 22,
26, 28 and 30, the ones of the ID word. The tie net ``spare_regs_low_0`` also
reaches D, SI and SE of the two spare flops of u_regs, which have no timed
path because a tie cell drives them. The full table is in
``runs/release_1.2_fanout_slack.rpt``, written by ``make fanout-slack``. The
largest changes:

==============================  ========  ===================  ===================  ========
endpoint                        session   setup, 1.1 / 1.2     hold, 1.1 / 1.2      change
==============================  ========  ===================  ===================  ========
u_regs.read_data[1]/D           shift SS  6191.13 / 6130.33    107.57 / 107.61      -60.80
u_regs.read_data[1]/D           shift FF  6587.68 / 6558.74    34.45 / 34.46        -28.94
u_regs.read_data[1]/D           func SS   344.58 / 344.53      107.57 / 107.61      -0.05
u_regs.read_data[0]/D           func SS   342.49 / 342.88      76.77 / 76.77        +0.39
u_regs.read_data[22]/D          func SS   391.72 / 391.75      119.21 / 119.95      +0.74 hold
u_regs.read_data[10]/D          func SS   270.81 / 270.73      77.60 / 77.60        -0.08
==============================  ========  ===================  ===================  ========

The only real loss is on read bit 1, whose axi_clk path now passes the spare
AO22 (``spare_regs_mux_0``, 59.8 ps at SS) ahead of OR2 ``_55797_``. In the
functional mode the worst path into that bit comes from the clk domain
through the 1 ns crossing and did not move, so the loss shows only in shift,
where every path has 10 ns and the axi_clk path is the worst. Every other
change is below 0.8 ps. Every endpoint keeps at least +270.7 ps of setup and
+29.5 ps of hold in the functional mode.

axi_clk minimum period
~~~~~~~~~~~~~~~~~~~~~~

The minimum period of axi_clk in the Liberty view is the clock period less
the worst setup slack of the paths from axi_clk registers to axi_clk
registers, ports left out. OpenSTA's ``report_clock_min_period`` on the final
netlists and SPEF with the model constraints (``txd_func_model.sdc`` of the
views) at SS gives 828.18 ps for 1.1 and 836.37 ps for 1.2, against 829.83
and 837.08 ps in the views, which the layout tool writes with its own delay
calculation. The rise, 8.19 ps against 7.26 ps in the views, is the path
below:

.. code-block:: text

   1.1  u_rate_idtx.entry[28][0] -> _55760_ (OR4) -> u_regs.read_data[0]/D           slack 1171.82 ps
   1.2  u_rate_wht.entry[28][1] -> _55789_ (AO222, drives _27450_) -> spare_regs_mux_0 (AO22)
        -> _55797_ (OR2) -> _55798_ -> u_regs.read_data[1]/D                          slack 1163.63 ps
   1.2  u_regs.read_data[0]/D                                                         slack 1172.21 ps

In 1.1 bit 0 set the minimum period and bit 1 was not among the ten worst
endpoints. The AO22 in bit 1 costs about 61 ps, so bit 1 now sets it, 8.2 ps
worse than bit 0 did. The axi_rdata arcs of the views move by up to 2.2 ps
for the same reason. Against the 2,000 ps period of axi_clk this leaves
1,163 ps.

Output paths
~~~~~~~~~~~~

OpenSTA with ``constraints/txd_func.sdc`` and the final SPEF of both releases
gives the same launch clock and data arrival on all three output paths,
within 0.004 ps. Their required time moves instead. Every output budget
names, as ``-reference_pin``, the register whose clock arrival lies nearest
the mean over all registers (sign-off's ``at_mean_arrival``), and in 1.2
another register lies nearest. The extracted load of the u_regs leaf clock
net ``clkbuf_leaf_3__07061_``, near the rerouted nets, rose from 12.246 to
12.250 fF at SS, and register arrivals moved by hundredths of a picosecond.

======  ==================================  ==================================  ========
corner  reference register, 1.1             reference register, 1.2             required
======  ==================================  ==================================  ========
SS      u_dct.u_fwd.column_result[1][6]     u_input.active_row[1][25]           +0.57 ps
FF      u_dct.u_recon.error[1][8]           u_output.keep_rows[1][106]          +0.04 ps
======  ==================================  ==================================  ========

==========================================  =============  ===================  ===================
path                                        check          OpenSTA, final SPEF  sign-off
==========================================  =============  ===================  ===================
u_rst_sync_core.sync_stage3 to rec_valid    setup SS       66.96 / 67.53 ps     65.1 / 64.7 ps
u_regs.ctrl[0] to in_ready                  setup FF       266.42 / 266.46 ps   269.2 / 269.0 ps
u_output.beat_data[0][62] to ec_data[62]    hold SS        142.60 / 143.17 ps   139.1 / 138.7 ps
u_output.beat_data[0][62] to ec_data[62]    hold FF        65.05 / 65.09 ps     63.7 / 63.5 ps
==========================================  =============  ===================  ===================

With the final SPEF the same mechanism moves the slacks up, and sign-off,
which extracts each corner itself, saw them move down. Sign-off's reference
registers in 1.2 are ``u_select.count_idtx[14]`` at SS and
``u_dct.u_quant.index[0][1]`` at FF (its effective constraints of run
release-1.2-clean). Its output folder of release 1.1 was not kept, so its
1.1 reference registers, and the exact -0.4 and -0.2 ps, were not reproduced.
None of the three paths passes a touched net.

Failure check
~~~~~~~~~~~~~

With ``eco_version_9``, a net that does not exist, added to the list,
``make fanout-slack FANOUT_NETS=...`` stopped with exit status 2 before any
timing session (the build folder is written BUILD here):

.. code-block:: text

   Error: fanout_slack.tcl, 266 fanout slack: net eco_version_9 is not in BUILD/final/txd.v
   make: *** [flow/fanout_slack.mk:25: BUILD/fanout_slack/endpoints.txt] Error 1

The comparison also stopped, with exit status 1, on a session result whose
last line was removed. A later metal-only change runs the same target with
``FANOUT_BASE``, ``BUILD`` and ``FANOUT_NETS`` (or ``FANOUT_PATCH``) set to
its own builds and nets. Endpoints that exist only in the base are not
timed, because the set comes from the changed netlist.

Not run or open
---------------

- The fan-out comparison and the traces ran in OpenSTA on the final SPEF of
  each release, not on sign-off's own extraction, whose release 1.1 output
  was not kept. Nets that the patch removed from a path are followed only as
  far as they remain in the 1.2 netlist.

- The drop at the 14 bump alignments (``make ir-phases``) was not run again,
  because no cell or supply wire changed. The R0 drop of the whole run rose
  by 0.006 points with the new SRAM model's power.
- 32 of the 198 windows were never drawn by the deck (above).
- The rate-table lookups and gate enables were not run again; no net of
  their paths is in the patch.
- Spare flops on a free clock, with reset or on a scan chain, and a spare
  clock gate (H12), are missing kinds for the next base layers.
- The testbench compares outputs with ``!=``, so a four-state run of the
  bench alone lets an unknown output pass; ``check-sram-reads`` counts them.
- Assertions for ``u_inbuf1``, ``u_lvl_wht`` and the gate checks of the IDTX,
  WHT and reconstruction macros were not seen to fire.
- The SRAM figures, hold at the macro pins among them, rest on typical-only
  views.
