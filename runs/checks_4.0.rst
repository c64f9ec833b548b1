Release checks for 4.0
======================

The review of release 3.1 found three gaps in what ``make release`` holds
(Design review, H38, H39 and H43). The drop table held the allowed placements
to 3% while the Integration notes promise 2.7%, and the four excluded
placements were a fixed list that no run compared with the drop. The bin's
release-only fault, the open clock gate of its idle check, was never planted,
because make release ran ``--release`` for the grade alone. The unknown-output
plants read ``design.json`` in both configurations, and nothing compared the
release that the Integration notes name with the build's.

The fixes are in ``flow/ir_phases.mk`` with ``scripts/ir_phases.py``, in the
Makefile (``release-version`` and ``BIN_RELEASE``), in ``tb/four_state_runs.py``
and in ``scripts/release_version.py`` (Own sign-off checks chapter, Release
checks and Drop at bump alignments). The runs below measured them on the
release 3.1 layout, a copy of the build of run release-3.1-clean
(``final/txd.def`` 6276544a1ce4, ``final/txd.v`` a06134d6b08e).

Runs
----

=====================  ==========================================================================
run                    what ran
=====================  ==========================================================================
drop31-excluded        the four excluded placements of each configuration (``mx``, ``mx_vss``,
                       ``r180_x25``, ``r180_vss_x25``), eight ir runs of one thread, three side
                       by side, 25 min 26 s in all (496 to 513 s of ir check each)
drop31-table           ``make ir-table`` on the 56 runs of release-3.1-clean and the eight of
                       drop31-excluded
drop31-table-faults    the same tables with MX left off ``IR_EXCLUDED``, with R180 added to it,
                       with ``IR_BAR=2.6``, and with ``IR_VARIANTS=r0`` for the grade alone
version-check          ``make release-version`` on this checkout, and the script on copies of
                       the chapter, the bin's design file and the bin's configuration
bin-plants             ``make check-unknown-plants`` with each design file and with a missing
                       one, and the bin's clock gate fault planted by hand in a copy of the
                       final netlist under ``make check-idle-power DESIGN_FILE=design_1000.json``
=====================  ==========================================================================

The drop at the bar
-------------------

The eight runs of drop31-excluded gave the figures of the release 3.0 layout
in run drop-3.0 to the last digit, so the table of the Integration notes holds
for 3.1 at all 32 placements. Both tables of drop31-table passed:

.. code-block:: text

   worst allowed: r180 VDD 2.601 % at u_rec_idtx.u_macro (51.788, 21.168), 0.099 points under 2.7 %
   worst: mx VDD 2.895 % at u_inbuf0.u_macro (10.52, 21.168), 0.105 points under 3 %
   over the bar of 2.7 %: mx mx_vss r180_x25 r180_vss_x25
   excluded equals the placements over the bar
   ir_phases: PASS, 32 runs, 28 allowed within 2.7 %, excluded equals the placements over the bar

The bin's worst allowed placement is R180 at 2.178% and its worst of all MX at
2.424%, so no placement of the bin is over the bar.

=======================  ==========================================  =========================================
table                    before (release 3.1)                        after
=======================  ==========================================  =========================================
runs                     28 allowed placements a configuration       all 32 a configuration
allowed placements       at most 3%                                  at most 2.7% (``IR_BAR``), both speeds
excluded placements      four fixed names, not run                   equal to the grade's placements over 2.7%
worst allowed (grade)    R180 VDD 2.601%, 0.399 points under 3%      the same, 0.099 points under 2.7%
=======================  ==========================================  =========================================

Each bad list failed the grade's table, with make exit 2, while the bin's
table passed:

=========================================  =====================================================================
input                                      the grade's table printed
=========================================  =====================================================================
MX left off ``IR_EXCLUDED``                ``allowed but over the bar: mx VDD 2.895 % (bar 2.7 %)`` and ``over
                                           the bar but not excluded: mx``
R180 added to ``IR_EXCLUDED``              ``excluded but within the bar: r180``
``IR_BAR=2.6``                             ``allowed but over the bar: r180 VDD 2.601 % (bar 2.6 %)``
``IR_VARIANTS=r0``                         four lines ``excluded but not run``, exit 2
=========================================  =====================================================================

Release and version byte
------------------------

``scripts/release_version.py`` reads the one sentence of the Integration notes
in the form ``The present release is 4.0, with version byte 0x40.`` On this
checkout it fails, because the chapter still describes release 3.0 (H38):

.. code-block:: text

   release_version: doc/integration.rst names release 3.0 with version byte 0x30
   release_version: rtl/txd_regs.sv sets VERSION 0x31, release 3.1
   release_version: mismatch, doc/integration.rst names release 3.0, the RTL's VERSION is release 3.1
   release_version: mismatch, doc/integration.rst names version byte 0x30, the RTL's VERSION is 0x31
   release_version: FAIL, 2 mismatches

A copy of the chapter at 3.1 and 0x31 passed. A copy without the byte failed
as unread (exit 2), and copies of ``design_1000.json`` with one bench run at
``+version=30`` and of ``signoff/txd.toml`` with the workload at version 40
failed with a line each. A 4.0 chapter with byte 0x31 against a copy of the
RTL at 0x40 failed on the byte, the bench runs and the workload.

The bin's own checks
--------------------

With ``design_1000.json`` the unknown-output plants ran at clk 1.0 ns in
``checks_1000/unknown_plants``. The clean workload run passed and each of the
three plants failed with its own scoreboard line, as they did with
``design.json`` at 0.833 ns. A design file that does not exist failed the
target.

``signoff run signoff/txd.toml --release --only faults`` was refused with
``SIGNOFF ERROR: a release runs every check``, so a faults-only run cannot
plant a release-only fault. ``make release`` therefore runs the bin's whole
sign-off under the release bars. The bin's clock gate fault, planted by hand
in a copy of the 3.1 netlist, failed the bin's idle check:

.. code-block:: text

   idle_power: standard cells: idle 3.212 mW, sustained 16.172 mW, ratio 19.9% (limit 15%)
   idle_power: whole block: idle 4.114 mW, sustained 30.269 mW, ratio 13.6% (limit 15%)
   idle_power: FAIL (standard cells)

Not run
-------

- The bin's whole sign-off under the release bars, and any whole sign-off.
  The first ``make release`` of 4.0 gives the verdict that its record quotes.
- The 56 allowed placements were not run again; their runs are those of
  release-3.1-clean, read by the new table.
- ``make release`` itself, and ``make ir-phases`` with its 64 runs in one go.
