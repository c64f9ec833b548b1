Verification
============

The top-level testbench (``tb/txd_tb.sv``, top module ``txd_tb``) holds one
instance of the block, ``dut``, and works through its ports alone. It was
written from the Interface and Arithmetic chapters without the RTL. Every
output is checked against the test vectors in ``tests/cases``, which the
reference model writes, and against rules of its own for rate, decision,
ordering and timing. The testbench runs in Verilator (``--binary --timing``)
from the repository root, once for each ``+test=`` argument listed in
``design.json``. A run passes when its last line is ``BENCH PASS``. Any failed
check prints a line with the cycle and the block's record, and the run then
ends with ``BENCH FAIL`` and ``$error`` (after ten errors, or at its end). A
watchdog ends a run that passes 200,000 clk cycles.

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
                    one, no first beat while 64 blocks hold slots, while
                    RUN is clear or while a rate-table write is held, and
                    in_ready low during the core reset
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
                    COUNT_CLEAR, the rate tables and unmapped addresses, and
                    every handshake output low during the AXI reset
counters            read at the end of every run and compared with the
                    bench's counts
scan_out            low in every cycle
==================  =======================================================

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
                   register access, then one block and        and the register values
                   reads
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
                   depends on the enables                     waits for RUN, CTRL reads 0xE in the first
                                                              cycle after the reset, the tables keep
                                                              their contents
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
                   delay, a write held behind a half-sent     bits 0, 1 and 14:8, no block before RUN
                   block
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
errors             the extremes set (tags 12 to 15, largest   COUNT_PROTO, every good block correct,
                   lambda, steps, factors and levels, the     each lane's levels and reconstruction at
                   AV1 clamps), then each of its blocks with  the clamps
                   one type forced, lone beats with
                   in_first low, in_first on rows 1 to 3,
                   tags above 11 on workload blocks
random             the random set twice, the second time      everything above under random timing
                   with one type forced on each block, with
                   random gaps, random ec_ready and stalls,
                   rate-table writes at random times with
                   random strobes, CTRL enables changed
                   between groups
=================  =========================================  ==========================================  ========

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
``FIGURE idle_end_ns`` for the idle power.

Rules applied where the specification gives no cycle
-----------------------------------------------------

The Interface chapter does not give the cycle in which a CTRL write or a held
rate-table write stops the input. The bench allows 8 clk cycles after the
write handshake (or after an AXI reset takes effect) before it counts a first
beat as taken wrongly. A first beat in those cycles takes the enables from
before the change when RUN was set before it. The bench checks that the old
and new enables give the same decision there, and the runs avoid such blocks.

A held rate-table write can be applied at the edge where an AXI reset takes
effect, with its bvalid then held low by the reset. After an AXI reset that
meets a held write, the bench therefore accepts the old or the new contents
of that word at its next read-back and follows the value read. The write must
be abandoned when a block was half received at the reset and no core reset
was under way, because the write cannot have been applied then.

ec_type and ec_ctx are checked on row 0 only. STATUS bit 2 is expected set while idle with RUN clear and clear
while idle with RUN set. A held rate-table write counts as an outstanding
write, so no second write is accepted until its response has been taken.
STATUS bit 0 and the core fields are judged only for reads whose handshake
lies between 6 cycles after the rst_n pin falls and 2 cycles after it rises.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
bench catches 29 of the first and 19 of the second. Two survive, and both were
shown to change no output:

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

Not checked
-----------

The bench does not check counter wrap, the loss of a count that meets a
COUNT_CLEAR in the same axi_clk cycle, read data and responses while their
valid is low, or scan shift, which has a simulation of its own. Random start
states and the netlists are run by sign-off (gatesim) with these same runs.
