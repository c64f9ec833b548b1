Testbench for release 3.1
=========================

Release 3.1 adds STATUS bit 3, PROTO_SEEN, a flag that is set where
COUNT_PROTO counts a protocol error and cleared with counter 4 (Interface
chapter, Register interface). The testbench was extended from that chapter's
paragraphs on STATUS and PROTO_SEEN and from its Protocol errors and Resets
sections. The scoreboard keeps the flag beside
counter 4. It is set where an error is counted, cleared by a COUNT_CLEAR
write of bit 4 and by a core reset, and kept over an AXI reset. Every STATUS
compare now includes bit 3 (masks 0x7F07 and 0x7F03 became 0x7F0F and
0x7F0B), and the register monitor judges bit 3 of every STATUS read where the
flag is settled, as described in the Verification chapter.

design.json already lists twelve runs, the most that sign-off takes, so the
new checks went into the errors run rather than a run of their own. The run
clears counter 4 before each kind of protocol error, measures the cycle from
which the flag and the count show an error, sweeps a bit-4 clear across an
error's count, and reads STATUS across both resets. The unit bench of the
register file drives the new proto_seen input and expects ID 0x54584431.

Runs
----

All runs but ``mutants_seed2`` were made at commit 331292b. The run names are the ``--out``
folders under ``build/signoff``.

===========================================  ==============================================
run                                          result
===========================================  ==============================================
``bench`` (txd_1200, lock, design, bench)    PASS, 12 of 12 runs, bench check 36 s
``bench_bin`` (txd, lock, design, bench)     PASS, 12 of 12 runs, bench check 30 s
``cov`` (txd_1200, coverage, mutants)        PASS, lines 936 of 936, branches 467 of 467,
                                             mutants 28 of 30 and 19 of 20
``mutants_seed3`` (txd_1200, ``--seed 3``)   PASS, 4 survivors outside the new lines
``mutants_seed2`` (txd_1200, ``--seed 2``)   PASS, 4 survivors outside the new lines, run
                                             on the bench of commit 5bf1851
``make unit``                                passed, every unit bench
``make bench-four-state``                    passed, 12 runs
``make check-unknown-plants``                passed, 3 of 3 plants failed with their lines
===========================================  ==============================================

The errors run prints the cycle from which an error shows and one line for
each of the four clear sweeps. Each entry gives the clear's handshake cycle
minus the cycle of the error's count, then the flag read in the sweep and the
flag eight cycles later:

.. code-block:: text

   errors: a protocol error reaches COUNT_PROTO for reads in cycle 3 after its beat, PROTO_SEEN in cycle 3
   errors: PROTO_SEEN clear before, STATUS read at the clear's handshake; ... -6:0/1 -5:0/1 -4:0/1 -3:0/1 -2:0/0 -1:0/0 0:0/0 1:1/0 2:1/0
   errors: PROTO_SEEN clear before, STATUS read at the next axi_clk edge; ... -6:0/1 -5:0/1 -4:0/1 -3:0/1 -2:0/0 -1:0/0 0:0/0 1:0/0 2:0/0
   errors: PROTO_SEEN set before, STATUS read at the clear's handshake; ...   -6:1/1 -5:1/1 -4:1/1 -3:1/1 -2:1/0 -1:1/0 0:1/0 1:1/0 2:1/0
   errors: PROTO_SEEN set before, STATUS read at the next axi_clk edge; ...   -6:0/1 -5:0/1 -4:0/1 -3:0/1 -2:0/0 -1:0/0 0:0/0 1:0/0 2:0/0

Errors counted at the clear's handshake edge and at both edges of the
following axi_clk cycle (entries 0, -1 and -2) are lost, and the first later
one (-3) counts 1 and sets the flag, as the Interface chapter requires.
COUNT_PROTO matched the flag in every entry.

The coverage data of run ``cov``, summed over the twelve runs, gives these
counts for the new lines. ``coverage/uncovered.txt`` is empty.

.. code-block:: text

   rtl/txd.sv
    094826   always_ff @(posedge clk) begin
    002132     if (rst_core || count_clear[4]) begin
    002132       proto_seen <= 1'b0;
    091817     end else if (proto_error) begin
    000877       proto_seen <= 1'b1;
   rtl/txd_regs.sv
    094838     status[3] = proto_seen && !core_rst;

None of the 50 mutants of the default draw, nor of the draws of seeds 2 and
3, lies on these lines, so the planted faults below stand in for them. The survivors of the default draw are the two of earlier
releases (the DCT_DCT operand bit and the reconstruction buffer's pending
term) and one new one, ``rtl/txd_tie.sv:15: u_regs.g_version[0].u_tie.high
stuck at 1``. Version byte 0x31 sets ID bit 0, so that mutant changes nothing
(Verification chapter, Mutants). Seeds 2 and 3 left four survivors each,
none on the new lines: ``txd_pkg.sv:17`` (a constant bit of the quantizer's
escape), ``txd_reset_sync.sv:19`` (u_rate_dct.rst stuck at 1),
``txd_input.sv:330`` and ``331`` (``write_pending != 0`` in the input's busy),
``txd_regs.sv:185`` (the held write's strobe register loaded in every cycle),
``txd_dct_scale.sv:18`` (a bit of the forward row pass's even product),
``txd_idtx_lane.sv:399`` (dist_ready stuck at 1) and ``txd_select.sv:434``
(bit 24 of COUNT_WHT stuck at 0, which no short run reaches). They were not analysed in this work.

Before and after
----------------

The "before" column is run ``bench_base``, the bench of release 3.0 on the
3.1 RTL, at commit 7bcbc09.

=========================================  ==============  ==============
item                                       before          after
=========================================  ==============  ==============
STATUS compares that include bit 3         none            all
STATUS reads judged on bit 3, 12 runs      0               103
the same in runs without protocol errors   0               26, all 0
kinds of protocol error sent alone         7               8 (tag 13)
errors run, clk cycles                     12,087          16,983
regs, axi_reset and types, clk cycles      5,371, 5,395,   5,451, 5,459,
                                           24,649          24,713
bench check (txd_1200), seconds            35              36
=========================================  ==============  ==============

Planted faults
--------------

Each plant is a copy of the RTL in the build folder, with one change to the
flag's register in ``txd.sv`` or to ``status[3]`` in ``txd_regs.sv``, selected
by a plusarg in the copy, and all twelve runs were made on it. The copy
without a change passed all twelve. Every plant failed at least one run. The
errors column gives the first error of the errors run and, where it differs
from the monitor's line, the second. The monitor's lines are "STATUS reads
00000008, PROTO_SEEN expected 0" (M0) and "STATUS reads 00000000, PROTO_SEEN
expected 1" (M1).

==================================  =========================  ==========================================
plant                               runs failed                errors of the errors run
==================================  =========================  ==========================================
clear removed                       regs, errors               M0, then "register 008 reads 00000008,
                                                               expected 00000000 under mask 00007f0f"
core reset removed                  resets, errors             M0, then "STATUS reads 00000008 just
                                                               after the core reset"
set never taken                     core_reset, regs, tables,  M1, then "protocol error alone (lone beat
                                    errors, random             with in_first low): COUNT_PROTO 1 and
                                                               PROTO_SEEN 0, expected 1 and 1"
set in every cycle                  9 of 12                    M0
clear term inverted                 as set never taken         M1, then as set never taken
clear writes 1                      9 of 12                    M0
status[3] tied 0                    as set never taken         M1, then as set never taken
status[3] tied 1                    10 of 12                   M0
status[3] without the reset mask    errors                     "STATUS reads 00000009, PROTO_SEEN
                                                               expected 0", then "STATUS read 0 cycles
                                                               after the core reset acts reads 00000009,
                                                               expected bit 0 1 and PROTO_SEEN 0"
status[3] inverted                  12 of 12                   M0
clear at the first clk edge only    errors                     "COUNT_CLEAR handshake minus the cycle of
                                                               an error's count -2, PROTO_SEEN clear
                                                               before: PROTO_SEEN 1 and COUNT_PROTO 0
                                                               after it, expected 0 and 0"
flag set one cycle after the count  errors                     "PROTO_SEEN shows an error to reads 4
                                                               cycles after its beat, COUNT_PROTO 3
                                                               cycles after"
==================================  =========================  ==========================================

The plant without the reset mask is caught only by the read at the end of the
core reset's first cycle, and the last two only by the errors run's sweeps.

In the four-state simulator the plant without the core reset failed the
workload run with "STATUS reads 0000000X, PROTO_SEEN expected 0", because the
flag is never initialized. The unit bench of the register file failed with
``status[3]`` tied 0 ("read of 0x008 gave 0x00003d00 resp 0, expected
0x00003d08 resp 0") and with the reset mask removed ("read of 0x008 gave
0x00000009 resp 0, expected 0x00000001 resp 0").

Open
----

The RTL met the Interface chapter in every check, so no failing test was
kept. The bench was run on the RTL only. Sign-off's gatesim and the netlist
simulations wait for the 3.1 layout. The README's mutant row (29 of 30)
comes from release 3.0, and the 3.1 RTL gives 28 of 30 because of the tie
survivor.
