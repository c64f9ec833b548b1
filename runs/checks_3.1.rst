Release checks for 3.1
======================

Release 3.0 rested on six checks that ran by hand in the working checkout and
that ``make release`` did not run: the drop at the bump alignments, the DRC
stand-in, the latch-up rule, the clock pin margin, the clock gate enables and
the hold at the SRAM pins. Two of them judged nothing (Design review, H32).
``make release`` now runs all six on the layout that its own ``make signoff``
built, through ``make release-checks``, and each fails make on its bar (Own
sign-off checks chapter, Release checks). The 1,000 MHz bin also got its own
checks, its own functional constraints and its own clock pin margin (H36).

The runs below measured the bars on the layout of release 3.0, the routed
database rebuilt from commit ae27601 (``final/txd.def`` a30ba262376b,
``final/txd.gds`` aa0ac305a3b5, as in run release-3.0-main), because the 3.1
layout was not yet built. The 3.1 stepping changes a few nets in the register
file's corner, and ``make release`` measures it again. The drop and the DRC
stand-in have their bars in scripts of their own and were not run here.

Runs
----

=================  ============================================================================
run                what ran
=================  ============================================================================
checks31-3.0       ``make clock-margin``, ``make gate-enables``, ``make macro-hold`` and ``make
                   drc-latchup`` on the 3.0 layout, with the bars of this checkout
checks31-faults    ``make fault-clock-margin``, ``fault-gate-enables``, ``fault-macro-hold`` and
                   ``fault-latchup`` on the same layout
checks31-bin       ``make clock-margin-bin``, the bin's written constraints and the bin's own
                   checks with its design file
=================  ============================================================================

Bars on the 3.0 layout
----------------------

=====================  ===========================================  ================================  =======
check                  bar                                          run checks31-3.0                  verdict
=====================  ===========================================  ================================  =======
clock pin margin       at least 10 ps, both modes, SS and FF,       40.2 ps (axi_clk late) and 61.1   pass
                       inside and with the ports                    ps (clk late), at FF
clock gate enables     27 setup slacks at least 0 ps at SS          worst +44.6 ps (``u_inbuf1``'s    pass
                                                                    SRAM gate); root gates +443.6 ps
                                                                    and more, their enable flops
                                                                    +58.3 ps and more
SRAM pin hold          at least 0 ps at FF, an estimate             worst +25.1 ps (``u_rec_dct``)    pass
latch-up               no marker, no device beyond 30 um of a tie   0 markers, farthest 12.40 um      clean
                                                                    (NMOS) and 16.18 um (PMOS)
=====================  ===========================================  ================================  =======

The clock pin margin at FF is set by hold paths between the register file and
the selector's counters, in both modes:

.. code-block:: text

   paths   late pin  largest passing skew  mode and corner    first path to fail  startpoint                           endpoint
   inside  axi_clk   40.2 ps               func ff, shift ff  hold                u_select.count_idtx[5]$_DFFE_PP_/QN  u_regs.read_data[5]$_DFFE_PP_/D
   inside  clk       61.1 ps               func ff, shift ff  hold                u_regs.count_clear[1]$_SDFF_PP0_/QN  u_select.count_idtx[13]$_DFFE_PP_/D
   all     axi_clk   40.2 ps               func ff, shift ff  hold                u_select.count_idtx[5]$_DFFE_PP_/QN  u_regs.read_data[5]$_DFFE_PP_/D
   all     clk       61.1 ps               func ff, shift ff  hold                u_regs.count_clear[1]$_SDFF_PP0_/QN  u_select.count_idtx[13]$_DFFE_PP_/D
   clock-margin: pass, every margin at least 10 ps

At SS the functional figures are 97.8 ps (axi_clk late, inside) and 121.2 ps
(clk late), and 76.8 ps with the ports, set by the setup path from
``u_rst_sync_axi.sync_stage3`` to in_ready. All four equal those of release
3.0. The four sessions took 6.0 (func FF), 8.6 (func SS), 4.7 (shift FF) and 9.8
minutes (shift SS) on one thread each.

The latch-up rule ran 1,532 s (NMOS line) and 1,956 s (PMOS line) side by
side, and the survey 45 s. 2,542 tap cells stand in the GDS and the DEF.
``make gate-enables`` took 41 s and ``make macro-hold`` 70 s.

Fail-once runs
--------------

Each bar was seen to fail on one bad input (run checks31-faults). The clock
and enable faults are copies of the functional constraints in which the net
into one pin has a fixed delay (``tests/faults/delay_pin.py``, with the
timer's ``set_assigned_delay``). The latch-up fault is the GDS without four tap
cells (``scripts/drc_latchup_plant.py --box 40 60.5 140 61.0``).

========================  ============================================  =======================================================
fault                     bad input                                     failing line
========================  ============================================  =======================================================
``fault-clock-margin``    the net into ``u_regs.read_data[5]``'s clock  ``clock-margin: FAIL, under 10 ps: inside axi_clk late
                          pin 35 ps slow, functional mode               4.4 ps, all axi_clk late 4.4 ps``
``fault-gate-enables``    the net into ENA of ``u_gate_dct.u_icg``      ``gate_enables: FAIL, 1 of 27 under 0 ps, the worst
                          600 ps slow                                   -181.4 ps at u_gate_dct.u_icg/ENA: u_gate_dct.u_icg/ENA``
``fault-macro-hold``      the net into the clock pin of                 ``macro_hold: FAIL, hold under 0 ps at the inputs of
                          ``u_inbuf0.u_macro`` 60 ps slow               u_inbuf0.u_macro``
``fault-latchup``         tap cells at (52.110, 60.885), (77.058,       ``drc_latchup: 0 markers of ACTIVE.LUP.1 (0 with a device
                          60.615), (102.006, 60.885) and (126.954,      beyond 30 um of a tie), 260 devices beyond 30 um of a tie
                          60.615) taken out                             in their well in 2 places``, then ``drc_latchup: FAULTS``
========================  ============================================  =======================================================

The clock fault moves the capture clock of the path that sets the axi_clk
margin, so the margin falls from 40.2 to 4.4 ps at FF and from 97.8 to 61.9
ps at SS, while clk late stays at 61.1 ps. The enable fault takes the DCT_DCT
lane's root gate from +448.6 to -181.4 ps, 600 ps with the 5% late derate. The
hold fault takes ``u_inbuf0`` from +29.7 to -27.3 ps. The latch-up fault
leaves 259 PMOS devices of one well between x 57.3 and 121.9 um up to
62.19 um from a tie, and one more at 30.22 um.

Two of these runs took a short cut, which the make targets do not. The clock
fault's shift sessions are those of run checks31-3.0, copied into the fault's
folder, because the fault plants the functional constraints alone and the
shift sessions read the same files. The latch-up fault reads the deck reports
of the clean run and runs only the distance survey on the planted GDS, as the
target does by design, because the deck's lines do not mark a tap gap whose
devices still join a cluster with ties (Latch-up rule on the release 2.0
layout, where the same plant gave 0 markers on a full deck run).

A fault that breaks the check in another way is not a catch. The first
enable fault used ``set_annotated_delay``, which OpenROAD lacks, and
``fault-gate-enables`` reported it as not caught (status 2, the constraints
did not read).

The 1,000 MHz bin
-----------------

``make clock-margin-bin`` times the functional mode with clk at 1000 ps (run
checks31-bin). Its shift sessions are those of run checks31-3.0, copied into
the bin's folder, because shift runs both clocks at 100 MHz in either part and
the sessions read the same files.

A first run of ``make clock-margin-bin`` on the copied layout remade the
whole layout from the present sources, because a sub-make does not take the
caller's ``-o`` and the copy's stamps were those of commit ae27601. Its
results were discarded, the 3.0 layout was copied again (same checksums) and
the bin's sessions were run again. ``make clock-margin-bin``, ``make
release-checks`` and the fault targets now pass ``-o`` for the layout to
their sub-makes, so that they judge the layout that is there.

=============  ========  =========  =========  ============================================================
late pin       paths     func FF    func SS    first path to fail (hold in all four)
=============  ========  =========  =========  ============================================================
axi_clk        inside    40.2 ps    97.8 ps    ``u_select.count_idtx[5]`` to ``u_regs.read_data[5]``
axi_clk        all       40.2 ps    97.8 ps    the same
clk            inside    61.1 ps    144.5 ps   ``u_regs.count_clear[1]`` to ``u_select.count_idtx[13]``
clk            all       61.1 ps    144.5 ps   the same
=============  ========  =========  =========  ============================================================

At FF hold binds and the bin has the grade's figures. At SS the grade's clk
late margin (121.2 ps) and its margin with the ports (76.8 ps) are set by
setup paths, which gain 167 ps at 1000 ps, so hold binds at SS as well and the
bin's figures are higher. The smallest is 40.2 ps, against the bar of 10 ps.

The bin's functional constraints (``views/txd_func_1000.sdc``, written by
``make build/txd/views/txd_func_1000.sdc`` and copied into ``views/``; ``make
views-commit`` was not run) differ from ``views/txd_func.sdc`` in five lines:
the generator line, the two clocks (1000 and 2000 ps) and the two reset
bounds (1000 ps from rst_n, 2000 ps from axi_rst_n). The grade's file written
in the same run equals the committed one. The layout tool's read of the bin's
file gave setup WNS +190.9 ps and hold WNS +27.9 ps at SS (the grade's +23.9
and +27.9 ps), no unconstrained endpoint and the same 479 drivers without
parasitics.

The bin's own checks ran one by one with the bin's design file and folder
(``CHECKS_BUILD=build/txd/checks_1000``). The bench runs of
``design_1000.json`` carry ``+version=31``, which the 3.0 netlist (ID
0x54584430) fails, so the netlist checks took a copy of it with
``+version=30`` in the build folder. On the 3.1 layout ``make
own-checks-bin`` takes ``design_1000.json`` itself.

=====================  ==========================================================================
check                  result at clk 1.0 ns, run checks31-bin
=====================  ==========================================================================
``check-idle-power``   standard cells idle 0.677 mW against 16.172 mW sustained (4.2%), whole
                       block 1.579 against 30.269 mW (5.2%), pass; windows 462.5 to 1462.5 ns
                       and 674.5 to 2202.5 ns
``check-sram-reads``   960 reconstruction and 960 level beats of the workload run, 0 unknown,
                       every macro read and reads expired in each, pass
``check-sram-plants``  both kinds fired in each of the 7 wrappers, clean run silent, pass (with
                       ``design_1000.json`` itself, because it simulates the 3.1 RTL)
``check-scan``,        pass, with the grade's figures (eight chains of 833 to 886 flops; 37
``check-reset``,       unknown samples in reset and none after; RVT 84.1%; 616 spares sound)
``check-vt``,
``check-spares``
=====================  ==========================================================================

The idle power figures equal those that release 3.0 gave for the bin from the
power report script run by hand with ``design_1000.json``, so that hand run
is now a check of ``make signoff``.

The two faults of the bin's configuration whose checks depend on the clock
were planted by hand in copies of the final netlist and run with the bin's
design file (the same ``+version=30`` copy), as its ``[[fault]]`` entries call
them. The sign-off command's own fault runs of the bin were not made.

=====================  ==========================================  ================================================
fault                  bad input                                   result at clk 1.0 ns
=====================  ==========================================  ================================================
``clock_gate_open``    ENA of ``u_gate_dct.u_icg`` tied to 1       ``idle_power: FAIL (standard cells)``, idle
                                                                   3.212 against 16.172 mW, 19.9%
``sram_read_dropped``  the gate of ``u_rec_dct`` enabled by the    ``unknown output beats`` in both runs, the first
                       macro's write enable                        at 486 ns, and u_rec_dct never read
=====================  ==========================================  ================================================

Not run and open
----------------

- ``make ir-phases`` and ``make drc-standin`` were not run here. Their bars
  stand in their own scripts, and ``make release-checks`` calls both.
- ``make own-checks-bin`` itself was not run on the 3.0 layout, because its
  netlist checks need the 3.0 version byte and its RTL checks the 3.1 one.
  Its checks ran one by one, as above, and ``check-unknown-plants`` not at
  all for the bin.
- ``check-unknown-plants`` reads ``design.json`` in both configurations,
  because ``tb/four_state_runs.py`` takes no design file.
- The bin's committed view ``views/txd_func_1000.sdc`` has no ``[[rebuilt]]``
  entry yet, so sign-off does not compare it with the built one.
- A whole ``make release`` with the release checks was not run. The first
  run on the 3.1 layout gives the figures that the release record quotes.
