Sign-off runs after the RTL findings
====================================

The RTL changed at commit 427c500 for the findings D1 and D5 of the design
review (CTRL at the edge where a write or the AXI reset acts, and the output
clock gate opened by the decision). The first rebuild grew the die to
175.176 x 109.620 um, because the floorplan sized the core from each new
synthesis, and so broke the locked die-area goal of 19,130 um2. Commit
85dcf3e keeps the outline frozen with the RTL, and the layout was rebuilt
from synthesis to GDS with it.

============================  ==========================================
stage                         result
============================  ==========================================
synthesis                     34,006 cells, 6,674 registers
floorplan                     frozen core 170.586 x 107.190 um, starting
                              utilization 52.1%
placement                     35,747 cells, setup +11.9 ps, no congested
                              edge
clock tree                    37,617 cells, setup +26.9 ps, hold +12.0 ps
routing                       38,673 cells, setup +29.4 ps, hold +10.8 ps,
                              0 router markers
leakage recovery              4,142 cells LVT to RVT, slack unchanged
============================  ==========================================

Run signoff-3 was started while the testbench was being rewritten for the
interface cases, and ran a copy of it in between. It failed on the bench,
coverage, mutants and gatesim checks, all on one run of that copy
(``first beat refused with RUN set``), and passed every layout check. Its
layout figures are those of signoff-4 below.

Run signoff-4 is ``make signoff`` with the finished testbench, the committed
views and the planted faults, on the same layout:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  bench        16 of 16 items passed, 173 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  drc          3 of 3 items passed, 567 s
         note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 620 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 115 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels

The release bars (``signoff run --release``) on the same layout, with the
three added views compared as well, gave:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 144 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS txd: 31 passed; not applicable: frozen, antenna, levels

=============================  ==============  ===============
figure                         signoff-2       signoff-4
=============================  ==============  ===============
setup slack, func SS           +33.4 ps        +34.2 ps
hold slack, func FF            +11.1 ps        +10.6 ps
worst latency                  42 cycles       41 cycles
die area (goal at most 19130)  19,126 um2      19,126 um2
static drop VDD / VSS          2.54% / 2.79%   2.54% / 2.76%
placed cells                   38,080          38,673
power at TT, workload          53.5 mW         53.6 mW
=============================  ==============  ===============

The own checks passed after signoff-4: all eight chains shift, no control
output is unknown after the resets, idle power is 0.624 mW against 15.561 mW
sustained (4.0%), and the Vt mix is RVT 91.5%, LVT 8.5%, no SLVT.
