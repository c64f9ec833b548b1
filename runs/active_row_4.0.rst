Worst setup path of release 3.1 and the residual copies
========================================================

Release 3.1's worst setup path at SS and 833 ps starts at the input's active
bank and ends in the DCT_DCT forward column pass. Sign-off's slack check of
run release-3.1-clean (functional mode, SS) gives it as follows, with the
clock tree lines left out:

.. code-block:: text

   Startpoint: u_input.active_row[1][64]$_DFFE_PP_
   Endpoint: u_dct.u_fwd.column_major[0][8]$_DFF_P_
   Fanout       Cap      Slew     Delay      Time   Description
       33   19.1079    0.0268    0.0339    0.2330 ^ clkbuf_leaf_12__07054_/Y (BUFx12f_ASAP7_75t_L)
                       0.0269    0.0011    0.2341 ^ u_input.active_row[1][64]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        7    4.0099    0.0760    0.1125    0.3466 ^ u_input.active_row[1][64]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        4    2.1585    0.0407    0.0391    0.3857 v _52594_/Y (INVx1_ASAP7_75t_R)
        2    2.7787    0.0274    0.0594    0.4451 v _56722_/Y (AO33x2_ASAP7_75t_L)
        3    1.9866    0.0171    0.0346    0.4797 v _56724_/Y (OR2x2_ASAP7_75t_L)
        1    1.9567    0.0252    0.0572    0.5369 ^ _56725_/Y (XOR2x2_ASAP7_75t_R)
        1    1.8104    0.0649    0.0320    0.5689 v _56730_/CON (FAx1_ASAP7_75t_L)
        2    1.1199    0.0603    0.0378    0.7745 ^ _56806_/CON (FAx1_ASAP7_75t_L)
        1    0.5920    0.0229    0.0387    0.9455 ^ _56864_/Y (AO332x1_ASAP7_75t_SL)
                       0.0229    0.0000    0.9455 ^ u_dct.u_fwd.column_major[0][8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       44   22.2958    0.0314    0.0360    1.0256 ^ clkbuf_leaf_8__07056_/Y (BUFx12f_ASAP7_75t_L)
                       0.0324    0.0029    1.0285 ^ u_dct.u_fwd.column_major[0][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    0.9985   clock uncertainty
                                 0.0096    1.0081   clock reconvergence pessimism
                                -0.0239    0.9842   library setup time
                                           0.0387   slack (MET)

=================================================  ========  ==========
stage                                              delay     arrival
=================================================  ========  ==========
launch clock through u_gate_input                  234.1 ps  234.1 ps
start flop, QN to 7 pins (4.0 fF)                  112.5 ps  346.6 ps
inverter to 4 pins                                 39.1 ps   385.7 ps
column select (AO33)                               59.4 ps   445.1 ps
OR2 and XOR2                                       91.8 ps   536.9 ps
carry chain, six full adders                       237.6 ps  774.5 ps
inverter, majority, three full adders, AO332       171.0 ps  945.5 ps
=================================================  ========  ==========

The capture clock reaches the endpoint through u_gate_dct at 195.5 ps
(1,028.5 ps less the period).

Cause
-----

Three things set the slack of this path, and only the first lies in the
RTL.

The start flop carries a residual bit of row 1 to all three lanes. In the
final netlist of release 3.1 its QN drives 7 pins, one of them the next scan
flop, and its inverter 4 more. They lead to 21 registers of the DCT_DCT column
pass, 10 of the WHT lane, 1 of the IDTX lane and the flop's own hold
multiplexer. Its QN takes 112.5 ps, while in the same report the QN of
``u_input.active_row[1][92]``, the same cell with 2 pins (1.47 fF), takes
91.3 ps. Over the 144 residual flops of the bank the QN drives 4.8 pins on
average and at most 8, and 8.2 pins through buffers and inverters, the scan
connection included.

The launch clock arrives 38.6 ps after the capture clock, because the two
flops sit behind different unit gates (u_gate_input and u_gate_dct), whose
branches part after ``clkbuf_0_clk``. From there the launch branch takes
171.5 ps and the capture branch 142.5 ps, late and early with the 5% on-chip
variation. The common part returns 9.6 ps as reconvergence pessimism, so
29.0 ps of the period are lost between the branches.

The slack itself is the floor that leakage recovery kept. The base's leakage
stage reports ``eco: setup floor 36.7 ps, hold floor 11.1 ps`` and
``eco: 7571 of 12519 candidates swapped``, and in sign-off's timer the
endpoints crowd above the worst one:

=================================  =========  =====================
setup slack at SS, functional      endpoints  starting at active_row
=================================  =========  =====================
within 3 ps of +38.7 ps            8          4
within 5 ps                        76         14
within 10 ps                       324        22
=================================  =========  =====================

Before leakage recovery this path was not the worst. The base's route stage
gave its worst clk path from ``u_dct.read_bank`` to
``u_dct.u_inv_col.column_odd[1][13]`` at +36.7 ps, and its clock tree stage
had ``u_input.active_row[0][64]`` to ``u_dct.u_fwd.column_major[0][8]`` in
eighth place at +34.7 ps. The WHT lane's worst path from the same bank is
+41.4 ps (``u_input.active_row[3][65]`` to ``u_wht.row[0][8]``).

Copies tried
------------

The one cause in the RTL was tried first. The input kept the residuals of
the active bank three times: the DCT_DCT and WHT lanes got copies of their
own (``u_input.dct_residual`` and ``u_input.wht_residual``, 144 flops each),
loaded at the same edge as the bank, and the bank's own residuals went to the
IDTX lane alone. The source and prediction rows stayed single, because they
lead only to the IDTX lane, with +607 ps in release 3.1, and to the buffer
write data, whose pins had at least +157 ps. The copies held the same values
in the same cycles, so no port, cycle or result changed. The input unit bench
compared every copy with the expected block, and was seen to fail with
``residual of the WHT lane`` when the WHT copy of row 3 was loaded from row
2. The synthesis script kept every register under its RTL name, and the
equivalence proof of the placed netlist against the RTL passed. The change
was made on a side branch (commit 3d27429), which was not merged, and is
not in release 4.0 (Decision).

Synthesis now
-------------

Synthesis of the version 0x40 RTL without copies (run rtl40-version) and with
them (run rtl40-copies), with the same scripts and four threads. The slacks
are those of the synthesized netlists at SS with ideal clocks and no wires,
and a first stage is the flop's clock to QN delay with the inverter behind
it. Pins are counted on the flops' QN nets, directly and through buffers and
inverters, and include the flop's own hold multiplexer.

=====================================  ==============  ============
figure                                 without copies  with copies
=====================================  ==============  ============
cells (synthesis's count)              34,060          35,338
cells in the netlist                   34,052          35,330
registers                              6,675           6,963
area, standard cells and macros        8,962.9 um2     9,114.4 um2
standard-cell area read by floorplan   5,320.7 um2     5,493.2 um2
input unit synthesized alone, cells    3,335           4,196
input unit synthesized alone, flops    995             1,283
worst slack, residuals to DCT_DCT      +58.1 ps        +113.6 ps
worst slack, residuals to WHT          +63.4 ps        +49.1 ps
first stage of the DCT_DCT path        115.3 ps        96.3 ps
first stage of the WHT path            90.9 ps         72.1 ps
worst slack, whole design              -203.2 ps       -272.0 ps
=====================================  ==============  ============

=====================================  =====  =========  ============  ==================
residual flops                         flops  lanes      pins on QN,   through buffers
                                                         mean          and inverters,
                                                                       mean (most)
=====================================  =====  =========  ============  ==================
active bank, without copies            144    all three  4.0           7.1 (10)
active bank, with copies               144    IDTX       2.3           2.3 (3)
``u_input.dct_residual``               144    DCT_DCT    1.3           2.6 (4)
``u_input.wht_residual``               144    WHT        2.2           3.5 (6)
=====================================  =====  =========  ============  ==================

The copies take 288 flops, and each needs a hold multiplexer, so the input
unit grows by 861 cells. The whole netlist grows by 1,278 cells and 3.2% of
standard-cell area, because synthesis maps the other units differently as
well. For comparison, sign-off counted 34,296 cells in release 3.1's
reference netlist, and a fresh synthesis of the 3.1 RTL at eight threads gave
34,168 (run release-3.1-clean).

The first stage of both lanes' worst path is 19 ps faster. The DCT_DCT path
gains 55.5 ps in all. The WHT path loses 14.3 ps, because synthesis built that
lane's column butterfly from the copy with a different adder structure. The
whole design's worst slack at synthesis lies in the WHT lane's rate lookup
(``u_wht.level`` to ``u_wht.escape``), which the change does not touch, and
moves between synthesis runs of unchanged RTL (-248.7 ps for release 3.1).

Placement
---------

Both netlists were also taken through this checkout's floorplan and
placement, which still build release 3.1's outline (core 170.586 x 107.190
um), and not the outline of the fourth base layers.

=================================  ==================  ==================
figure                             without copies      with copies
=================================  ==================  ==================
placed cells                       36,791              37,989
cell area                          5,555 um2           5,725 um2
starting utilization               52.1%               53.1%
setup WNS, TNS                     -6.9 ps, -6.9 ps    -8.8 ps, -11.0 ps
hold WNS                           +21.4 ps            +21.7 ps
residual flops to DCT_DCT          +6.3 ps             +7.3 ps
residual flops to WHT              +31.5 ps            +2.2 ps
scan flops on the eight chains     6,722               7,010
=================================  ==================  ==================

At placement the gain is not seen. The placement's repair had already
buffered the shared flops' nets, and the WHT copy's path runs through eight
full adders against seven. These are one run each, and the repair stops at
its own target, so slacks within a few tens of picoseconds of it tell little.

Release 4.0
-----------

Sign-off's slack check of the 4.0 layout (run release-4.0-main, functional
mode, SS) gives these paths from the active bank:

=======================================  ==============  ==================
figure                                   release 3.1     release 4.0
=======================================  ==============  ==================
worst setup slack                        +38.7 ps        +39.2 ps
worst path                               active_row to   active_row to
                                         DCT_DCT column  WHT first stage
endpoints within 3 / 5 / 10 ps of worst  9 / 76 / 324    4 / 20 / 199
of them from the active bank             4 / 14 / 22     2 / 8 / 17
start flop's QN, pins and delay          7 pins,         6 pins, 68.7 ps
                                         112.5 ps        (SLVT flop)
launch and capture clock at the flops    234.1 / 195.5   216.9 / 193.3 ps
                                         ps
=======================================  ==============  ==================

.. code-block:: text

   Startpoint: u_input.active_row[2][82]$_DFFE_PP_
   Endpoint: u_wht.row[2][6]$_DFFE_PP_
        6    3.7000    0.0499    0.0687    0.2855 ^ u_input.active_row[2][82]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        5    2.5274    0.0318    0.0203    0.3059 v rebuffer1731/Y (INVx1_ASAP7_75t_SL)
        1    1.8515    0.0175    0.0339    0.3397 v _52489_/Y (OR2x2_ASAP7_75t_L)
        ...  nine full adders, XNOR2, OA331 ...
        1    7.1912    0.0790    0.0393    0.9174 ^ _52600_/Y (INVx1_ASAP7_75t_SL)
                                           0.0392   slack (MET)

In release 4.0 the repair after routing, which aims at 40 ps of setup
(Floorplan chapter, run record Floorplan of release 4.0), gave the start flop
an SLVT cell, whose QN takes 68.7 ps into 6 pins against 112.5 ps into 7 in
3.1, so the fan-out to three lanes costs little on this path. What sets it is
the WHT lane's first stage, a chain of nine full adders of about 580 ps, and
the 24 ps between the launch branch below u_gate_input and the capture branch
below u_gate_wht, whose gate serves 156 registers and whose tree is one level
shallower. The WHT lane's registers now stand beside its rate table
(Floorplan chapter, Placement guides), about 60 um east of the input unit,
and that wire is part of the path.

Decision
--------

Release 4.0 keeps one residual bank. The copies add 288 flops, and a flop
costs about 1.15 uW at the sign-off workload (7.77 mW of registers over
6,740 flops in run release-4.0-main), so about 0.33 mW with their clock
tree share left out. Sign-off power of the 4.0 layout is 53.278 mW against
the goal of 53.339 mW, so the copies would break the power goal. They also
take 3.2% more standard-cell area in the smaller outline, and at placement
they showed no gain (below). The fan-out part of the cause is gone in the
4.0 layout without them, and the other two parts lie in the lane's
arithmetic and the clock tree.

What was run
------------

Passed on the RTL with the copies: the model's self-test, the unit benches,
the testbench's 12 runs at 833 ps and at 1,000 ps (sign-off's design and
bench checks), the 12 runs in the four-state simulator, the planted unknown
outputs, the SRAM read-check plants, the equivalence proof of the placed
netlist and the scan chain checks (7,010 flops on eight chains of 874 to 886).
The floorplan check failed on its starting utilization of 53.1% against
52% with a tolerance of 1%, in release 3.1's outline.

Not run with the copies: sign-off's coverage, mutants and gate-level
simulations, the clock tree, routing, leakage recovery and sign-off timing,
and no layout of the fourth base layers.

Open
----

- The worst setup path of release 4.0, +39.2 ps at SS, still starts at the
  active bank, now into the WHT lane's first stage. A further gain needs the
  lane's first stage split over two cycles or the WHT lane's clock branch
  balanced against the input's, which the tree builder's useful skew (20 ps
  offered, run 4.0-i on the layout of run 4.0-h) did not change: that run gave
  a layout equal to its start byte for byte.
- 3.2% of standard-cell area and about 0.33 mW is the price of the copies,
  against 0.061 mW of room under the power goal.
