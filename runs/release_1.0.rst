Release 1.0
===========

Release 1.0 is the layout of the RTL of commit 427c500 with the frozen
outline (commit 85dcf3e) and the stacked power grid (commit 5b5f328),
with its hand-off views committed in ``views/``. ``make release`` runs the
whole flow to GDS, the hand-off views, the whole sign-off, the project's own
checks, the model check and the sign-off command's release bars.

Run release-main
----------------

``make release`` in the working checkout, with the stages already built from
the same sources, took 17 min 53 s on 15 cores (the sign-off's power check
for the power report, the whole sign-off, the own checks, the model check
and the release bars). Every part passed.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  drc          3 of 3 items passed, 353 s
         note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 421 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 92 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels
   scan_shift: pass
   reset_xcheck: pass
   idle_power: idle 0.591 mW, sustained 15.541 mW, ratio 3.8% (limit 15%)
   vt_mix: pass (SLVT at most 25%, RVT at least 35%)
   model-check: PASS, every boundary port within the bounds
   PASS  faults       7 of 7 items passed, 104 s          (--release)
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels

==============================  ===========================================
figure                          release 1.0
==============================  ===========================================
setup slack, func SS            +30.0 ps
hold slack, func FF / SS        +10.7 ps / +36.4 ps
shift mode setup / hold         +733 ps / +10.7 ps
block interval, worst latency   8 cycles, 41 cycles (39 for an isolated
                                block)
die area (goal at most 19130)   19,126 um2, 174.906 x 109.350 um
static drop VDD / VSS           2.32% / 2.79%
cells                           34,006 after synthesis, 38,270 placed,
                                5,717 um2
Vt mix                          RVT 91.5%, LVT 8.5%, SLVT 0%
power at TT, workload           53.6 mW (sign-off, 21 mW of it the fixed
                                SRAM share)
idle standard-cell power        0.591 mW against 15.541 mW, 3.8%
model check, worst difference   -1.98 ps at SS, -1.51 ps at FF (bounds
                                +2 / -5 ps)
==============================  ===========================================

View checksums
--------------

The build products of ``make views`` are not committed. Their SHA-256 sums
on this run, and those of the final DEF, are:

.. code-block:: text

   ab184717e8d928a0c21769216df7287fc2a128019756e58a669bac179eda59e9  txd.gds
   547a3478652178858d1b1c497819a4ad29d46f8850ce3ea18198881063a858e6  txd.v
   5761d0ed9a2bd2a1c8798d7c87538e8b23da934aaa631cc45eec18cee23a142c  txd.spef
   1aba0fb14c0fe663674422cb954f91c01214d42c0a702f2d852c46a0fbe805c7  txd.def (final stage)

The committed text views in ``views/`` are compared with each build by the
sign-off command's rebuilt check (11 of 11 equal).

A whole run with ``--record`` on the same layout (8 min 28 s) passed again
and wrote the figures above into ``runs/signoff.csv``, which every later run
is held to within 2%.

Run release-clean
-----------------

A clean clone of commit 4739e15, with an empty build folder, ran
``make release`` from synthesis to the release bars in 26 min 29 s and
passed every part: the whole sign-off (SIGNOFF PASS, 31 checks, record
21 of 21), the own checks, the model check and the release bars (SIGNOFF
PASS, faults 7 of 7). Its final DEF, GDS, netlist and SPEF have the SHA-256
sums given above, byte for byte, and all eleven views it built equal the
committed ones. The GDS is reproducible because the merge writes no time
stamps. Release 1.0 is therefore commit 4739e15. Later commits change only
documents and run records.
