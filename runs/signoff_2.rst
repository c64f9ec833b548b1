Second whole sign-off run
=========================

The layout was rebuilt from synthesis to GDS with the RTL of commit 9df3b4f,
the power grid of commit 97374fc (rails stacked to narrow M7 straps under M9,
M8 and M9 straps 2 um wide, own M7 straps over each SRAM), the buffered scan
outputs of commit 5582e06 and the configuration of commit e603a9b (related
clocks, unread address bits). The whole run took 7 min 17 s and ended in
SIGNOFF PASS with 28 checks passed and ``record`` written for the first time.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 594 of 20615 compare points rest on 20000 random cycles
   SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =================  =================
figure                     first run          this run
=========================  =================  =================
setup slack, func SS       +31.5 ps           +33.4 ps
hold slack, func FF        +10.2 ps           +11.1 ps
static drop VDD / VSS      14.1% / 15.2%      2.54% / 2.79%
DRC markers (judged)       2,909              0
electrical failures        8 scan outputs     0
placed cells               39,047             38,080
power at TT, workload      53.7 mW            53.5 mW
=========================  =================  =================

The sign-off's size check counted 33,719 cells in the synthesis of this run.
The floorplan, which then sized the core from each synthesis at 52% and 1.6:1,
gave a core of 170.586 x 107.190 um and a die of 174.906 x 109.350 um
(19,126 um2). This outline was frozen with the RTL (Plan, RTL freeze).

The project's own checks passed on the same netlist and layout (``make
own-checks``): all eight chains shifted at their traced lengths and
polarities, no control output unknown after the resets, idle power 0.611 mW
against 15.517 mW sustained (3.9%), and RVT 90.9%, LVT 9.1%, no SLVT.

The drop is within 0.21 points of its limit on VSS, with each SRAM counted at
5.9 mW (its Liberty clock power plus the 3 mW of the limits). The deck ran on
40 of the die's 198 windows, and the RTL comparison rests on random cycles for
the dequantizer's product bits, as the notes say.

A clean checkout of commit ebda105, with an empty build folder, rebuilt every
stage with ``make signoff`` in 9 minutes and gave the same verdict and the same
figures (setup +33.4 ps, hold +11.1 ps, drop 2.788%, 38,080 placed cells), and
the record check matched all 21 figures of runs/signoff.csv. The own checks
passed there too.
