First placement of the complete RTL
====================================

This was the first run of ``make ci-flow`` on the complete RTL (commit 341f2d4).
The file list was that of design.json with the eight DCT_DCT submodule files
(``rtl/txd_dct_*.sv`` other than the lane) added before the lane, since
design.json did not list them then. The whole flow took 76 s on 8 threads.
The tools' own lines are kept in ``tools/logs/first_placement.txt``.

Size
----

Synthesis at SS with RVT and LVT gave 34,742 cells, 6,553 of them flip-flops.
The plan estimates 43,500 logic cells, so the design is about a fifth smaller
than planned. The core was sized from this count, as the floorplan chapter
derives, and nothing was added to reach the planned figure.

==========================  =========  ========================================
figure                      value      note
==========================  =========  ========================================
cells after synthesis       34,742     planned 43,500
flip-flops                  6,553      6,547 scanned, 6 synchronizer flops
cell area with scan flops   5,333 um2  at the floorplan
core                        170.96 x   die 175.28 x 109.62 um, 1.599:1
                            107.46 um
starting utilization        51.9%      target 52%
cells after placement       36,454     port buffers, repair, scan gates
cell area after placement   5,479 um2  53% with the macros
threshold mix               LVT 23%    RVT 77%, no SLVT; taps left out
==========================  =========  ========================================

Scan
----

The axi_clk domain had 870 scan flops and clk 5,677. One chain of 870 flops
took axi_clk and seven chains of 811 took clk, 7% apart, so no lock-up latch
was needed.

Placement of the units
----------------------

Most units stayed near the start areas of their guides. The clock gates
moved to the centroids of their flops, and the IDTX rate table moved east
beside the other two tables, towards the register file, whose write and
read-back buses to each table are wider than the lookup.

Timing at placement
-------------------

At SS, with the scan flops, the clock gates, 5% derates, 10% on the SRAMs and
30 ps of setup uncertainty, ideal clocks and estimated wires:

==================  =========  ======================================
check               slack      worst end
==================  =========  ======================================
setup, clk          +33.5 ps   u_dct.u_inv_col.column_odd[1][14]
setup, axi_clk      +369.2 ps  u_regs.read_data[21]
setup, reset bound  +951.7 ps  u_rst_sync_core.sync_stage1
hold                +23.2 ps   ideal clocks
TNS                 0
==================  =========  ======================================

Every register end with less than 50 ps of slack:

=========  =================================  =================================  ======  =====
slack, ps  end                                start                              logic   gates
=========  =================================  =================================  ======  =====
33.5       u_dct.u_inv_col.column_odd[1]      u_dct.u_inv_col.half               764 ps  23
34.2       u_idtx.v_signed[1]                 u_idtx.deq_magnitude[1]            764 ps  25
38.3       u_dct.u_inv_col.column_even[0]     u_dct.u_inv_col.half               729 ps  18
39.5       u_dct.u_inv_col.column_odd[0]      u_dct.u_inv_col.half               745 ps  21
43.8       u_dct.u_recon.error[1]             u_dct.u_inv_col.column_subtract    762 ps  28
45.4       u_dct.u_inv_col.column_even[1]     u_dct.read_bank                    753 ps  22
46.8       u_dct.u_fwd.column_result[0]       u_dct.u_fwd.column_minor[0]        771 ps  24
47.9       u_dct.u_inv_row.odd_product        u_dct.u_inv_row.odd_negate         789 ps  22
=========  =================================  =================================  ======  =====

All of them are logic, with less than 65 ps of wire. Five are in the DCT_DCT
inverse path: the inverse column pass, whose column select (``half``) and
transpose-bank select (``read_bank``) steer the rotation multipliers, the
inverse row pass's odd-half product, and the reconstruction's sum of the
column halves ahead of the error. One is the forward column pass's
multiplier, and one the IDTX clamp after dequantization, where the magnitude
is multiplied by the square root of two and compared. These are the first
candidates for the RTL when the clock tree and routing take their share.

The global route estimate of the placed design had no congested gcell edge.

Checks
------

``make early`` (sign-off's early run on the placed DEF, both modes) passed
lock, placement taps, sdc, constrained and exceptions, with SIGNOFF PARTIAL.
The equivalence check proved the placed netlist, with the scan outputs taken
off and scan_en held at 0, equal to the RTL.

``make check-floorplan`` passed all 44 checks. On a copy of the placed DEF with
in_valid moved from the west edge to the north edge it failed, as it should:

.. code-block:: text

   FAIL  pins on their edges: west 201, east 74, north 128; off: in_valid (west)
   check_floorplan: 1 of 44 checks failed

Not run here: clock tree synthesis, hold at the FF corner, routing, DRC and
the power grid's drop. The placement's hold figure has ideal clocks and says
little.
