Hand-off views
==============

The block is handed to chip integration as one hard macro, ``txd``, placed
twice on the chip. ``make views`` writes its views from the final stage of the
layout flow into ``build/txd/views/`` and reads each of them back. The views are
build products and are not kept in the repository. The scripts are
``flow/views.mk`` and the ``flow/views_*`` files.

Views
-----

=====================  ======================================================  ==========================================
file                   contents                                                made from
=====================  ======================================================  ==========================================
``txd.gds``            layout with the kit's cell layouts; the SRAMs are       final DEF, by ``scripts/gds_merge.py``
                       empty cells of their LEF size, because the kit ships
                       no layout for the fakeram macros
``txd.lef``            abstract: size, signal pins, VDD and VSS on the M9      final database, ``write_abstract_lef``
                       straps, and every layer that the block uses blocked
                       over its whole area
``txd_ss.lib``         timing model at SS (0.63 V, 100 C), functional mode     final database and SPEF, ``write_timing_model``
``txd_ff.lib``         timing model at FF (0.77 V, 0 C), functional mode       final database and SPEF, ``write_timing_model``
``txd.v``              netlist without filler and tap cells                    final stage
``txd.spef``           extracted parasitics, one set for all corners           final stage, the kit's extraction rules
``txd_func.sdc``       functional constraints, port budgets resolved           ``constraints/txd_func.sdc`` on the final
                                                                               layout, ``write_sdc``
``txd_shift.sdc``      scan shift constraints, port budgets resolved           ``constraints/txd_shift.sdc`` likewise
``vt.rpt``             cells by threshold and standard-cell leakage at TT,     leakage recovery stage
                       before and after leakage recovery
``check.rpt``          the read-back checks below                              ``flow/views_check.tcl``, ``flow/views_gds.py``
=====================  ======================================================  ==========================================

The abstract measures 174.906 x 109.350 um and has 403 signal pins, on M4 and
M5 at the edges that the plan assigns. Because every metal layer (M1 to M9) is
blocked over the macro, the top routes no wire across it and joins its supply
on the M9 straps only.

Timing models
-------------

Each model is written in a session that has only its own corner loaded. With
two corners in one session, the FF model takes the SS clock-to-output delays,
which would hide hold misses at the top. The constraints for the models are the
functional SDC without its ``set_driving_cell`` lines (``txd_model.sdc`` in the
same folder). With the driving cell in place, its delay would be counted into
every arc of the model and again by the real driver at the top.

The clocks are propagated through the built trees, so the insertion delay of
``clk`` and ``axi_clk`` is given as their clock tree path delays. The arcs
carry the block's own 5% derates and the 10% derate on the SRAMs, and arcs
through an SRAM rest on its typical-only view, so they are estimates. The
models contain timing and pin capacitance only, no power.

===========================  ==========  ============================================
arc kind                     count       note
===========================  ==========  ============================================
clock to output              306         a late and an early group for each of the
                                         153 outputs that switch in this mode
setup                        234
hold                         232
clock tree path, min / max   2 / 2       one each for clk and axi_clk
minimum period and width     2 / 2
===========================  ==========  ============================================

Fourteen pins have no arc. scan_en and scan_mode are held at 0 in the
functional mode, which also holds the eight scan_out pins at 0. The low two
bits of axi_awaddr and axi_araddr are ignored, since the registers sit at
word addresses. No combinational path crosses the block, so every output is
timed from a clock edge.

Constraints
-----------

The source constraints take each port budget from the mean clock arrival at
the registers, through procedures of the sign-off command that they load. The
written files name the chosen register clock pin as ``-reference_pin``, so they
load nothing and apply to ``txd.v`` as it stands. They name internal pins and are
meant for timing the block itself, not for a top that uses the models.

Read-back checks
----------------

``make views`` fails if any of these fails. The figures are those of the
layout of commit f2e4a7f.

=======================  ===========================================================  ==========================
view                     check                                                        result
=======================  ===========================================================  ==========================
``txd.gds``              KLayout reads it, one top cell ``txd``, its box within       pass, 180 cells, 41 layers
                         0.05 um of the abstract's size
``txd.lef``              size equals the final DEF's die, signal pins equal the       pass, 403 pins
                         netlist's ports in name and direction, VDD and VSS present
``txd_ss.lib``,          pins equal the netlist's ports in name and direction,        pass, 780 arcs each
``txd_ff.lib``           setup, hold and clock-to-output arcs present
``txd.v``                links against the kit's SS libraries and the SRAM views      pass, 39,054 instances
``txd.spef``,            on ``txd.v`` at SS: setup and hold WNS within 0.5 ps of the  pass, +25.8 ps and
``txd_func.sdc``         layout's own with the source SDC, the same unconstrained     +30.6 ps against +25.6 ps
                         endpoints and unannotated drivers, both slacks met           and +30.6 ps
``txd_shift.sdc``        the same, in shift mode                                      pass, +730.7 ps and
                                                                                      +30.6 ps
=======================  ===========================================================  ==========================

OpenROAD (``openroad``) reads back every view but the GDS, with the functional
constraints. The shift constraints are read back by the router instead, because OpenSTA in
``openroad`` passes no clock through a clock gate whose test enable is held at
1, and so leaves the gated registers of the shift mode untimed. In both tools
119 drivers stay unannotated, all of them the second outputs (CON, SN) of full
and half adders, on the database as on the netlist.

Not checked by ``make views``: the models against flat timing of a top, the
GDS against the DRC and LVS decks (sign-off runs both on the final GDS), and
antenna data in the abstract, which ASAP7 does not define.
