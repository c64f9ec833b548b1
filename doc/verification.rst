Verification
============

The top-level testbench (``tb/txd_tb.sv``, top module ``txd_tb``) holds one
instance of the block, ``dut``, and works through its ports alone, except in
the run ``wrap`` described under Runs. It was written from the Interface and
Arithmetic chapters without the RTL. Every output is checked against the
test vectors in ``tests/cases``, which the reference model writes, and
against rules of its own for rate, decision, ordering and timing. The
testbench runs in Verilator (``--binary --timing``) from the repository root,
once for each ``+test=`` argument listed in ``design.json``. A run passes when
its last line is ``BENCH PASS``. Any failed check prints a line with the cycle
and the block's record, and the run then ends with ``BENCH FAIL`` and
``$error`` (after ten errors, or at its end). A watchdog ends a run that
passes 200,000 clk cycles.

Testbench
---------

clk and axi_clk are made in one process, so axi_clk rises with every other
clk edge. clk takes its period from ``+period_ns``. Outputs are sampled 1 ps
before each clk edge and inputs are driven 1 ps after it, with register
inputs driven only after axi_clk edges. The bench keeps its own copy of each
three-stage reset synchronizer. A reset pin that is low at edge k+1 is taken
to act from the cycle after edge k+3, and to end in the cycle after the third
edge that samples the pin high.

The testbench contains three models of the block's neighbours.

==================  =======================================================
model               behaviour
==================  =======================================================
predictor           sends queued blocks as four beats, with a chosen gap
                    before each beat, a chosen descriptor and in_first
                    pattern, and an earliest cycle for the first beat. A
                    context (tag) sends its next block only after the last
                    reconstruction beat of its previous one. Lone beats with
                    in_first low can be queued as protocol errors. While the
                    core reset is active it offers the first beat of the
                    block it was sending, so in_ready is tested in every
                    cycle of the reset.
entropy coder       ec_ready always high, stopped, or random with a chosen
                    ready rate and stalls of 8 cycles to a chosen length.
register master     AXI4-Lite writes and reads with chosen delays of the
                    address and data valids and of bready and rready. It can
                    offer the next address while a response is outstanding.
                    It is reset where the register interface is reset.
==================  =======================================================

The scoreboard records each block at its first beat: the record, the
descriptor, the CTRL enables and the decision made with the rate tables in
force at that cycle. The rate is computed from the record's levels with the
cost of the Arithmetic chapter, and J, eligibility and the decision follow
the Decision section. Where the tables are set 0, the enables are all set and
the descriptor is the record's own, the bench's three rates and its decision
must equal the record's, which checks the bench against the model. The bench
copy of the tables takes a write when its bvalid is first seen, so blocks
whose first beat came before that use the old entries.

==================  =======================================================
port                checks
==================  =======================================================
sample stream       a last beat no earlier than 8 cycles after the previous
                    one, no first beat while 64 blocks hold slots, the
                    first-beat rule below in every cycle, and in_ready low
                    during the core reset
reconstruction      the blocks in arrival order, four beats in consecutive
                    cycles, rec_first on row 0, rec_ctx on every beat, the
                    rows of the chosen candidate (the source for WHT), and
                    at most 46 cycles from the last input beat to the last
                    reconstruction beat
entropy coder       the blocks in arrival order, ec_type and ec_ctx on row
                    0, ec_first and ec_last, the chosen candidate's levels,
                    and every field held while ec_valid waits for ec_ready
register interface  awready with wready in the second cycle of a request,
                    arready likewise, bvalid and rvalid in the next cycle
                    (bvalid later for rate-table writes), responses held
                    until taken, OKAY or SLVERR, read data of ID, CTRL,
                    COUNT_CLEAR, the rate tables and unmapped addresses,
                    every handshake output low during the AXI reset, and
                    rdata, rresp and bresp 0 in every clk cycle in which
                    their valid is low
counters            read at the end of every run and compared with the
                    bench's counts
STATUS bit 3        PROTO_SEEN in every STATUS read, against the bench's
                    flag where no error beat and no clear of counter 4 lies
                    within four cycles of the read, and 0 in every read
                    whose handshake falls in a core reset
scan_out            low in every cycle
==================  =======================================================

The first-beat rule is checked in both directions in every run. The bench
keeps, for each clk cycle, the CTRL value and the held rate-table write that
the core sees in it: a CTRL write takes effect in the cycle that begins at its
handshake edge, an AXI reset in the cycle that begins at edge R, a held write
from its handshake edge until the edge at which bvalid rises. A first beat
transferred in cycle k is an error unless RUN was set and no rate-table write
was held in cycles k-1 and k, and the block is scored with the enables of
cycle k. A beat in the first position that is refused although RUN was set and
no write was held in both cycles, with a slot free, is also an error. A slot
counts as free when fewer than 64 slots were in use at the start of the cycle
before, so a slot freed by a last level beat in cycle j counts from cycle j+2
(Interface chapter, Sample stream).

Runs
----

Each run starts with both resets, writes table set 0 and sets CTRL to 0xF,
unless noted. Review findings refer to the Design review chapter.

=================  =========================================  ==========================================  ========
run                sends                                      checks in addition                          findings
=================  =========================================  ==========================================  ========
workload           the 240 workload blocks, one every 8       mean interval of the last reconstruction    R7
                   cycles round robin over 12 contexts,       beats over the middle 80% of blocks
                   ec_ready high, inputs held between beats   (at most 8)
idle               1,000 cycles with no traffic and no        no output moves while idle, then one block  R2
                   register access, then one block and        and the register values, and the last
                   reads, then six isolated blocks, one of    reconstruction beat of every isolated
                   each type chosen with beats back to back   block in cycle 39
                   and one with gaps of 1 to 3 cycles
burst              back-to-back blocks over 12, 6, 4, 3 and   latency of every block, the lanes'          R1, R2
                   2 contexts, each type forced on every      reconstruction writes meeting the output's
                   block with gaps of 0 to 7 cycles between   reads at every alignment
                   blocks, gaps of 0 to 20 cycles before
                   every beat and block, idle gaps of 0 to
                   20 cycles and 400 cycles before a block
                   and before a register access
backpressure       96 blocks with random ec_ready and         no first beat accepted with 64 slots in     R1
                   stalls, then ec_ready low until every      use, STATUS shows 64, the drain
                   slot is taken, then a random drain
core_reset         continuous traffic with random ec_ready,   blocks in flight dropped, the first beat    R4, R8,
                   rst_n for 16 cycles at 16 offsets of the   after the reset taken as a first beat,      R9
                   block period, with the pin falling in the  counters and STATUS read 0 during the
                   cycle of a handshake on each row, reads    reset, at least one reset cuts a
                   of every counter and STATUS during the     reconstruction and a level block short
                   reset, a read just after it
axi_reset          axi_rst_n for 8 axi_clk cycles at each     the blocks in flight finish with the        R5, R10,
                   beat of a block (two clock phases), with   enables sampled at their first beat (IDTX   C1
                   CTRL = 0x5 and blocks whose decision       only), a block offered after the reset
                   depends on the enables, then the           waits for RUN, CTRL reads 0xE in the first
                   first-beat sweep and the held-write        cycle after the reset, the tables keep
                   sweep below                                their contents, the exact cycle and
                                                              enables of every swept first beat, and the
                                                              outcome of the held write at each edge
resets             rst_n, axi_rst_n and both, at minimum      every access completes or is abandoned      R3, R8,
                   length, acting in every cycle of a write   by the reset, a held write completes in a   C1
                   and of a read, and in every cycle of a     core reset and is abandoned in an AXI
                   held rate-table write, then two blocks     reset, the table word read back
                   after each reset
regs               the register map with random byte          reset values, RW bits and strobes, SLVERR   R2
                   strobes, unmapped and aliased addresses,   and 0 for unmapped addresses, COUNT_CLEAR
                   writes to read-only registers, blocks      per bit, the read of a write's register at
                   that raise each counter, a write and a     the same edge returns the old value, a
                   read at the same edge, every handshake     second write waits for a held one, STATUS
                   delay, a write held behind a half-sent     bits 0, 1 and 14:8, no block before RUN,
                   block, and the count-clear sweep below     PROTO_SEEN after each per-bit clear, and
                                                              the count-clear sweep
tables             rate-table writes whose handshake lands    the decision of every block under the       R5, C3
                   at each offset 0 to 15 from a marked       table that applies by the bvalid rule,
                   block's first beat, around blocks whose    bready held low for 12 cycles on every
                   decision the write changes                 third write
types              every allowed and lossless pattern under   COUNT_NONE, tie order, every rate (a rate   R7
                   every CTRL enable pattern (128 blocks),    error flips a decision at the crossing),
                   the ties set, lambda on both sides of      the kept source rows of consecutive
                   the J crossing of each pair of             lossless blocks
                   candidates (extremes and ties sets,
                   every fourth workload and random block,
                   then the extremes and ties sets again
                   with the DCT_DCT and IDTX tables zeroed
                   and with the WHT table zeroed), 24
                   blocks with lossless forced on
                   consecutive blocks
errors             each protocol error alone after a clear    COUNT_PROTO 1 and PROTO_SEEN set after
                   of counter 4 (a lone beat with in_first    each error alone, after the good block
                   low, in_first on row 1, 2 or 3, tag 12,    that follows it and after a clear of bits
                   13, 14 or 15), the PROTO_SEEN sweeps       3:0 and one of bit 4 without its strobe,
                   below, then the extremes set (tags 12 to   the PROTO_SEEN sweeps, COUNT_PROTO at the
                   15, largest lambda, steps, factors and     end, every good block correct, each lane's
                   levels, the AV1 clamps), then each of its  levels and reconstruction at the clamps
                   blocks with one type forced, lone beats
                   with in_first low, in_first on rows 1 to
                   3, tags above 11 on workload blocks
random             the random set twice, the second time      everything above under random timing
                   with one type forced on each block, with
                   random gaps, random ec_ready and stalls,
                   rate-table writes at random times with
                   random strobes, CTRL enables changed
                   between groups
=================  =========================================  ==========================================  ========

First-beat sweep. Each of five changes is placed against a first beat that
is offered, with in_valid and in_first held, from 3 cycles before to 3 cycles
after cycle X, the first clk cycle in which the core sees the change. The
changes are a CTRL write that clears RUN, one that sets RUN, one that changes
the enables with RUN set, an AXI reset acting at X, and a rate-table write
accepted at the edge that starts X. Every type is allowed and one is enabled,
so ec_type shows the enables that the block kept. The expected cycle of
transfer, counted from X, is:

=====================  ==================================  =====================
change                 beat offered in cycle -3 to -1      beat offered in 0 to 3
=====================  ==================================  =====================
RUN cleared            at once, old enables                after the next
                                                           RUN-setting write
RUN set                in cycle 1, new enables             in cycle 1 or at once,
                                                           new enables
enables changed        at once, old enables                at once, new enables
AXI reset              at once, old enables                after the next
                                                           RUN-setting write
rate-table write       at once                             in the cycle after
                                                           bvalid rises
=====================  ==================================  =====================

A beat held back by a cleared RUN must still be waiting 24 cycles after X. It
is then taken in the second cycle after the edge of the next RUN-setting
write, with that write's enables.

Held-write sweep. A block is sent and a rate-table write follows it, so that
the write is held until the block has left the rate stages. A reference run
without a reset finds W, the axi_clk edge at which bvalid rises. The same
stimulus is then replayed with the AXI reset acting at W-2, W-1, W, W+1 and
W+2, and the word is read back after each reset. The block is deterministic,
so W does not move, and the replays at W+1 and W+2 must raise bvalid at
exactly that edge. The reset at W-1 or earlier must leave the old word and
send no response, at W write the word without a response, and later write it
with bvalid at W.

Count-clear sweep. A lone beat with in_first low is sent, and COUNT_PROTO is
read with the handshake 0 to 5 cycles after the beat. The first delay that
shows the count must be at most 3, and the count is taken to land at the end
of the cycle before that read. COUNT_CLEAR of bit 4 is then written with its
handshake from 6 cycles before to 2 cycles after the count's cycle. The clear
is applied in the axi_clk cycle that begins at its handshake edge. The count
must survive when its cycle comes after that axi_clk cycle, be lost when it
falls within it, and be cleared when it comes before it. A read accepted at
the end of that axi_clk cycle must return 0, and a clear of bits 3:0 in the
same place must leave the count.

PROTO_SEEN sweeps. The errors run first finds, as above, the delay after a
lone beat from which a read of COUNT_PROTO shows it, and then the same delay
for STATUS bit 3, each from a cleared counter 4. The two must be equal and at
most 3, because the flag is set at the edge at which the counter counts. A
bit-4 clear is then written with its handshake from 6 cycles before to 2
cycles after the count's cycle, with the flag clear and with it set by an
earlier error, and STATUS is read at the clear's handshake edge or at the next
axi_clk edge. A read at the handshake edge must return the flag from before
the write, so it is 1 when the flag was set or the count came before that
edge. A read at the next axi_clk edge must return 0. Eight cycles later the
flag and COUNT_PROTO must both be 1 when the count came after the axi_clk
cycle in which the clear is applied, and both 0 otherwise.

Across the resets, a set flag must survive an AXI reset with COUNT_PROTO.
For a core reset, STATUS is read with its handshake from 1 cycle before to 2
cycles after the first cycle of the synchronized reset. The read before it
must show the flag set and bit 0 clear, and every later one bit 0 set and the
flag clear, including the read at the end of that first cycle, when the
flag's register has not yet been cleared. A read just after the reset and the
reads that follow must show the flag and COUNT_PROTO at 0, as after both
resets together.

The run ``wrap`` deposits 0xFFFFFFFE into the five counters inside the
block, sends one event of each counter twice, and checks that every counter
reads 0xFFFFFFFF and then 0. It reaches inside the block, so it exists only
when the bench is built with the macro ``COUNTER_DEPOSIT``, and it is not one
of the runs in ``design.json``, which sign-off and the netlist simulations
use.

The run ``random`` takes ``+seed=N`` (1 by default). ``+max_errors=N``
changes the number of errors after which a run stops, and ``+cases=DIR``
reads the vectors from another folder.

Figures
-------

Every run that sends blocks prints ``FIGURE latency_cycles``, the largest
latency of any block. The workload run prints ``FIGURE
block_interval_cycles`` and its steady-state window as ``FIGURE
steady_start_ns`` and ``FIGURE steady_end_ns``, which bound the activity used
for the sustained power. The idle run prints ``FIGURE idle_start_ns`` and
``FIGURE idle_end_ns`` for the idle power. The runs idle, axi_reset and regs
also print the cycles that their isolated blocks and sweeps measured.

Rules applied where the specification gives no cycle
-----------------------------------------------------

Outside the held-write sweep the bench does not know W. After an AXI reset
that meets a held write, it accepts the old or the new contents of that word
at its next read-back and follows the value read. The write must be abandoned
when a block was half received at the reset and no core reset was under way,
because the write cannot have been applied then.

ec_type and ec_ctx are checked on row 0 only. STATUS bit 2 is expected set while idle with RUN clear and clear
while idle with RUN set. A held rate-table write counts as an outstanding
write, so no second write is accepted until its response has been taken.
STATUS bit 0 and the core fields are judged only for reads whose handshake
lies between 6 cycles after the rst_n pin falls and 2 cycles after it rises.
The Interface chapter lets a protocol error reach COUNT_PROTO and PROTO_SEEN
up to three clk cycles after its beat, so outside the sweeps the bench
judges bit 3 of a STATUS read only when the last error beat came more than
four cycles before the read's handshake, and not while an error beat and a
clear of counter 4 lie within four cycles of each other. Each trial of a
sweep then leaves the bench's flag and count at the values that it checked.

Unknown values
--------------

Every compare of an output against an expected value in the testbench is
four-state (``!==``), so an unknown or floating bit on a compared beat is a
mismatch. This covers the reconstruction rows with rec_first and rec_ctx, the
levels with ec_type, ec_ctx, ec_first and ec_last, the fields held while
ec_valid waits, the AXI ready timing, read data and responses, the counters
and STATUS, scan_out, the handshake outputs during each reset and the outputs
watched while idle. In addition, in_ready, rec_valid, ec_valid and the five
AXI handshake outputs must be known in every cycle from the eighth on.
Verilator has two states, so in sign-off's bench and gatesim checks an
unknown value arrives as 0, 1 or a fill pattern and is caught only where
that value differs from the expected one. In the four-state simulator the
unknown value itself fails the run.

``make bench-four-state`` runs every run of ``design.json`` on the RTL in the
four-state simulator, with the netlist SRAM model, and fails when any run
fails. The plusarg ``+plant_unknown`` forces bit 0 of one output (rec_data,
ec_data or axi_rdata) unknown over its first beat after start-up, and
``PLANT=`` passes it to the workload run alone.

``make check-unknown-plants`` runs the workload run without a plant and once
with each of the three plants. It is part of ``make ci`` and of the own
checks. The run without a plant must pass. Each plant run must exit with an
error, print its plant line, end in ``BENCH FAIL: 1 errors`` and report
exactly one scoreboard error, the line given below for its output. The cycle
number in front of that line is not compared. A time-out, a crash, a missing
BENCH line or any other error fails the target. These are the lines of run
unknown-plants-bdfe8bc (1.0 s, two runs at a time), in which the target
passed, and of ``make bench-four-state`` in the same tree (2.4 s):

==================  ======  =====  ==============================================
run                 result  cycle  scoreboard error
==================  ======  =====  ==============================================
all 12 runs         pass
workload, no plant  pass           (240 blocks checked in 2,447 cycles)
rec_data plant      fail    478    record 0 row 0: reconstruction ebebebeX,
                                   expected ebebebeb (type 1)
ec_data plant       fail    480    record 0 row 0: levels 000000000000000X,
                                   expected 0000000000000000 (type 1)
axi_rdata plant     fail    2407   register 010 reads 000000aX, expected 000000a9
                                   under mask ffffffff
==================  ======  =====  ==============================================

The target was seen to fail on two copies of the testbench. With rec_data
compared by ``!=`` the rec_data plant ended in BENCH PASS. With the plant
forcing the bit to 0 instead of X the run failed with "reconstruction
ebebebea, expected ebebebeb", which an exit status alone would have accepted.

The testbench of release 1.2, which compared with ``!=``, passed all three
plants. The level plant shows why: an unknown bit against an expected 0
gives an unknown condition, which ``if`` takes as false.

The stale read of sign-off's planted fault ``sram_read_dropped`` was also run
against the testbench. The fault moves the enable of ``u_rec_dct``'s clock
gate onto the macro's write enable, so its reads get no edge. It was applied
to copies of the routed netlist of release 1.2 and of a synthesis of the
present RTL. Runs on the release 1.2 netlist used a copy of the testbench
that expects that release's ID value, 0x54584402.

=================================================  ==============  ===================
run                                                release 1.2's   this testbench
                                                   testbench
=================================================  ==============  ===================
four-state, routed 1.2 netlist, workload           pass            fail, 10 errors
four-state, routed 1.2 netlist, idle               pass            fail, 8 errors
four-state, routed 1.2 netlist undamaged, 12 runs  not run         pass
gatesim, routed 1.2 netlist in the synth slot      12 of 12 fail   12 of 12 fail
gatesim, routed 1.2 netlist undamaged              not run         24 of 24 items pass
gatesim, present synthesis in the synth slot       not run         12 of 12 fail
gatesim, present synthesis undamaged, synth items  not run         12 of 12 pass
=================================================  ==============  ===================

In the four-state runs the first error is "record 1 row 0: reconstruction
xxxxxxxx, expected c7c7c7c7 (type 0)". Sign-off's gatesim writes its final
netlist from the DEF, so the fault reaches it only through the synthesized
netlist that the configuration names. There it failed every run from all
four starts, with "reconstruction a73789dd, expected c7c7c7c7". Verilator
fills the model's unknown read data with a constant, and that constant
differs from every expected row, so the catch does not rest on the
four-state compares. Two fault entries in the sign-off configuration plant
it: ``sram_read_dropped`` in the final netlist, which ``check-sram-reads``
runs, and ``sram_read_gatesim`` in the synthesized netlist, which sign-off's
gatesim reads and fails on (runs release-3.0-main, both configurations).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. In
the sign-off of release 1.0 (run release-main, run record Release 1.0) the bench
caught 29 of the first and 19 of the second. Two survive, and both were shown
to change no output:

- In the forward DCT_DCT column pass, bit 0 of the operand of the C32
  multiply stuck at 1 in its ``<<< 4`` term adds 16 to the product only when
  the operand is even. The operand is the residual times 4 summed, so every
  product is a multiple of 64, and 16 more never crosses a rounding point of
  round12. All 2,048 operand values were simulated, and a SAT proof of the
  two expressions passed.
- In the DCT_DCT reconstruction write buffer, the term ``count != 0`` of the
  pending flag stuck at 0. The flag only keeps the lane's clock running, and
  whenever the buffer holds a row, either a step of the block is still active
  or the SSE-done flag is set, which stays until the block's last row has been
  written. A model check of the original against the mutated buffer under the
  lane's step pipeline proved the lane's busy output equal in every cycle,
  with the buffer's own three assertions taken as assumptions.

Both stay listed as survivors. The design was not changed for them.

Release 3.1 had a third, in the version tie of ID bit 0: the tie's TIEHI
net stuck at 1 at the buffer's input, which changed nothing while the version
byte 0x31 had bit 0 set. Release 4.0's byte 0x40 has bit 0 clear, and in the
sign-off of the 4.0 layout (run release-4.0-main) the bench caught 29 of 30
and 19 of 20 again, the two survivors being the two above.

SRAM reads
----------

Each SRAM macro sees its clock only in the cycles in which its wrapper's
clock gate is enabled, so its read data is valid only in the cycle after an
edge that reached the macro with ce high and we low. Each wrapper checks this
on the ungated clock with two assertions. Its user raises rdata_used at an
edge where it takes the read data: the input buffers wherever the keep
register takes a row, and the level and reconstruction macros where the
output unit takes their data at an edge that its own gate passes. The first
assertion requires the gate's enable (or scan_en) at the edge before, and so
fails when the gate missed the read edge; the second requires ce high and we
low at that edge. ``make check-sram-plants`` (``scripts/sram_plants.py``)
runs the workload test on copies of the RTL with one fault planted in one
wrapper at a time: an early gate close, in which the enable is held low at a
read that directly follows another access, and a late use, in which the
assertions see rdata_used one cycle late. Each assertion kind fired in each
of the seven wrappers (14 of 14 runs), and the run without a plant gave no
message. A first form of the early close, holding back only a read that
follows another read, never fired in the input buffers, whose reads follow
writes, and the check failed on it.
The netlist runs and sign-off's gatesim use an SRAM model whose read
data turns unknown after that cycle (Own sign-off checks chapter,
``check-sram-reads``). A stale read then reaches an output as an unknown
value, which the scoreboard reports (see Unknown values).

Not checked
-----------

No run holds the block to these rules of the Interface chapter: bvalid of a
held rate-table write within 26 clk cycles of the later of its handshake and
the last beat of the block being received, the last level beat within 46
cycles of the last input beat while ec_ready stays high, the level macros'
four read cycles in eight behind the entropy coder's rate, STATUS bit 2 while
a rate-table write is held (the held-write read masks it), and a counter
clear that meets an AXI reset. The count-clear and PROTO_SEEN sweeps take a
read to return the core fields of the clk cycle that ends at its handshake
edge, and check that rule only as far as their expected values depend on it.
The bench's master keeps in_valid, in_first, in_data and, on a first beat,
in_desc until the transfer, so a master that drops them is not run.

Counter wrap is checked only by the run ``wrap``, which sign-off does not
run and CI runs as a unit bench (``tests/unit/wrap/run.sh``). The loss of a count that meets a clear is checked for COUNT_PROTO alone,
and the count's cycle is found through the read timing rather than given by
the Interface chapter. The enables that an AXI reset sets from edge R are not
seen at the ports, because RUN is clear from the same edge and a block can
only start after a RUN-setting write. Leaving scan is not simulated with the
RTL, which has no scan chains, and scan shift has a simulation of its own on
the netlist. Random start states and the netlists are run by sign-off
(gatesim) with these same runs.

The unknown-output plants run on the RTL only. The four-state runs on the
routed netlist were made by hand on copies. Data outputs
(rec_data, ec_data and axi_rdata) may be unknown while their valid is low,
except axi_rdata, which must read 0 then, and the scoreboard does not judge
them in those cycles.
