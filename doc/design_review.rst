Design review
=============

The rows R1 to R16 are faults of the plan that were found before design
work, each by working a concrete case through the plan. A second reading of
the plan against the requirements added the cases C1 to C3, a reading of
the finished RTL against the interface added D1 to D5, and a reading of
release 1.0 as a hand-off added H1 to H8, and a reading of release 1.1 as a
hand-off, planning its first metal-only change, added H9 to H15, and a
reading of release 1.2, planning new base layers, added H16 to H23, and a
reading of release 2.0, planning the 1,200 MHz grade, added H24 to H31, and a
reading of release 3.0, planning its first functional metal-only stepping,
added H32 to H37, and a reading of release 3.1, planning new base layers,
added H38 to H43, and a reading of release 4.0, planning its metal-only
stepping 4.1 and the next base layers, added H44 to H49. The five layout
items of H37 have rows of their own (H37.1 to H37.5). Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. A fix or cover that has not yet landed
reads open. Bench runs are named by their ``+test=`` argument
(Verification chapter).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Blocks A, B, C sent back to back in 4 cycles each: B waits for the
       column pass and reaches 47 cycles, and C overwrites the staging bank
       that A's column pass still reads.
     - serious
     - A last beat is accepted no earlier than 8 cycles after the previous
       one, and a bank is freed only when its column pass ends.
     - bench ``burst`` (back-to-back and gapped blocks, latency on every
       block); goal bench_max_latency_cycles
   * - R2
     - After idle every gate is closed while in_ready is high, so a first
       beat and its descriptor are lost; awvalid and arvalid alike.
     - serious
     - Ungated capture register with in_ready beside it; the input gate opens
       from the captured valid. The AXI readies wait a cycle for the
       register file's gate.
     - bench ``burst`` and ``idle`` (idle gaps of every length before a
       block and an AXI access)
   * - R3
     - A gate whose enable flop starts at 0 leaves a valid bit behind it
       unreset, so the selector sees a phantom block.
     - serious
     - Every unit gate is held open while its synchronized reset is active.
       Three-stage synchronizers, minimum lengths 16 and 8 cycles.
     - signoff gatesim from random starts; four-state reset simulation;
       bench ``resets``
   * - R4
     - A core reset alone discards half-sent blocks, stranding the predictor
       and the entropy coder.
     - serious
     - rst_n is the encoder pipeline's reset, shared with both neighbours.
       The Interface chapter states every port during and after it.
     - bench ``core_reset``
   * - R5
     - A rate-table write in mid-block splits one block's rate between old
       and new entries, and an AXI reset changes enables of blocks in flight.
     - serious
     - Enables sampled at the first beat and carried with the block. Table
       writes held to a block boundary with the rate stages empty.
     - bench ``tables`` and ``axi_reset``
   * - R6
     - The locked ceiling of 100,000 cells allows three times the plan.
     - serious
     - No change: the ceiling guards against runaway growth. The planned size
       is tracked by the count of each synthesis.
     - first synthesis count in runs/first_placement.rst and the README
   * - R7
     - Block n+1's read of its source rows overwrites block n's kept rows
       before n's lossless reconstruction leaves.
     - minor
     - Two sets of kept rows, used by alternate blocks.
     - bench ``types`` (lossless on consecutive blocks), ``workload``
   * - R8
     - Registered readies are still high at the first edge of a reset.
     - minor
     - Readies gated by the synchronized reset.
     - bench ``core_reset``, ``resets`` (reset in the cycle of a handshake)
   * - R9
     - Blocking AXI reads of core registers during a core reset would stall
       the bus for the whole reset.
     - minor
     - They complete with the reset values.
     - bench ``core_reset`` (reads of every counter and STATUS)
   * - R10
     - Stopping the input at once on an AXI reset strands a partly received
       block.
     - minor
     - The input stops at the next block boundary.
     - bench ``axi_reset`` (reset at each beat of a block)
   * - R11
     - The inverse row pass had three stages against two for the column pass
       of the same depth.
     - minor
     - Both have two stages, which keeps three cycles of reserve.
     - placed timing at SS (run first-place, runs/first_placement.rst)
   * - R12
     - Eight equal chains each in one domain fit only some axi_clk shares of
       the flops.
     - minor
     - The split follows the first scan insertion, with one lock-up latch
       where no split keeps lengths within 10%.
     - scan shift simulation; floorplan and scan check
   * - R13
     - Rails in the macro channels are isolated because the macros block M1
       to M4.
     - minor
     - M9 pitch follows the macro row, with straps in every channel and via
       stacks to the SRAM stripes on M4.
     - signoff grid and ir
   * - R14
     - A synchronous reset on every flop costs about 10% of the cell area.
     - minor
     - Only control and valid state is reset.
     - four-state reset simulation
   * - R15
     - The ready budgets had no stated source.
     - minor
     - in_ready takes the 500 ps of the other outputs to the predictor,
       ec_ready the 450 ps of the stream inputs.
     - signoff sdc check
   * - R16
     - The axi_* port budget also matches axi_rst_n.
     - minor
     - No change: the reset is under a maximum-delay exception, and excepted
       ports are not held to port budgets.
     - signoff sdc and constrained checks
   * - C1
     - An asynchronously asserted reset, falling 20 ps before an edge, reaches
       the D inputs of control flops directly from the synchronizer, so some
       reset a cycle later or go metastable, and the other domain samples
       them unsynchronized.
     - serious
     - The synchronizer takes both edges through three flops, with no
       asynchronous clear, and its output drives every reset, gate enable and
       ready gate of its domain.
     - synchronizer structure in signoff crossings; bench ``resets`` and
       ``axi_reset``
   * - C2
     - 20 ps of skew between the clk and axi_clk pins, which the block never
       sees, breaks a clk to axi_clk path repaired to zero hold slack.
     - serious
     - The integration requires at most 10 ps of skew between the two clock
       pins at every corner, and the constraints add it to the setup and hold
       uncertainty between the clocks in both directions.
     - constraints; signoff slack in both modes
   * - C3
     - Blocks accepted between a rate-table update and its write response,
       while the master holds bready low, use a table that the model does
       not expect.
     - serious
     - The input stays stopped until bvalid rises. Blocks accepted before
       bvalid use the old entries, and all later blocks the new ones.
     - bench ``tables`` (bready held low after table writes)
   * - D1
     - CTRL sits behind the register file's gated clock, so after axi_rst_n
       the core kept RUN and the old enables for one or two more axi_clk
       edges, depending on whether awvalid, wvalid or arvalid was high, and a
       first beat in between was taken. A RUN-clearing write likewise let one
       more first beat through, because in_ready was registered from the
       cycle before.
     - serious
     - The core sees CTRL's reset value from the edge at which the reset
       acts, and in_ready for a first beat also needs RUN and no held table
       write in its own cycle. The Interface chapter gives the cycle rule.
     - bench: the rule checked on every first beat of every run;
       ``axi_reset`` sweeps RUN-clearing, RUN-setting and enable-changing
       writes, the AXI reset and a table write across a held first beat
   * - D2
     - A held rate-table write met by an AXI reset was written or dropped
       depending on the edge, and the interface did not say which.
     - minor
     - No RTL change. The Resets section gives the outcome for the reset
       acting before W, at W and after W, where W is the edge of the write.
     - bench ``axi_reset``: a reference run finds W, then the reset acts at
       W-2 to W+2 and the word and bvalid are checked
   * - D3
     - When scan_mode falls with rst_n high, the core runs on the shifted-in
       state and the rate tables hold scan data.
     - minor
     - No RTL change. The Interface chapter (Leaving scan) and the
       integration notes require both resets at their minimum length with
       the clocks running and all 24 table words written before RUN. The
       synchronizers are not held in reset by scan_mode, so that capture
       also tests the logic behind them.
     - not simulated: the RTL has no scan chains, and the netlist scan
       check covers shift only
   * - D4
     - The bench did not test counter wrap, a clear meeting a count in one
       axi_clk cycle, response fields while their valid is low, or each kind
       of protocol error alone.
     - minor
     - No RTL change. The Interface chapter gives the wrap and the response
       fields while valid is low.
     - unit bench ``wrap``; bench ``regs`` (clear swept around a count),
       ``errors`` (each kind alone), every run (fields while valid is low)
   * - D5
     - The output unit's clock gate had no term for the decision cycle, so
       after idle the output missed the cycle after the decision, and an
       isolated block's last reconstruction beat left at cycle 40 instead of
       the plan's 39.
     - minor
     - The decision holds the output gate open, as every other enable is set
       a cycle ahead of its work.
     - bench ``idle``: six isolated blocks of each chosen type must leave at
       cycle 39
   * - H1
     - The clk root buffer sat about 40 um from its pin, so the clk pin
       loaded its driver with 9.08 fF against 1.36 fF on axi_clk, and the
       paths between the clocks rested on the chip keeping the pins within
       10 ps, a margin that nothing measured.
     - major
     - A buffer beside each clock pin drives the wire to its tree's root.
       The skew at which the first path between the clocks fails is found
       at SS and FF in each direction and given to the chip as its margin.
       Both pins' loads and insertion delays are in the timing models and
       the integration notes.
     - ``make clock-margin`` (the skew is confirmed at the failing offset and
       just below); the models' read-back compares each pin's load with the
       parasitics
   * - H2
     - The hand-off notes said that the timer which sign-off runs leaves the
       registers behind the unit gates untimed in shift, and the shift mode
       was read back in the layout tool at SS alone. Sign-off's own report
       timed those registers.
     - minor
     - The cause is the ICG arc condition (ENA) + (!ENA * SE): with scan_en
       held at 1, OpenSTA disables the unconditional arc and passes only the
       falling edge. The OpenROAD read-back uses run-time copies of the kit's
       sequential Liberty without that condition. Both timers read back the
       shift mode at SS and FF.
     - ``make views``: six read-back runs, each failing on a register clock
       pin without a clock (seen to fail with the kit's Liberty as it is)
   * - H3
     - The static drop was computed at one phase of the assumed bump array,
       with the block in R0 only.
     - major
     - The drop is run at both phases, at half-pitch offsets in x and y and
       in the orientations that the integration notes allow, and the worst
       is signed off.
     - ``make ir-phases``; runs/release_1.1.rst
   * - H4
     - Row 0's via stacks and cell layers reached 0.04 um past the south
       edge, so the abstract had pins and obstructions below the die; the
       obstructions covered the signal pins, and clk was declared as a
       signal.
     - major
     - The south row is kept empty with no rail, and the M9 straps and pins
       are cut back to the die edge. The abstract's obstructions are cut
       around each signal pin, and clk and axi_clk are USE CLOCK.
     - ``make views``: the read-back fails on a shape outside the die, a pin
       under an obstruction of its layer and a clock pin not USE CLOCK (seen
       to fail on the 1.0 abstract)
   * - H5
     - All seven SRAMs took clk from the root, and their Liberty charges about
       2.7 pJ a cycle accessed or not, so an idle block drew 20.3 mW, 19.7 mW
       of it in the SRAMs.
     - serious
     - Each macro has its own clock gate in its wrapper, opened by its chip
       enable in the cycle of the access (RTL commit 6c06dfd).
     - locked testbench unchanged; sign-off's equivalence on the new
       netlist; ``make check-idle-power`` judges the whole block with each
       SRAM counted from its Liberty (seen to fail on release 1.0);
       ``make gate-enables`` gives the enable paths at SS
   * - H6
     - Figures in the README and several chapters disagreed with their run
       records, and tables did not name their runs.
     - minor
     - Every figure is taken from its run's record, and each table names
       the run.
     - runs/release_1.0.rst and runs/release_1.1.rst
   * - H7
     - The hand-off and integration notes disagreed with the release record,
       and a routing script called a command of the layout tool that
       OpenROAD lacks.
     - minor
     - The notes were corrected. The layout tool's own commands and options
       stand behind hooks in the tool layer, and the kit's location is set
       once there.
     - a scan of the flow scripts' commands and options against OpenROAD's
       help, run for this release (runs/release_1.1.rst)
   * - H8
     - The plan puts each rate table beside its lane, but placement pulled
       the IDTX and WHT tables to the register file, 80 to 100 um from their
       lanes on 1 ns lookup paths.
     - minor
     - The IDTX and WHT tables are held in placement regions beside their
       lanes. The DCT table sits beside the quantizer from its start area.
     - ``make rate-lookup`` gives each table's distance and the slack of its
       lookup paths at SS
   * - H9
     - The ID register reads 0x54584401 in release 1.0 and in 1.1, so
       software and test cannot tell the releases apart. The version was a
       constant folded into the read multiplexer, and the flow had no
       metal-only stage, frozen-base check or per-layer GDS comparison.
     - serious
     - Release 1.2 reads 0x54584402. Its RTL drives each version bit from a
       tie cell of its own (txd_tie). Its layout is a metal-only change of
       release 1.1, rebuilt from its commit and held to its checksums: three
       spare gates of u_regs and their tie nets, seven nets routed again.
     - sign-off's frozen check from the rebuilt 1.1 database (base layers,
       pins, pin order, outline, ports, clock tree; M6 to M9 and V5 to V8
       held); ``make metal-compare`` per layer of the GDS; equivalence and
       the RTL comparison against the new RTL; bench ID reads
   * - H10
     - Each drc draw covers 40 of the 198 windows, and five draws covered
       about 103, while the README called DRC met.
     - minor
     - Draws at further seeds on the 1.2 layout, each window mapped to the
       die's 18 by 11 grid, with the windows never drawn listed.
     - runs/release_1.2.rst (DRC coverage) and the README's open items
   * - H11
     - The release 1.1 record named machine paths, the planning documents
       and left a request to check a split.
     - minor
     - The lines were rewritten in the project's terms, and the split was
       counted again on the release build.
     - ``make check-paths`` in CI (seen to fail on a file with a machine
       path)
   * - H12
     - The spare flops hang on unit-gated clocks without reset or scan, and
       there is no spare clock gate, so a fix to a gate enable, an SRAM
       enable or the AXI side has no flop on a free clock.
     - minor
     - Each metal-only change records the spares it used and those left in
       each unit. The missing kinds stay open for the next base layers.
     - runs/release_1.2.rst (spares used and left); README open items
   * - H13
     - The clock pin margin was given at the offset where the first path
       fails, without the port paths and without the shift mode.
     - minor
     - ``make clock-margin`` gives the largest skew that passes in each
       direction, to 0.1 ps, inside the block and with the port paths, at
       SS and FF in both modes, each confirmed at that skew and 0.1 ps
       above it.
     - ``make clock-margin`` on the 1.2 layout; Integration notes
   * - H14
     - With the SRAM gates the macros see no edge while ce is low, and the
       netlist SRAM model held rdata, so no four-state netlist run could
       show a stale read.
     - serious
     - Assertions at each point where rdata is used: each use must follow a
       read with ce high at the previous edge, and each level and
       reconstruction read must be followed by an edge of the output's gated
       clock. Sign-off refused them in the bench (a bind reaches inside the
       design), so they stand in the RTL. The netlist SRAM model makes rdata
       unknown outside the cycle after a read, and sign-off's gatesim uses it.
     - bench runs (each assertion kind seen to fire on a planted late use);
       ``make check-sram-reads`` and planted fault ``sram_read_dropped``;
       ``make macro-hold`` (hold at the macro pins at FF, an estimate)
   * - H15
     - The README gave two synthesis counts, quoted the working-checkout run
       rather than the release's clean run, and named no worst path.
     - minor
     - One count everywhere (sign-off's, without the SRAM macros). The
       README quotes the release's clean run and names the worst setup and
       hold path of each mode and corner from sign-off's report.
     - README; runs/release_1.2.rst
   * - H16
     - The Integration notes and the Hand-off chapter still described
       release 1.1 (no metal-only change, views of 1.1 with 30 checks, 1.1's
       power figures), and the README credited the equal base layers to a
       clean run that never ran the layer comparison.
     - minor
     - Both chapters and the README rewritten from the 1.2 record with the
       run behind each figure. make release of a metal-only change runs the
       per-layer GDS comparison.
     - runs/release_1.2.rst; ``make trial`` runs the comparison in the
       stepping flow of release 2.0
   * - H17
     - The metal-only change was judged by the worst slack of each check
       alone, so a loss on the patched read path could not show, and the
       rise of axi_clk's minimum period and three moved output paths were
       not traced.
     - minor
     - ``make fanout-slack`` times every endpoint in the fan-out of the
       touched nets before and after, in both modes at SS and FF. The
       period rise and the output paths are traced to their paths.
     - runs/release_1.2.rst (fan-out slack and traces);
       runs/trial_stepping_2.0.rst
   * - H18
     - The scoreboard compared outputs with ``!=``, so an unknown output
       passed, and the stale-read fault was planted in a netlist that
       sign-off's gate-level runs never read.
     - serious
     - Every scoreboard compare is four-state, and the handshake outputs
       must be known in every cycle. A second planted fault damages the
       synthesized netlist, which the gate-level runs read.
     - ``make bench-four-state`` (each planted unknown output fails);
       sign-off faults ``sram_read_dropped`` and ``sram_read_gatesim``
   * - H19
     - The SRAM read assertions followed from the same terms that opened
       the gates, so none could fire on a gate that misses the macro's read
       edge.
     - serious
     - Each wrapper asserts on the ungated clock that read data is used
       only after an edge that the gate's enable passed with ce high and we
       low.
     - ``make check-sram-plants``: both kinds fired on a planted early gate
       close and a planted late use in each of the seven wrappers
   * - H20
     - The metal-only flow placed the present RTL anew for the floorplan
       check, which then judged a placement that did not ship.
     - minor
     - Release 2.0 ships its own placement, which the check and its planted
       fault read. The stepping flow gives the check the base's floorplan
       and placement and builds none.
     - sign-off fault ``pin_off_edge`` in both configurations
   * - H21
     - The clock margin script parsed timing reports and retried a search,
       the DEF comparison judged what the frozen check judges, and the
       records described exercising a sign-off check.
     - minor
     - The margin is read with plain timer commands per offset, the DEF
       comparison is a report of changed nets and layers, and the Checks
       chapter describes configuration only.
     - ``make clock-margin`` (equal to the old figures on 1.2);
       doc/checks.rst
   * - H22
     - The DCT_DCT lane was spread over three bands, and the worst setup
       path lay inside its forward transform.
     - minor
     - The lane takes one band above the macro row, forward path east and
       inverse path back west, with the other lanes, the selector and the
       register file along the north edge.
     - runs/floorplan_2.0.rst (three placements per candidate, routed
       figures and pictures)
   * - H23
     - A scan_in hold path held the chip's clock pin margin with the ports
       to 36.2 ps at FF, against 43.0 ps inside the block.
     - minor
     - The flow repairs hold on the scan inputs with 25 ps of margin (the
       sign-off constraints are unchanged).
     - ``make clock-margin`` on the 2.0 layout (runs/release_2.0.rst)
   * - H12 (2.0)
     - See H12: no spare flop on a free clock, with reset or on a chain,
       and no spare clock gate.
     - minor
     - Release 2.0's base layers carry a production spare set by a written
       rule: flops on each unit's free-running clock with a reset gate and
       on the chains, a spare clock gate in each gated unit and on clk and
       axi_clk, and the gate mix of 1.2, spread over each unit's cells.
     - ``make check-spares`` and the sign-off fault ``spares_misconnected``
       (one spare of each kind misconnected)
   * - H24
     - The latch-up rule ACTIVE.LUP.1 was never checked in two windows
       along the SRAM row and the east edge, (14,6) and (9,10), whose
       stand-in runs with a 32 um halo timed out, and random sign-off draws
       seldom reach those windows, so a tap-distance fault there could
       reach silicon.
     - serious
     - ``make drc-latchup`` runs the rule's lines, copied from the deck at
       run time, flat over the whole GDS without a time-out, and measures
       every transistor's distance to a tie in its own well, because over a
       whole die the deck's lines only flag a cluster with no tie at all.
       The six stand-in markers were cuts of windows without a tap cell.
     - ``make drc-latchup``: release 2.0 clean (run latchup-2.0, farthest
       device 12.40 um from a tie against 30 um), release 3.0 clean (run
       release-3.0-main, 0 markers, farthest 16.18 um); seen to fail on four
       tap cells removed from one well (247 transistors beyond 30 um), which
       the deck's own lines missed
   * - H25
     - Only dont_touch holds the version cells, so the tie cell that a bit
       does not use drifts away from its buffer, and a stepping's pin move
       then needs a long route, which in a busy region would reach M4, a
       frozen layer.
     - minor
     - After global placement each bit's TIELO, TIEHI and buffer are placed
       side by side in one row and held firm, and the spare check bounds
       each tie's output pin to 0.36 um from the buffer's input pin.
     - ``make check-spares`` (0.12 to 0.29 um on the 3.0 layout); sign-off
       fault ``version_tie_far`` (a TIELO moved 30 um, failed at 30.29 um);
       each bit's route of the 2.0 trial in the run record Trial stepping
       of release 2.0
   * - H26
     - The comparison of 2.0 with 1.2 set output paths of one release
       against register paths of the other at TT and FF, so register setup
       at TT and FF and output hold at SS were never given and no loss
       there could show.
     - minor
     - Slack per kind of path (register, input, output; setup and hold) in
       both modes at SS, TT and FF for both releases, and each loss over
       1 ps traced to its paths.
     - ``make path-kinds``; run record Release 2.0, section Slack by kind of
       path, 1.2 against 2.0
   * - H27
     - CI runs the four-state bench without its planted unknown outputs,
       so a compare edited back to two-state, or a fault in the runner's
       verdict, passes CI.
     - minor
     - A target runs the workload clean and with each of the three plants,
       and needs each plant to fail with exactly its scoreboard line.
     - ``make check-unknown-plants`` in ``make ci`` and ``make own-checks``
       (run unknown-plants-bdfe8bc, Verification chapter, Unknown values);
       seen to fail on a bench copy with a two-state compare
   * - H28
     - The Floorplan chapter said that spare flops stay off the chains and
       that scan_en skips them, and the scan check's spare branch looks for
       names that no spare flop has, so a reader is told the opposite of
       what was built.
     - minor
     - The Floorplan chapter (Spare cells) gives the rule as built. The scan
       check, the scan description and the floorplan check hold every scan
       flop, the spare flops included, to exactly one chain, with the
       exemption by name removed. The spare script's comment says that the
       spares join the scan_en tree that global placement has built.
     - ``make check-scan`` and ``make check-floorplan`` (6,721 of 6,721 scan
       flops chained and reached by scan_en on the 3.0 placement);
       ``make check-spares`` failed on a spare flop's SI moved to a tie net
   * - H29
     - The trial stepping changed the reference synthesis by 150 cells,
       gave two via counts that disagree, took its RTL from a generator and
       never ran the clock pin margin, so a real stepping would rest on a
       netlist nobody can explain and could lose the scan-input margin
       unseen.
     - minor
     - The 150 cells were traced to a new draw of the cells by synthesis,
       and the reference netlist is now the base's synthesis with the
       patch's pin moves. The via counts were reconciled (by net and by
       place), the RTL change is a patch applied to a copy, and ``make
       trial`` measures the clock pin margin of base and stepping.
     - Run record Trial stepping of release 2.0, section Figures explained;
       ``make trial`` (Own sign-off checks chapter, Metal-only stepping)
   * - H30
     - The spare script finds the reset synchronizer by instance-name
       patterns and takes the active-low net with the most loads as the
       spare reset, so a renamed synchronizer or a new net with more loads
       wires every spare reset to the wrong net without a message.
     - minor
     - The flow's settings name each domain's clock port, reset synchronizer
       stage and test enable, and each unit's groups and clock. One inverter
       per domain on the named stage drives the spares' reset. The script is
       plain placement commands, with procedures only for repeated work.
     - ``make check-spares`` and the flow's spare check at routing and at
       the final stage (reset and reset inverter rules); the script stops on
       a named cell or pin that is missing
   * - H31
     - The Floorplan, Checks and Hand-off chapters compared releases
       throughout and the Integration notes ran to 729 lines, still saying
       at the release commit that the bump alignments had not been run on
       2.0, so an integrator read stale notes and dug for the present
       figures.
     - minor
     - The Floorplan, Own sign-off checks, Hand-off views, Integration notes
       and Clock tree chapters describe the present release as built, each
       figure in a table or sentence that names its run, and the
       comparisons and history stand in the run records. The release record
       naming the commit whose documents go with the release: open.
     - the chapters, read against the 3.0 layout; run records Release 1.1,
       Release 2.0, First placement of the complete RTL and Trial stepping
       of release 2.0
   * - H32
     - make release ran the two whole sign-offs, the own checks, the model
       check and the release bars, while the drop at other placements,
       latch-up, the DRC stand-in, the clock pin margin, the gate enables
       and the SRAM pin hold ran by hand with no bar, so a placement change
       that took the drop past 3% or opened a tap gap still ended in
       SIGNOFF PASS.
     - serious
     - make release runs ir-phases (every allowed placement, both
       configurations, at most 3%), drc-latchup (clean), drc-standin (no
       marker outside its list), clock-margin and clock-margin-bin (at
       least 10 ps), gate-enables (at least 0) and macro-hold (at least 0,
       an estimate) on the layout that it built, each failing make on its
       bar or on a missing figure.
     - make release-faults (clock margin 4.4 ps, enable -181.4 ps, SRAM
       hold -27.3 ps, latch-up 62.19 um), the drop plant (9.365%), make
       drc-standin-fault; run release-3.1-clean
   * - H33
     - The release 3.0 record said that only records and documents changed
       between its quoted run and the release commit, while scripts, a make
       target and the DRC draws had changed, so the latch-up and DRC figures
       could not be rebuilt from the release commit as quoted.
     - minor
     - Every figure of release 3.1 comes from run release-3.1-clean, make
       release in a clean clone of the release commit, and the record lists
       every file that changed between that commit and the commit of its
       documents.
     - run record Release 3.1 (Files after the release commit)
   * - H34
     - The DRC stand-in judged no marker and failed only when its run
       failed, so a spacing or via fault in one of the 54 windows that the
       16 sign-off draws of 3.0 never reached, such as the channels between
       the macros or the east edge, would reach the GDS with every check
       green.
     - serious
     - The stand-in fails on any marker of a rule outside its list, or of a
       listed rule away from the places that the list allows for it (the
       kit's cells, placed vias, macros, cut edges), and each rule has its
       reason and evidence. A draw of an earlier GDS counts only in windows
       where the two GDS files are equal. Narrow M2 or M3 wires too close
       along their length break no rule of the deck: open.
     - ``make drc-standin-fault`` (M2.S.1 refused in windows 6,1 and 17,5);
       runs drc-standin-3.0 and drc-standin-3.1 (pass); run record DRC of
       release 3.1
   * - H35
     - The drop at MX with VDD at (25, 25) was 2.895%, 0.105 points under
       the limit, at a power corner that the configuration did not name, and
       mirrored placements had run at one array offset only, so another
       offset or more SRAM current could pass 3% unseen.
     - serious
     - The drop runs at every orientation, phase and offset (32 placements,
       both configurations) at TT, named in both configurations with its
       reason. MX on a corner of the array's cells and R180 moved 25 um east
       (2.895% and 2.829% at u_inbuf0, whose current runs 63 um on M9 from
       its nearest bump) are no longer allowed; every allowed placement is
       at most 2.7% on the grade, so under 3% with a tenth more current. M8
       and M9 have no room for more supply metal within the stepping.
     - make ir-phases (28 allowed placements of each configuration); runs
       drop-3.0, drop-3.0-plant and release-3.1-clean; Integration notes,
       Bump alignment
   * - H36
     - The own checks ran once, at 833 ps, the bin's faults called the
       grade's checks, the constraint views fixed clk at 833 ps and the
       bin's clock pin margin at SS and its drop away from R0 were not run,
       so a regression that only the 1,000 MHz figures show could pass.
     - minor
     - make signoff runs own-checks with design.json and own-checks-bin
       with design_1000.json, and the bin's faults call the bin's checks.
       views/txd_func_1000.sdc is the bin's constraint view (compared by the
       bin's rebuilt check), the Hand-off chapter gives the reason for each
       view that the bin shares, and the bin's clock pin margin and its drop
       at every placement run in make release.
     - runs checks31-bin and release-3.1-clean; Hand-off views chapter
   * - H37
     - Layout that a metal-only stepping cannot change, listed for the next
       base layers in five items (H37.1 to H37.5).
     - minor
     - Release 4.0, new base layers, takes each item in the rows below.
     - H37.1 to H37.5
   * - H37.1
     - u_wht lay in about five islands around the rate tables, its
       registers spread over 20 to 105 um.
     - minor
     - The WHT lane's registers are held in a region beside the WHT rate
       table, as the rate tables are beside their lanes (Floorplan chapter,
       Placement guides).
     - runs 4.0-b and release-4.0-main; run record Floorplan of release 4.0
   * - H37.2
     - The area east of u_lvl_dct and the white bands above the macro row
       were empty: 28.3% of the rows of release 3.1 lay in bins under 20%
       density.
     - minor
     - The 4.0 outline is 16.4% smaller, placement spreads at a density of
       0.58, and the regions are sized to their cells: 5.4% of the rows lie
       in bins under 20%, the largest being the north-east corner (171.6
       um2 of rows); the strip east of u_lvl_dct holds the output unit.
     - make layout-map; runs map-3.1, map-4.0; run record Floorplan of
       release 4.0
   * - H37.3
     - The worst setup path (+38.7 ps at SS) started at u_input.active_row,
       whose flops drive all three lanes.
     - minor
     - In release 4.0 the start flop's QN takes 68.7 ps into 6 pins
       (112.5 ps into 7 in 3.1); the worst path, +39.2 ps, still starts at
       the active bank, now into the WHT lane's first stage, bounded by its
       carry chain and the clock branches. Copies of the residuals for each
       lane were built and proved equal, but cost about 0.33 mW against
       0.061 mW of room under the power goal, and are not taken.
     - run record Worst setup path of release 3.1 and the residual copies;
       open in part (README)
   * - H37.4
     - The clock tree's insertion was about 214 ps at SS (26% of the
       period).
     - minor
     - Unit and SRAM clock gates are ICGx4 LVT, which drive the first level
       of their trees themselves: sign-off's mean arrival at SS is 204.1 ps
       on clk and 205.0 ps on axi_clk (24.5% of the period), against 228.9 ps
       after routing with the old gates on the 4.0 outline.
     - runs 4.0-a, 4.0-b, release-4.0-main; Clock tree chapter
   * - H37.5
     - Leakage recovery swapped down to the worst-slack floor, so that 324
       endpoints lay within 10 ps of the worst at SS.
     - minor
     - Recovery keeps its floors (setup at the routed worst slack, hold at
       the routed hold) and the caps (SLVT at most 25%, RVT at least 35%):
       RVT 83.4%, LVT 9.6%, SLVT 7.0% in release 4.0, with 199 endpoints
       within 10 ps of the worst. A floor above the worst slack would keep
       more cells below RVT and cost leakage against the power goal.
     - views/vt.rpt; runs release-4.0-main; open in part (README)
   * - H38
     - The Integration notes still described release 3.0 (version 0x30, no
       spare used, 30 checks), so a chip team could set its ID check or
       plan a stepping on stale figures.
     - major
     - The chapter is written for release 4.0 at its release commit, with
       the spares used and left from the layout's own list, and ``make
       release-version`` (in make release) fails unless the release and
       version byte that it names equal the RTL's VERSION, every bench run's
       version and the power workload's.
     - make release-version, seen to fail on the stale chapter and on four
       bad copies (run record Release checks for 4.0)
   * - H39
     - The notes promised at most 2.7% drop at every allowed placement, but
       ir-phases held them to 3% and excluded four fixed names.
     - major
     - ir-phases runs all 32 placements of both configurations, holds the
       allowed ones to IR_BAR (2.7%) with 3% kept as the limit of record,
       and fails unless IR_EXCLUDED equals the placements over the bar at
       the grade. The 4.0 grid is symmetric about the middle of the die, so
       a mirrored copy needs no shift. On release 4.0 MY and R180 with the
       array on the block's corner are over the bar (2.92 to 2.95% at
       u_inbuf0) and are excluded, while MX and R180 moved 25 um east, which
       3.1 excluded, are within it.
     - make ir-phases, seen to fail on four bad lists (run record Release
       checks for 4.0); run release-4.0-main; open in part (README): four of
       3.1's 28 allowed placements are not allowed on 4.0
   * - H40
     - The metal-only check allowed M1 to change anywhere, while the
       documents said M2, M3, V1 and V2 alone.
     - major
     - The layer comparison allows M1 only as the pad of an added or removed
       V1 lying wholly inside a signal pin, and the flattened M1 mask must
       equal the base's; its M1 line is quoted in the stepping records.
     - make metal-compare and trial-layers; planted M1 jog caught (run
       record Stepping checks for 4.0); run record of the trial stepping on 4.0
   * - H41
     - Narrow M2 and M3 wires too close along their length break no rule of
       the DRC deck, and a stepping's wire is exactly such wire.
     - major
     - ``make route-drc`` runs the router's own rule check over the whole
       final DEF and fails on any violation; make signoff, make release and
       make trial run it. The deck's blind spot stays open (README).
     - planted close pair of M2 wires caught (make check-layout-plants,
       trial-layout-plants); open for the deck
   * - H42
     - The DRC stand-in allowed M4 rules at "macros" by the marker's centre
       alone, with places fitted to this layout's markers.
     - major
     - A "macros" marker is allowed only when every shape at it is drawn by
       the macro's LEF, a marker that involves a routed wire is refused,
       and every "macros", "grid" or "anywhere" entry gives evidence from
       the LEF or the grid's own geometry.
     - make drc-standin-fault (planted M4 wire past an SRAM pin refused);
       run record DRC stand-in for release 4.0
   * - H43
     - The bin's release-only fault never ran, and the unknown-output plants
       read design.json for both configurations.
     - minor
     - make release runs the bin's whole sign-off under the release bars,
       which plants its clock gate fault with the bin's own idle check, and
       the plants take each configuration's design file.
     - run release-4.0-main; run record Release checks for 4.0
   * - H44
     - make release in a clean clone of the release commit exited 2 at the
       DRC stand-in on an M4.S.3 and M4.S.4 pair at a routed wire in window
       6,3, so an M4 tip to tip short could reach the chip's GDS and the
       release cannot be repeated by its own command.
     - major
     - Release 4.1 routes the pair's net again beside a keep-out box. The
       pair is the end of the router's patch on net3480's M4 pad at its V3
       and V4 stack, 23 nm from the M4 pad of a VDD rail stack; the stand-in
       found 83 more of the same kind on 4.0, and the stepping routes all 82
       nets again, each beside a box on M4 next to the grid pad
       (``flow/eco/release_4_1_reroute.txt``, generated from the stand-in's
       refused pairs). make release must exit 0 in a clean clone of the 4.1
       release commit.
     - run record Release 4.1; make release of the 4.1 release commit
   * - H45
     - Tip to tip and end-of-line markers were judged by shape in 12 drawn
       windows only, the shape across a one-sided marker was not judged,
       three rules were allowed anywhere, the plants ran on layout 4.0-h,
       and at the release commit the stand-in's window lists were those of
       the 3.x grid, so a routed pair like that of 6,3 in a drawn window
       ships unseen.
     - major
     - The stand-in runs all 160 windows and judges every marker by the
       shapes on both sides of the gap, the far side found by the deck's own
       line run again on the window, each shape named from the DEF; a routed
       wire, patch or via pad of a signal net is refused, except M4.S.5 and
       M5.S.5 at the LEF's own spacing between routed shapes (place
       lef_spacing, evidence from the technology LEF), which stay open for
       the next base layers. V5.M6.AUX.2 is allowed only at a placed via's
       own pad. Every window list is checked against the grid, and a third
       plant, a routed M4 tip-to-tip pair in a drawn window, takes its GDS
       from DRC_STANDIN_GDS.
     - make drc-standin, drc-window-lists (fails on 17,5) and
       drc-standin-fault (three plants caught); run records DRC stand-in for
       release 4.1 and Release 4.1
   * - H46
     - MY and R180 with the bump array on the block's corner, which 3.1
       allowed, are at 2.92 to 2.95% at u_inbuf0 and are excluded, and the
       excluded list follows what was measured, so a chip floorplan built on
       3.1's list overruns the drop budget.
     - major
     - ir-phases holds a required list of all 32 placements (3.1's 28 and
       the four that 4.0 added) and fails when one is over the bar at the
       grade (it failed on 4.0's figures). Release 4.1 adds supply metal on
       M8, M9 and V8 (``flow/eco_supply.tcl``), which brought MY and R180 on
       the array's corner to 2.663 and 2.692% in the working checkout, and
       the Orientation section says what a mirrored copy needs.
     - make ir-phases in make release; run records Supply at the west end of
       the macro row and Release 4.1
   * - H47
     - At the release commit the Floorplan chapter gave the die of layout
       4.0-h (159.840 x 99.900 um, 15,968 um2) and the Clock tree chapter
       its insertion (196.5 ps), while release-version compared one
       sentence of the Integration notes.
     - major
     - make release-version also holds the die row of the Floorplan chapter
       to the build's abstract and final DEF, and sign-off's mean arrival
       and the insertion after routing of the Clock tree chapter to the
       grade's sign-off report and the routing log, and runs after the
       sign-off runs. The release record lists each file of the release
       commit that describes another layout. The release commit of 4.1 must
       hold its final chapters.
     - make fault-release-die, fault-release-insertion and
       fault-release-routed (each caught); run record Release 4.0
   * - H48
     - The worst path is met by the start flop's SLVT cell (68.7 against
       112.5 ps) while the flop still drives 6 pins and the path runs about
       60 um to the WHT lane's first stage, and the 0.061 mW of room under the power goal
       is near the 0.039 mW over which rebuilds signed off.
     - minor
     - Listed in the README for the next base layers: the residual copies
       laid out and measured on the outline, or the WHT lane's first stage
       placed beside the input unit, and power room kept above the spread
       of rebuilds.
     - README; runs release-4.0-main, 4.0-h to 4.0-l; open
   * - H49
     - The insertion fell from 214.2 to 204.1 ps by a gate swap alone,
       while skew rose from 13.2 to 16.9 ps and port skew from 6.9 to 10.1
       ps, and the worst path's launch and capture branches below
       u_gate_input and u_gate_wht differ by 23.6 ps.
     - minor
     - Listed in the README for the next base layers: gates at their
       registers' centroid with the enables retimed, u_gate_dct split by
       region, a target per level, and the input and WHT branches balanced.
     - README; runs release-3.1-clean and release-4.0-main; open
