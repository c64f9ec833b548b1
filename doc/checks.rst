Own sign-off checks
===================

Six scripts cover the targets that the sign-off command does not measure.
They run on the final netlist and layout after the sign-off command, and
each can also be run alone on an earlier netlist. Two checks of the RTL
simulations run with them. A script passes only when it ends with ``pass``
and exits with 0. A missing file or tool, a simulation or report that ends
early, a time-out or a line that cannot be read is a failure.

==========================  ============================  =====================================
make target                 script                        reads
==========================  ============================  =====================================
``check-scan``              ``scripts/scan_shift.py``     netlist, cell LEFs
``check-reset``             ``scripts/reset_xcheck.py``   netlist
``check-idle-power``        ``scripts/idle_power.py``     netlist, DEF, SPEF, testbench
``check-vt``                ``scripts/vt_mix.py``         netlist
``check-spares``            ``scripts/spare_check.py``    netlist, DEF, spare list, cell LEFs
``check-sram-reads``        ``scripts/sram_reads.py``     netlist, testbench
``check-sram-plants``       ``scripts/sram_plants.py``    RTL, testbench
``check-unknown-plants``    ``tb/four_state_runs.py``     RTL, testbench
``own-checks``              all eight                     fails if any of them fails
==========================  ============================  =====================================

``check-sram-plants`` runs the SRAM wrappers' read assertions against planted
faults in copies of the RTL, and ``check-unknown-plants`` the testbench's
four-state compares against planted unknown outputs (Verification chapter).
Both also run in ``make ci``. The targets are defined in ``flow/checks.mk``
and ``flow/bench_checks.mk`` and take these variables.

=================  ================================  ================================================
variable           default                           use
=================  ================================  ================================================
``NETLIST``        ``$(BUILD)/final/txd.v``          netlist that is simulated and counted
``DEF``            ``$(BUILD)/final/txd.def``        layout for the power analysis
``SPEF``           ``$(BUILD)/final/txd.spef``       extracted parasitics; empty to estimate them
                                                     from placement
``SPARES_LIST``    ``$(BUILD)/place/spares.txt``     list of spare cells that placement writes
``SPARES_PATCH``   empty                             metal-only patch whose pins ``check-spares``
                                                     takes as connected where the patch puts them
``CHECKS_BUILD``   ``$(BUILD)/checks``               logs, stimuli, dumps and reports
``DESIGN_FILE``    ``design.json``                   design file of the configuration, whose bench
                                                     runs and clk period the simulations and the
                                                     power analysis take
``NETLIST_SIM``    set in ``flow/checks.mk``         simulator command for a netlist, four-state,
                                                     without specify blocks, on one thread
=================  ================================  ================================================

For a placed layout, ``make own-checks NETLIST=build/txd/place/txd.v
DEF=build/txd/place/txd.def SPEF=`` runs the same checks with parasitics
estimated from placement.

Each configuration runs the checks with its own design file. ``make signoff``
runs ``make own-checks`` for the 1,200 MHz grade (``design.json``) and ``make
own-checks-bin`` for the 1,000 MHz bin, which is ``make own-checks
DESIGN_FILE=design_1000.json CHECKS_BUILD=build/txd/checks_1000``. The idle
power and SRAM read checks simulate the netlist at the design file's clk
period and take its bench runs, and the idle power check analyses power at
that period. The SRAM plants take the design file's sources and bench runs.
The scan, reset, threshold and spare checks read the netlist and layout alone,
so they give the same result in both runs. ``check-unknown-plants`` and
``bench-four-state`` take the bench runs and clk period of ``DESIGN_FILE``
(``tb/four_state_runs.py --design``), so the bin's plants run at 1,000 ps,
with their logs in its own ``CHECKS_BUILD``.

On the final netlist, DEF and SPEF of run release-3.0-main the six checks of
the layout passed with these figures:

======================  ==================================================================
check                   result
======================  ==================================================================
``check-scan``          eight chains of 833 to 886 flops, 6,721 scan flops, each chain
                        repeating its input at its traced length and polarity
``check-reset``         37 unknown control output samples while the pins were low, none in
                        the 200 clk cycles after release
``check-idle-power``    both ratios within 15% (figures in the Integration notes, Power)
``check-vt``            RVT 33,137 (84.1%), LVT 3,635 (9.2%), SLVT 2,607 (6.6%) of 39,379
                        cells
``check-spares``        616 spares listed and sound, the counts of 10 units and 2 clocks as
                        listed, each version tie 0.12 to 0.29 um from its buffer's input
``check-sram-reads``    960 reconstruction and 960 level beats of the workload run, 0
                        unknown, all seven macros read and reads expired in each
======================  ==================================================================

The two checks of the RTL do not depend on the layout, and the Verification
chapter gives their runs.

Netlist simulation
------------------

The netlist is simulated in four states with zero cell delays and without
the specify blocks of the cell models. The kit gives Verilog models of its
RVT cells only, so the make rule writes a copy of them for each threshold,
renamed to the LVT and SLVT cell names, into the build folder. The two SRAM
macros are simulated with ``tests/netlist/sram_models.sv``, because the kit's
fakeram models OR a write into the old word instead of overwriting it. Every
flop and every macro word starts unknown.

Sign-off's gatesim takes the same SRAM models. Because each macro sees only
its gated clock, a model cannot see the cycle end after a read. It makes the
read data unknown 1 ps after the next ungated edge would have come, taken as
twice the high phase of the read's edge, and at once after a write or an edge
with ce low.

Scan shift
----------

``scan_shift.py`` first traces each chain in the netlist backwards from
scan_out[k], through the AND with scan_mode, buffers, inverters and lock-up
latches, to a scan input. The trace gives the chain's flops and its polarity,
because the SDFH scan flops have only an inverting output. The chain must end
at scan_in[k], and every scan flop in the netlist, the spare flops included,
must be on exactly one chain. No flop is exempt by its name.

The harness ``tests/netlist/scan_shift_tb.sv`` then holds scan_mode and
scan_en high and both resets inactive, and clocks both clock pins with the
same 100 MHz clock. All eight chains are shifted together with five sections
of stimulus, each longer than the longest chain: 0011 pairs, a walking one,
a walking zero, random bits and 0011 pairs again. The phase of the pairs
depends on the chain, and every chain gets its own place of the walking bits
and its own random bits, so two chains that were swapped cannot pass.

A chain passes when its output repeats its input exactly, at the polarity
that the netlist gives, at one delay and no other, and that delay equals the
number of flops traced in the netlist. No output cycle after that delay may
be unknown. The chain length is therefore measured by the walking bits and
compared with the stitched netlist, and the polarity is derived from the
netlist and confirmed by the simulation.

The check was seen to fail on two edited netlists.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
chain 3 cut, SI of its 401st flop tied to 0    chain 3 ends at the constant after 427 flops,
                                               400 scan flops are on no chain, and no delay
                                               repeats the input
scan_in[2] and scan_in[5] swapped at their     chains 2 and 5 start at the wrong port and no
input buffers                                  delay repeats the input
=============================================  ===============================================

Reset from unknown state
------------------------

``reset_xcheck.py`` runs the harness ``tests/netlist/reset_xcheck_tb.sv``.
clk runs at 1.0 ns and axi_clk at 2.0 ns, rising with every other clk edge,
with scan_en and scan_mode low. The netlist is simulated without delays, so
the harness's period does not need to follow the grade's. Both reset pins are low from the start for
their minimum lengths (16 clk cycles, which are 8 axi_clk cycles) and are
released together. in_first and every valid and ready input are held low,
and every data input and scan_in are unknown throughout.

The control outputs are in_ready, rec_valid, rec_first, ec_valid, ec_first,
ec_last, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid and
scan_out[7:0]. They are read just before every clk edge. The check passes
when none of them is unknown in any of the 200 clk cycles after the release.
It also fails when no control output was unknown while the pins were low,
because the run then did not start from an unknown state.

The check was seen to fail on a netlist in which the reset of
``u_regs.write_response`` was removed by tying the three reset inputs of its
next-state gate to 0. axi_bvalid was then unknown in 195 of the 200 cycles,
from the fifth cycle after release.

Idle power
----------

``idle_power.py`` runs the testbench's idle run (``+test=idle``) and its
sustained workload run (``+test=workload``) on the netlist. Both must end
with BENCH PASS. The idle run prints its idle window as ``FIGURE
idle_start_ns`` and ``idle_end_ns``, and the workload run its steady state as
``steady_start_ns`` and ``steady_end_ns``. The same two runs are repeated
under the harness ``tests/netlist/power_dump_tb.sv``, which dumps every net
of the block as VCD over exactly that window.

``scripts/idle_power.tcl`` then reads the DEF in the layout tool with the TT
libraries of every threshold that the netlist uses and the SRAM Liberty, the
functional constraints and the SPEF (or parasitics estimated from placement),
reads each dump and reports power. At least 95% of the pins must take their
activity from the dump.

The check takes two ratios of idle to sustained power, and each must be at
most 15%:

- the standard cells, the sum of the sequential, combinational, clock and pad
  groups, so the macros are left out (the specification's target)
- the whole block, the standard cells and the seven SRAMs

Each SRAM is counted by the script from its Liberty: the energy of every
toggle of its pins in the dump and its leakage, with the layout tool's
switching power on its output nets. The layout tool charges no internal power
at the macros' address and data pins, so its own macro figure is not used.
The whole-block ratio holds the SRAMs, which the specification's ratio leaves
out, because an SRAM on an ungated clock draws most of the idle power (Design
review, H5). The check prints both figures and the ratio of each, the share
of the clock, sequential and combinational groups in the idle standard-cell
figure, and each SRAM's power in both runs.

The check was seen to fail on three bad inputs.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
the workload run and its steady window given   standard cells, ratio 100.0%
as the idle run (options ``--idle-run`` and
``--idle-window``)
every clock gate's enable tied high in the     standard cells, idle 7.97 mW against 14.13 mW
simulated netlist                              sustained, ratio 56.4%
the final netlist and layout of release 1.0,   whole block, idle 20.314 mW against 36.633 mW
whose SRAMs run on the ungated clock           sustained, ratio 55.5% (standard cells 3.8%,
                                               which passes)
=============================================  ===============================================

The first two were run before the whole-block ratio was added.

Threshold mix
-------------

``vt_mix.py`` reads the netlist and counts its standard cells by the
threshold in their names (``_R``, ``_L`` and ``_SL``). Tap, fill and decap
cells and the SRAM macros are not counted. An instance of any other cell
fails the check. It passes with SLVT at most 25% and RVT at least 35% of the
counted cells, and prints the count and share of each threshold. The spare
cells are counted, and the script prints how many of the total are spare
gates and tie cells (``spare_*``).

The check was seen to fail on a netlist in which every RVT cell was renamed
to its LVT twin (RVT 0%).

Spare cells
-----------

``spare_check.py`` reads the list that placement writes and holds the netlist
and the DEF to it. The list gives the mix of a group, each unit's groups and
clock, one line for each spare with its name, cell, unit, kind and clock, the
distance bound of the version ties, and the three cells of each version bit.
Each spare is judged by the rules of its kind.

==============  ==============================================================
kind            rule
==============  ==============================================================
every kind      in the netlist as the listed cell (a reset inverter may be of
                another drive), and placed in the DEF
gate, tie       every input on a net driven by a spare tie cell, through
                buffers and inverters; a tie cell drives at least one pin
flop            CLK reaches the listed clock port through the tree's buffers
                and inverters and through no clock gate, SE reaches scan_en,
                D is driven by a spare reset gate, and the flop lies on one of
                the eight chains traced back from scan_out, which must be whole
reset           A is on the synchronized reset of the listed clock, traced back
                through buffers, inverters and at least two synchronizer flops
                on that clock to an input pin, low in reset; B is on a spare
                tie net, and Y drives exactly one pin
reset_inverter  A is on the synchronized reset of the listed clock, high in
                reset, and Y drives at least one pin
clock_gate      CLK reaches the listed clock port through no other clock gate,
                SE reaches scan_en, ENA is on a spare tie net, GCLK drives
                nothing
version         the buffer's input is on the net of one of its bit's two tie
                cells, and each tie cell's output pin lies within the list's
                bound (0.36 um) of the buffer's input pin, summed in x and y
==============  ==============================================================

An input that is floating or on a constant fails in every kind. The check
also fails when a cell named ``spare_*`` or ``<unit>.spare_*`` is not on the
list, and when a buffer that reads a tie cell other than a spare is not a
version bit of the list. It then counts the spares of each unit and kind that
passed, and fails when a count differs from the list's groups times the mix,
one reset gate per flop, two tie cells per group, one clock gate per unit, and
one clock gate, tie cell and reset inverter per clock (Floorplan chapter,
Spare cells). A missing file, an empty list or a line that cannot be read is
also a failure. The last line names the kinds that failed. The flow runs the
same rules on the database at routing and at the final stage
(``flow/spares_check.tcl``). For a metal-only stepping the check reads the
base's list and takes the pins that the patch moves as connected where the
patch puts them.

On the final layout of run release-3.0-main the check was seen to fail on
these inputs, each made in a copy.

===============================================  ==========================================
bad input                                        result
===============================================  ==========================================
SI of ``u_regs.spare_flop_1`` on a tie net       chain 0 broken, its 16 spare flops on no
                                                 chain, 20 faults in the kind flop
u_regs listed with one group                     8 faults, each count of u_regs twice the
                                                 list's, in the kinds buf, flop, inv, mux,
                                                 nand, nor, reset, tie
``spare_wht_nor_3`` left off the list            not on the list, and u_wht has 7 sound
                                                 nor spares against 8
TIELO of version bit 3 moved 30 um west          ``u_regs.g_version[3].u_tie.u_low/L is
                                                 30.29 um from
                                                 u_regs.g_version[3].u_tie.u_buffer/A, over
                                                 0.36 um``, 1 fault in the kind version
                                                 (the planted fault ``version_tie_far``)
===============================================  ==========================================

The planted fault ``spares_misconnected`` (Planted faults) covers one spare
of each connection rule in u_dct.

SRAM reads
----------

``check-sram-reads`` runs the testbench's workload and idle tests on the
netlist in four states and fails on an unknown level or reconstruction beat,
on a macro that was never read and on a run in which no read expired (which
would show an older SRAM model). The testbench's four-state compares fail on
such a beat too, and the check adds the count of unknown beats and of reads
for each macro.

Other checks and reports
------------------------

These run outside ``make own-checks``. Each fails when it cannot run or
cannot read a figure that it reports.

Release checks
~~~~~~~~~~~~~~

``make release`` first builds the layout and its views. It then runs three
targets side by side: ``make signoff-runs`` (the whole sign-offs of the grade
and the bin with the own checks of each), ``make release-checks`` and ``make
release-reports`` (the model check and the slack by kind of path at both
periods). When all three have passed, it runs ``make release-version``, then
``make drc-standin``, then the sign-off command's release bars of the grade in
a run of their own. ``release-version`` reads the grade's sign-off report and
the stand-in the draws of its drc check, so both follow the sign-off runs.
``make release-checks`` runs the first six checks below side by side, goes on
after one fails, and fails at the end when any did. Each bar stands in the
script or rule that writes the figure, so a run that ends without the figure
also fails.

=======================  ==========================================================  ===========================================
make target              bar                                                         held by
=======================  ==========================================================  ===========================================
``ir-phases``            static drop at most 2.7% (``IR_BAR``) on each net at each   ``scripts/ir_phases.py``
                         of the 32 placements, in both configurations
``drc-latchup``          no marker of ACTIVE.LUP.1 and no device beyond 30 um of a   ``scripts/drc_latchup.py``
                         tie in its own well, over the whole GDS
``clock-margin``         clock pin margin at least 10 ps, both modes at SS and FF,   ``scripts/clock_margin_report.py``
                         inside the block and with the ports, each pin late
``clock-margin-bin``     the same with clk at 1000 ps                                ``scripts/clock_margin_report.py``
``gate-enables``         setup slack at least 0 ps at the enable of the ten root     ``scripts/gate_enables.tcl`` and its rule
                         and seven SRAM clock gates and at D of the ten root
                         gates' enable flops, at SS
``macro-hold``           hold slack at least 0 ps at the inputs of the seven SRAMs   ``scripts/macro_hold.tcl`` and its rule
                         at FF, an estimate
``release-version``      the release and version byte of the Integration notes       ``scripts/release_version.py``
                         equal to the RTL's ``VERSION``, every bench run and power
                         workload of both configurations at that version, the die
                         of the Floorplan chapter equal to the abstract's and the
                         final DEF's, and the insertion of the Clock tree chapter
                         equal to the grade's sign-off report and the routing log
``drc-standin``          every marker of the deck in the 160 windows of a rule in    ``scripts/drc_standin.py``
                         the stand-in's list, with every shape on both sides of it
                         of a kind that the list allows for that rule
=======================  ==========================================================  ===========================================

On the layout of release 3.0 (run checks31-3.0, run record Release checks
for 3.1) the clock pin margin was 40.2 ps (axi_clk late) and 61.1 ps (clk
late) at FF for the grade and the bin, the worst enable slack +44.6 ps, the
worst SRAM pin hold +25.1 ps and the latch-up run clean.

The drop and the stand-in are described below. ``make release-faults``
(``flow/release_faults.mk``) plants one bad input for each of the clock,
enable, hold and latch-up bars and three for ``release-version``, and fails
unless each check then fails and prints its line. The clock and enable faults
are constraints files written by ``tests/faults/delay_pin.py``, a copy of the
functional constraints in which the net into one pin has a fixed delay (the
timer's ``set_assigned_delay``). The latch-up fault is a copy of the GDS
without four tap cells (``scripts/drc_latchup_plant.py``). The deck's two
lines do not mark such a gap, because the devices of the well still join a
cluster that holds ties (run record Latch-up rule on the release 2.0 layout),
so the fault reads the deck reports of the last clean run of ``make
drc-latchup`` and only the distance survey runs on the planted GDS.

In run checks31-faults on the layout of release 3.0 each of the first four
faults was caught.

========================  ==============================================  ==================================================
make target               bad input                                       the check printed
========================  ==============================================  ==================================================
``fault-clock-margin``    functional constraints with the net into the    ``clock-margin: FAIL, under 10 ps: inside axi_clk
                          clock pin of ``u_regs.read_data[5]`` 35 ps      late 4.4 ps, all axi_clk late 4.4 ps`` (40.2 ps
                          slow                                            without the fault)
``fault-gate-enables``    the net into ENA of ``u_gate_dct.u_icg`` 600    ``gate_enables: FAIL, 1 of 27 under 0 ps, the worst
                          ps slow                                         -181.4 ps at u_gate_dct.u_icg/ENA`` (+448.6 ps)
``fault-macro-hold``      the net into the clock pin of                   ``macro_hold: FAIL, hold under 0 ps at the inputs
                          ``u_inbuf0.u_macro`` 60 ps slow                 of u_inbuf0.u_macro``, -27.3 ps (+29.7 ps)
``fault-latchup``         four tap cells taken out of the rows at 60.6    ``drc_latchup: FAULTS``, 260 PMOS devices beyond
                          and 60.9 um between x 40 and 140 um             30 um of a tie in two places, the farthest 62.19 um
========================  ==============================================  ==================================================

The three faults of ``release-version`` are copies of a chapter in which
``tests/faults/stale_figure.py`` puts back a figure of layout 4.0-h, as the
chapters stood at the release commit of 4.0. Each is caught when the check
fails with a ``release_version: mismatch`` line that names the stale figure.

===========================  ==============================================================
make target                  stale figure
===========================  ==============================================================
``fault-release-die``        the Floorplan chapter's die, 159.840 x 99.900 um, 15,968 um2
``fault-release-insertion``  the Clock tree chapter's insertion at sign-off, 196.5 ps on clk
``fault-release-routed``     the Clock tree chapter's insertion after routing, 196.5 ps
===========================  ==============================================================

``release-version`` reads the Integration notes, which must hold exactly one
sentence that begins ``The present release is``, in this form (line breaks
may fall between any two words)::

   The present release is 4.1, with version byte 0x41.

The release is the two hex digits of ``VERSION`` in ``rtl/txd_regs.sv``
(0x41 is release 4.1), and the byte must equal ``VERSION``. So must the
``+version`` of every bench run in ``design.json`` and ``design_1000.json``
and the ``version`` of the power workload in both sign-off configurations.

The check also holds two chapters to the build. The Floorplan chapter must
have exactly one table row ``die  W x H um, A um2``. Its width and height must
equal the ``SIZE`` of the abstract view and the ``DIEAREA`` of the final DEF
within 0.5 nm, and its area the abstract's within 0.5 um2. The Clock tree
chapter must hold exactly one sentence of each of these forms::

   Sign-off's mean register arrival at SS, with the constraints' driver on each clock pin, is X ps on clk and Y ps on axi_clk
   At SS after routing it is X ps

The first pair must equal the figures ``clock_arrival_clk_func_SS_ns`` and
``clock_arrival_axi_clk_func_SS_ns`` of the grade's sign-off report within
0.05 ps. The report must list the final DEF and GDS among its inputs with
their present checksums, so a report of another layout cannot be read. The
second figure must equal the mean of the ``route: clk slow registers`` line
of the routing log, which a metal-only stepping takes from its base, since
the stepping keeps the base's clock tree (``RELEASE_ROUTE_LOG``).
``RELEASE_FLOORPLAN``, ``RELEASE_CLOCK_TREE`` and ``RELEASE_SIGNOFF_OUT`` name
other chapters and another sign-off folder.

The check fails on a mismatch, with exit 1, and on a missing file or a
sentence, row, parameter, figure or version that it cannot read, with exit 2.
Before it read the chapters' die and insertion, it failed on the chapter of
release 3.1, which names release 3.0 and byte 0x30 against ``VERSION`` 0x31,
and passed on a copy of that chapter with release 3.1 and byte 0x31.

``make release`` also runs the bin's whole sign-off under the release bars
(``BIN_RELEASE=--release`` to ``make signoff-runs``), because the sign-off
command plants a fault marked ``release = true`` only under ``--release`` and
does not take ``--release`` with ``--only``. That run plants the bin's
``clock_gate_open`` fault with the bin's own idle check, and the release record
quotes its verdict from ``build/signoff/txd``. ``make signoff`` alone runs the
bin without the release bars. Planted by hand in a copy of the release 3.1
netlist and run as the fault's entry calls it, the bin's idle check failed
with ``idle_power: FAIL (standard cells)``, 3.212 against 16.172 mW (19.9%).

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views`` reads every view back from its file and fails on any failed
check (Hand-off views, Read-back checks). The read-back runs six times: the
functional mode at SS and the shift mode at SS and at FF, each in OpenROAD and
in the layout tool. Two of its checks concern the abstract and the clocks:

- in OpenROAD, with the functional mode: no shape of the abstract may lie
  outside its outline, no signal pin shape may lie under an obstruction of its
  layer, or within that layer's spacing of one, or away from the block edge,
  and every clock port of the SDC must be USE CLOCK in the abstract
- in every run: every register clock pin must get a clock in the sense that
  triggers it

The kit's clock gate has an unconditional CLK to GCLK arc, which carries the
rising edge, and a falling arc under the condition (ENA) + (!ENA * SE). With
scan_en held at 1 that condition is always true, and OpenSTA then disables the
unconditional arc, so every register behind a gate gets no rising clock in
shift. OpenROAD therefore reads the sequential libraries from copies, written
at run time into the views' build folder, in which that arc has no condition.
The run fails if no arc was changed.

These checks were seen to fail on two bad inputs.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
the abstract of release 1.0, in OpenROAD       160 of 563 shapes outside the outline, all
                                               403 signal pin shapes under an obstruction,
                                               clock ports axi_clk SIGNAL and clk SIGNAL
a trial layout of release 1.1, shift mode at   6534 of 6724 register clock pins without a
FF, in OpenROAD with the kit's own Liberty     clock, every register behind a clock gate
=============================================  ===============================================

Clock pin margin
~~~~~~~~~~~~~~~~

``make clock-margin`` runs ``scripts/clock_margin.tcl`` in OpenSTA, one
session for each mode (functional, scan shift) and corner (SS, FF), on one
thread each, so that ``make -j`` runs them side by side. A session reads the
corner's cell libraries with the macros' views, the final netlist and SPEF and
the mode's constraints with the clock tree taken as built, and propagates both
clocks. It then unsets the 40 ps setup and 18 ps hold uncertainty between the
clocks, so that those paths keep the clocks' own 30 ps and 8 ps, and groups
the paths from clk to axi_clk and from axi_clk to clk with ``group_path``.

Skew is read at the input of the buffer that each clock pin drives, after the
constraints' driver. The session reads the early and late arrival there at
zero source latency. For each late pin, axi_clk and then clk, it sets that
clock's source latency so that a register path sees a given skew, reads the
worst setup and hold path of both groups with ``find_timing_paths``, and
prints one line for the skew with the offset, the worst slack, the skew that
this path sees, its check and its ends. The skews are 0 and 200 ps, then
5 ps steps up to the first that fails, then 0.5 ps and 0.1 ps steps inside
that bracket. The margin is the largest passing skew as the first path to
fail sees it. A register path sees the late pin late and the other early.
OpenSTA times an output budget that names a register clock pin from the late
arrival there, so a setup path to an output port sees both pins late, and its
skew is smaller by the difference of the other pin's early and late
arrival.

The session runs these sweeps twice: first over all paths, then over the
paths inside the block, between registers, SRAMs and clock gates, with
``set_false_path`` from every input but the clocks and to every output. The
shift sessions read run-time copies of the sequential libraries without the
clock gate's condition (Read-back of the views), and every session stops
when a register clock pin has no arrival of the edge that triggers it.

``scripts/clock_margin_report.py`` reads the lines that the sessions printed
and writes ``margin.rpt``: the smallest figure of all modes and corners for
each late pin and scope, with the path that fails first, and each session's
figures. It fails on a line that it cannot read, a missing line, a session
that did not reach its end, and a margin that the printed skews do not
bracket with a pass and a failure 0.1 ps apart. It also fails unless the
sessions are the four of both modes at SS and FF and the functional ones
timed clk at ``CLOCK_MARGIN_PERIOD`` (833 ps unless set), which each session
prints and stops on otherwise. Each of the four figures of the first table
must be at least 10 ps, the skew between the pins that the constraints allow.
On a smaller one the script prints ``clock-margin: FAIL`` with the figures
under the bar and exits with 1, and make leaves the report as
``margin.rpt.new``. ``make clock-margin-bin`` runs the same with clk at
1000 ps into ``$(BUILD)/clock_margin_1000``. ``CLOCK_MARGIN_SDC_func`` and
``CLOCK_MARGIN_SDC_shift`` name other constraints. The Integration notes
(Clock pin skew) give the figures to the chip.

The run was seen to fail on four bad inputs.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
the final layout without its SPEF              the session stops on the missing file and make
                                               fails before the report
the shift mode at FF with the kit's own        6534 of 6724 register clock pins without a
sequential libraries                           clock
a session's result with one line cut short     the report fails on the unreadable line
the clock of ``u_regs.read_data[5]`` 35 ps     axi_clk late 4.4 ps at FF, under the bar
late in the functional constraints             (``make fault-clock-margin``, run
                                               checks31-faults)
=============================================  ===============================================

Slack by kind of path
~~~~~~~~~~~~~~~~~~~~~

``make path-kinds`` (``flow/path_kinds.mk``, ``scripts/path_kinds.tcl``) times
a layout's final netlist and SPEF in OpenSTA with timer commands only, one
session for each mode (functional, scan shift) and corner (SS, TT, FF) on one
thread each. A path is a register path when it starts and ends at a register,
SRAM or clock gate, an input path when it starts at a port, and an output path
when it ends at one. For each kind the report gives the worst setup and hold
slack with its ends, the number of endpoints, the failing endpoints with their
total negative slack and their count by how far they fail (up to 25, 50 and
100 ps, and more), and the same by unit, in ``path_kinds.rpt`` under
``$(BUILD)/path_kinds``. ``PATH_KINDS_LAYOUT`` names another layout folder and
``PATH_KINDS_PERIOD`` another clk period (833 ps unless set, 1000 for the
bin). A session fails on a missing or empty file, on a loaded net without
parasitics, on a register clock pin that no clock reaches and on a kind
without a path, and judges no slack. The shift sessions read the libraries
without the clock gate's condition (Read-back of the views). The Integration
notes (Sign-off and open items) give the figures of the present layout.

Flow commands
~~~~~~~~~~~~~

``make check-commands``, part of CI, runs ``scripts/check_commands.py`` on
every Tcl script of the flow (``flow/``), of the checks (``scripts/``) and of
the model check. It collects each command and its options and asks OpenROAD
for the command's help. It fails on a command that OpenROAD lacks and on an
option that the command's usage line does not give. Commands written in Tcl
have no usage line and are checked by name only. The hooks of the tool layer
are not read, because the layout tool's own commands and options stand there.
It was seen to fail on four items of the flow scripts of release 1.0, each of
them a command or option of the layout tool's own that now stands in a hook.

Drop at bump alignments
~~~~~~~~~~~~~~~~~~~~~~~

``make ir-phases`` runs sign-off's ir check on the final layout once for each
placement of the block on the chip's bump array, each from its own feed file
(``scripts/bump_sources.py``) and into its own output folder. A placement is
one of the orientations R0, MX, MY and R180, one of the two phases of the
array (a VDD or a VSS bump at (25, 25) um of the placed outline) and the array
as it is, moved 25 um east, 25 um north, or both, which gives 32 placements.
All 32 run, an excluded one among them, for the grade
(``signoff/txd_1200.toml``, 3.6 mW for each SRAM) and for the bin
(``signoff/txd.toml``, 3 mW), each configuration into its own folder under
``build/signoff/ir_phases``, 64 runs in all. Every run is a make target of its
own, and the target starts five of them side by side, each sign-off run with
one thread, so that the job count holds when ``make ir-phases`` is called from
another make. Each run deletes its copies of the layout, netlist and
parasitics and its compiled workload once it ends, and keeps its report, logs
and the voltage and current files, about 140 MB. ``IR_CONFIGS`` and
``IR_VARIANTS`` select fewer runs, and ``SIGNOFF_CONFIG=signoff/txd.toml``
gives the bin alone.

``scripts/ir_phases.py`` then writes the table of the drop on each net for
each configuration, and ``make ir-table`` writes the tables alone from the
runs that are there. These settings of ``flow/ir_phases.mk`` hold the table:

===================  ========================================  ==================================================
variable             value                                     use
===================  ========================================  ==================================================
``IR_BAR``           2.7                                       drop in % that no placement outside
                                                               ``IR_EXCLUDED`` may exceed on either net, in both
                                                               configurations
``IR_LIMIT``         3                                         limit of record, given with the worst placement
``IR_REQUIRED``      all 32 placements                         placements that the grade must hold within the
                                                               bar: the 28 that release 3.1 allowed
                                                               (``IR_ALLOWED_31``) and the four that release 4.0
                                                               added (``IR_ALLOWED_40``), less ``IR_EXCLUDED``
``IR_EXCLUDED``      empty                                     placements taken off the required list, each with
                                                               its reason and best figure
``IR_RULE_CONFIG``   ``signoff/txd_1200.toml``                 configuration whose drop decides the placements
===================  ========================================  ==================================================

A chip floorplan may already rest on any placement that an earlier release
allowed, so a placement leaves the required list only by being named in
``IR_EXCLUDED``. The run then fails unless the grade's drop there is over the
bar.

The script exits with 2 when a run left no report, its report is of another
configuration, its ir check did not run to an end, it did not read the final
DEF, a net was not fed at every point of its feed file, an item of the report
cannot be read, or the worst pin of a voltage file is not the one that the
report names. It also exits with 2 when an excluded placement was not run,
and for the grade when a required one was not run. It exits with 1 when a
placement outside ``IR_EXCLUDED`` is over the bar on either net in either
configuration. The bar is then the least of ``IR_BAR``, ``IR_LIMIT`` and the
report's own limit. For the grade it also exits with 1 when a placement is
both required and excluded, when a placement that ran is neither, and when an
excluded placement is within the bar. An excluded placement is judged by no
bar. ``make ir-phases`` fails when either table fails, so a selection by
``IR_VARIANTS`` that leaves out a required placement fails for the grade.

The script exited with 1 on the release 1.0 layout, whose MX drop was over 3%
at both phases, and on the release 3.0 layout with most VDD bumps taken out of
a feed file (``IR_PLANT``, run record Drop at every placement). With the 32
placements required, the table over the 64 runs of run release-4.0-clean
failed on the four placements that release 4.0 had left out (run
drop-4.0-required, run record Supply at the west end of the macro row):

.. code-block:: text

   required but over the bar: my VSS 2.945 % (bar 2.7 %)
   required but over the bar: my_vss VDD 2.918 % (bar 2.7 %)
   required but over the bar: r180 VDD 2.918 % (bar 2.7 %)
   required but over the bar: r180_vss VSS 2.945 % (bar 2.7 %)
   ir_phases: FAIL, 0 placements without figures, 4 failures against the bar and the lists

Naming the four in ``IR_EXCLUDED`` gave a pass on the same runs, and naming
``r0`` as well failed with ``excluded but within the bar: r0``. The
Integration notes (Bump alignment) give the table of the present release.

DRC draws
~~~~~~~~~

Sign-off's drc check runs the deck on a share of the die's windows, drawn
from a seed, and ``--seed`` draws others. ``scripts/drc_windows.py`` reads the
report and the window layouts of several such runs, each with its own output
folder, and prints for each its verdict, the deck's result, the stock markers
that are not judged, and the centre of every window that it ran on, so that
the draws can be set side by side. It judges nothing, and stops on a run
without a drc check, without window layouts or whose notes give no window or
marker counts. With ``--die`` and ``--grid``, it also places each window on
the die's grid (``DRC_GRID``, 16 by 10 windows of 9.99 um on the 4.0 die, since
sign-off cuts the die into windows of about 10 um), lists the grid places that
no draw covered, and exits with 1 when a draw has judged markers. A window
layout holds every shape and cell that touches the window, so each window is
found by the joint extent of its V1 to V8 vias, which lie everywhere, over the
macros too, in the grid's stacks. The script stops when a window does not fit
its grid place and the halo, when two windows of one draw fall on one grid
place and when a centre lies off the die. ``--undrawn-out`` writes the grid
places that no draw covered to a file, one a line, and ``--drawn-out`` each
drawn place with the draws that covered it.

A draw counts only for the GDS that it read. With ``--layout``, the script
takes each draw's GDS from the checksum in its report, and a draw of another
GDS must be of one of the files given with ``--earlier``. That file is
compared with the layout window by window: placements of the top cell (cells
and vias), cells whose shapes differ, and the top cell's own shapes layer by
layer. A window whose box, grown by the 2 um halo, meets a difference has
changed, and the earlier draws of it do not count. ``make drc-undrawn``
writes the undrawn and drawn lists for ``DRC_STANDIN_GDS`` from the draws
that ``DRC_DRAWS`` names, with ``DRC_EARLIER_GDS`` as the earlier file, and stops on a draw of
any other GDS and on a draw that has not finished. In a metal-only stepping the
earlier file is the base's GDS. The flow's own layout has none, so only draws
of its own GDS count. On the trial stepping of 3.0 it found 4 changed windows,
around the version ties that the trial moves.

Stand-in
~~~~~~~~

``make drc-standin`` (``scripts/drc_standin.py``) runs the platform's own
KLayout deck on every window of sign-off's grid, the 160 windows of 16 by 10,
whether a draw of sign-off reached the window or not. Sign-off's draws judge
their stock rules by count alone, so the stand-in judges every marker by the
shapes at it. It cuts each window from the GDS with a halo of 2 um, draws the
SRAM macros, which have no layout, as their LEF pins, and runs the deck flat
on the flattened clip. Each deck run takes one thread, and as many windows
run at once as make has threads. An LEF obstruction that covers a whole
macro (each fakeram LEF has one on M1 to M4) is a routing blockage, not
metal, and is not drawn. Markers whose centre lies in the window are the
window's own, and each of them is judged. The others belong to the
neighbouring window. ``DRC_STANDIN_WINDOWS=build/txd/drc_standin/undrawn.txt``
runs only the windows that no draw reached. A window's deck report is taken
again only when its clip, the deck and the KLayout version are those of the
report's run.

The stand-in also reads the DEF that the GDS was streamed from
(``DRC_STANDIN_DEF``, by default the GDS's name with ``.def``). The DEF names
the owner of every shape at a marker: a routed net and whether the shape is
its wire, patch or via, ``grid VDD`` or ``grid VSS``, a kit cell by its
instance, or a macro by its instance. A shape of the GDS that the DEF does not
hold counts as a routed wire. The stand-in stops when the DEF's die differs
from ``DRC_DIE``, when the GDS places the macros otherwise than the DEF, and
when one via is placed by both the special and the routed nets.

A marker passes only when its rule stands in ``flow/drc_standin_rules.toml``
and the shapes on both sides of it are of a kind that the list allows for
that rule. Each entry of the list gives its reason and its evidence. A routed
wire or router patch is allowed at no place but ``lef_spacing``. The places
are:

===============  ================================================================
place            every shape of the rule's layers at the marker
===============  ================================================================
``cells``        lies in one of the kit's standard cells, read in the GDS before
                 it is cut
``macros``       is a pin or supply stripe of a macro's LEF
``grid``         is a wire of the DEF's special nets or a via that only they
                 place
``vias``         is a via placed by a routed net, with its own pads
``cuts``         (no shape is judged) the marker lies within the rule's reach
                 (0.005 um unless the entry gives another) of an edge of the
                 clip that lies inside the die, so that the deck saw shapes that
                 the clip had cut
``lef_spacing``  is a routed wire, patch, via pad or grid shape, the deck's edge
                 pair is found again, and the gap is at least the entry's
                 spacing, which the technology LEF gives the router at any
                 parallel run length
===============  ================================================================

``lef_spacing`` stands alone in its entry and suits only a rule of the deck's
edge lines. A gap under its spacing breaks the LEF itself and is refused.

The deck's edge rules (M4.S.2 to M4.S.5, M5.S.2 to M5.S.5, M8.S.3 and M8.W.2)
mark one edge of a gap, and sometimes the edge on one side alone. For each of
them the stand-in runs the deck's own line again on the window's clip, finds
the edge pair of every marker and takes the shapes that end on each of its two
edges. Each line must read in the deck exactly as the script holds it, or the
run stops. A marker that the line does not give again, or that has no shape
across its gap, is refused. A marked via cut is judged on its via's own metal
where that alone gives the marker, so an M6 wire that joins a VIA56 pad takes
no part in V5.M6.AUX.2. For the other rules the shapes at a marker are those
of the rule's layers within 2 nm of the marker's box (``across`` in the entry
widens this). A routed wire or via whose part at the marker lies inside a
macro's LEF shapes is not counted, because it adds no edge there. The router
ends an M4 wire on an SRAM pin in that way, because the wire's end point is
the pin's centre and its extension is half its width, so the wire's end lies
on the pin's inner edge, 24 nm from the stripe. A routed wire that reaches
past the pin is counted, and a marker at it is refused.

The list holds these rules. Each is limited to the places where the stand-in
found it, and the entries at macros and grid give evidence from the geometry
of the fakeram LEFs, the tech LEF or the grid in the DEF:

=======================================  ============  ===========================================
rules                                    places        origin
=======================================  ============  ===========================================
GATE.S.1, GATE.ACTIVE.S.4, LIG.S.4-5,    cells         the kit's cell layouts
LIG.LISD.S.7, M1.S.2, V0.S.1, V1.S.4
M4.S.2                                   macros, grid  SRAM signal pins 24 nm from the ends of
                                                       the SRAM's own M4 supply stripes, with the
                                                       grid's ``VIA45_1_4_114_114`` pad flush on
                                                       a stripe's end
M4.S.3                                   macros, grid  the same pins tip to tip with the stripes
M4.S.5, M5.S.5                           lef_spacing,  short runs of routed M4 and M5 on adjacent
                                         24 nm         tracks at the tech LEF's spacing
V2.M3.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2,   grid          the grid's via stacks, M8 straps, their
V7.M8.AUX.2, M8.S.3, M8.S.6, M8.S.7,                   widened segments and fill shapes, the M9
M8.S.8, M8.W.2, M9.S.8                                 straps 500 nm apart, and the M9 pieces
                                                       and margin straps of release 4.1
V5.M6.AUX.2                              vias, grid    every V5 in its via's own M6 pad, since
                                                       the deck's line compares the cut across
                                                       the horizontal M6
ACTIVE.LUP.1                             cuts, 30 um   devices whose taps lie outside the clip
=======================================  ============  ===========================================

M4.S.4 is not listed, so each of its markers is refused. Both fakeram LEFs
draw each signal pin as an M4 square of 24 nm at the macro's edge and the VDD
and VSS stripes on M4 from 48 nm inside it, so a pin within a stripe's height
ends 24 nm from the stripe where the deck asks 40 nm. The tech LEF gives M4
and M5 a spacing of 24 nm at any parallel run length, and the router keeps
it, while the deck marks edges under 25 nm apart that run side by side for
44 nm or less. Such short runs are not fixed in the layout. They stay open for
the next base layers, which need the rule given to the router.

The counts in the grid entries' evidence are those of ``make
drc-grid-alone``, which runs the deck flat over the whole die on a layout of
the grid's own shapes from M2 to M9 (the DEF's special wires and the vias
that the special nets place) and writes its markers by rule. It leaves out
M1 and V1, since the deck's V1 lines do not finish on the rails' cuts. It
fails when the DEF has no special nets, the grid draws no M8 or M9, or the
deck fails, runs out of time or writes no report.

The place cuts suits only a marker that the clip itself makes. A marker that
runs the length of a strap reaches the cut edges of every clip that it
crosses, so the M9.S.8 markers, which are the 500 nm gaps between
neighbouring M9 straps of the grid, are judged on the grid's shapes.

ACTIVE.LUP.1 reaches 30 um, beyond any clip, so the stand-in cannot judge it,
and ``make drc-latchup`` checks it over the whole GDS (Latch-up rule). A
marker that runs the whole width of the die, such as those of M8.S.7, counts
once in every window that it crosses.

The report lists each window as drawn or not drawn by sign-off with its
markers by rule. For every rule it gives the stand-in's markers and those
refused in drawn and in undrawn windows, the places allowed, the markers
judged across a gap, the owners of the shapes at the allowed markers, and the
markers with a routed wire or via inside a macro's shape. In the windows that
draws of the same GDS covered (``drawn.txt`` of ``make drc-undrawn``), it
sets the stand-in's markers by rule beside the stock markers of sign-off's
draws, taken from each draw's marker list and held to its stock marker
figure. ``make drc-standin-drawn`` runs the stand-in on the drawn windows of
``DRC_DRAWN_WINDOWS`` alone. Each refused marker is printed with its window,
rule, box, reason and the shapes and owners on each side of it, and the run
fails. ``refused.txt`` beside the report holds every refused marker, the
distinct sets of shapes at them and the routed nets at them. The run also
fails when a rule of the list is not one of the deck's, when the list, the
layout, the DEF, the deck or the window list is missing or cannot be read,
when a place lies off the grid, when the deck exits with an error or does not
finish, and when a window gives no report or a report without rules.

``make drc-window-lists`` (``scripts/drc_windows.py --check``) holds every
window list of ``flow/drc.mk`` (``DRC_DRAWN_WINDOWS``, ``DRC_FAULT_WINDOWS``,
``DRC_FAULT_PIN_WINDOWS`` and ``DRC_FAULT_TIP_WINDOWS``) to the grid, and runs
before every stand-in target. In run drc-lists-offgrid (run record DRC
stand-in for release 4.1) it printed:

.. code-block:: text

   drc_windows: DRC_DRAWN_WINDOWS: 12 places, all on the 16 x 10 grid
   drc_windows: DRC_FAULT_WINDOWS: 17,5 lies off the 16 x 10 grid

and the stand-in stopped on a window file holding 17,5 with ``17,5 lies off
the 16 x 10 grid``.

``make drc-standin-fault`` plants three kinds of fault and runs the stand-in
on their windows. ``tests/faults/drc_spacing.py`` adds to the GDS an M2 bar
54 nm wide and 200 nm long 10 nm from an M2 wire in 9,0, in the channel
between ``u_lvl_wht`` and ``u_lvl_idtx``, and in 15,3 at the east edge.
``tests/faults/drc_macro_pin.py`` takes the first SRAM pin that lies within a
stripe's height and has a routed M4 wire on it, and adds to the DEF a segment
of that net's M4 that ends 12 nm from the stripe, with its marker over the
macro. ``tests/faults/drc_tip.py`` draws the M4 wire end of one signal net to
20 nm tip to tip from another net's wire end on the adjacent track, in the
first window of ``DRC_FAULT_TIP_WINDOWS`` that sign-off draws and where the
new piece keeps clear of every other M4 shape. The planted DEF is streamed
again with ``scripts/gds_merge.py``. The target fails unless the stand-in
fails on refused markers and ``refused.txt`` holds an M2 marker in each M2
window, an M4 marker at the pin wire's net and the macro, and an M4.S.3 or
M4.S.4 marker with both nets of the tip pair. On the 4.0 layout it printed
(run drc-standin-fault-4.0, run record DRC stand-in for release 4.1):

.. code-block:: text

   drc_tip: window 9,6: M4 wire of net _22720_ (92.157, 60.192; 92.469, 60.216) drawn east to x 92.533 um, 20 nm tip to tip from the wire of net _22655_ (92.553, 60.240; 93.117, 60.264) on the adjacent track
   window 9,0 (not drawn) M2.S.1 at (96.365, 5.300; 96.595, 5.310) um, a rule outside the list; shapes: M2 (96.048, 5.310; 97.362, 5.328) net1142 wire, M2 (96.380, 5.246; 96.580, 5.300) no wire of the DEF
   window 1,0 (not drawn) M4.S.2 at (18.844, 0.048; 18.844, 0.072) um, allowed only at grid or macro LEF shapes; marker side: M4 (18.844, 0.048; 18.880, 0.072) _06797_ wire; across: M4 (2.208, 0.000; 18.832, 0.096) macro u_inbuf0.u_macro
   window 9,6 (drawn) M4.S.3 at (92.533, 60.192; 92.533, 60.216) um, allowed only at grid or macro LEF shapes; marker side: M4 (92.433, 60.192; 92.533, 60.216) _22720_ wire; across: M4 (92.545, 60.240; 92.585, 60.264) _22655_ via VIA34
   drc-standin-fault: caught in 1,0 15,3 9,0 9,6

The deck marks the planted tip pair on the new wire's end alone, and the far
side, the VIA34 pad of ``_22655_`` 12 nm away, is found from the marker's
edge pair. The other refusals of that run were the 4.0 layout's own markers
in the four windows.

A bar of one track's width (18 nm) at the M2 gap gave no marker at all on the
3.1 layout, because the deck's M2.S.1 leaves out every marker that touches an
edge of 36 nm or less, and M2.S.2 every marker that touches a longer one. The
deck therefore does not mark a narrow wire too close along a wire, in
sign-off's draws or in the stand-in, and the M2 plant is wide. The router's
rule check covers such wires on the final DEF (Router's rule check).

The stand-in was also seen to fail on a list with a misspelt rule and on a
list that held M8.S.7 and M8.S.8 to macros and cuts, whose markers at the
die's north and south edges it refused. On all 160 windows of the 4.0 GDS
(run drc-standin-160-4.0, 124 windows drawn by sign-off), with a list that
did not yet hold M4.S.5 and M5.S.5, it judged 261,922 markers and refused
3,906: M4.S.3 126, M4.S.4 80, M4.S.5 2,814 and M5.S.5 886. The 206 M4.S.3 and
M4.S.4 markers form 84 pairs of shapes, each the 160 nm M4 pad of a VDD rail
stack (``VIA45_1_2_114_114``) with a signal net's VIA34 pad (81 pairs) or
router patch (3 pairs) under 40 nm from it on the neighbouring track. In the
drawn windows the stand-in found exactly sign-off's counts of M4.S.5 (2,776)
and M5.S.5 (846), and its 123 refused M4.S.3 markers there were the 123 that
sign-off counts as stock. The run records hold no run of the present list.

Latch-up rule
~~~~~~~~~~~~~

``make drc-latchup`` (``scripts/drc_latchup.py``) copies the two lines of
ACTIVE.LUP.1 and their input layers from the platform's deck at run time and
runs each flat over the whole final GDS, in a process of its own and without
a time-out. The lines mark only a cluster of devices that holds no tie, so
the script also measures, for every device, the distance to the nearest tie
in its own well (the N-well of a PMOS device, the substrate for NMOS), and
reads each marker and each device beyond 30 um at its window, cell and
nearest tap cell. It fails on any marker, on any device beyond 30 um, on a
missing layout, DEF or deck, and when a deck run cannot start, exits with an
error or does not finish. It was seen to fail on a GDS with four tap cells
taken out (``scripts/drc_latchup_plant.py``), whose devices the deck's lines
did not mark but the survey found up to 62.25 um from a tie, and on a clip
without a tap cell (run record Latch-up rule on the release 2.0 layout).

On the 4.0 GDS it was clean, with the two lines running 2,023 and 2,468 s
side by side, each under 1 GB: 0 markers, 68,531 NMOS and 75,247 PMOS
devices, the farthest 12.40 um from a tie in its well, and 2,288 tap cells
(run drc-latchup-4.0-h, run record DRC of release 4.0).

Router's rule check
~~~~~~~~~~~~~~~~~~~

``make route-drc`` (``flow/route_drc.tcl``) reads the final DEF with the
kit's technology, cell and macro LEFs into the layout tool and runs the
router's rule check (``drt::check_drc``) over the whole layout, not only
where the router last worked. Every violation is printed with its type,
layer, box and the nets or cells that it involves. Any violation fails the
target, including one that the base already had, because a stepping ships
the base's masks. The target also fails when the check writes no report,
when a line of the report cannot be read and when the tool stops with an
error. ``make trial-route-drc`` runs the same check on the stepping in
``STEP_BUILD``. ``make signoff`` and ``make release`` run ``route-drc`` with
the other inputs of sign-off, and ``make trial`` runs ``trial-route-drc``.

The check stands in where the kit's deck is blind (Stand-in). A narrow M2 or
M3 wire closer than 18 nm along another breaks no rule of the deck, but it
breaks the minimum spacing of M2 and M3 in the technology LEF (0.018 um),
which the router checks. The check was seen to fail on the close pair of
``check-layout-plants`` (Metal-only stepping), and it found 0 violations on
the final DEF of release 3.1 and of the trial steppings of the 3.0 and 4.0
bases (run records Stepping checks for 4.0 and Trial stepping of release
4.0).

Metal-only stepping
~~~~~~~~~~~~~~~~~~~

A metal-only stepping of this checkout's own layout (``flow/stepping.mk``)
takes a routed build as its base (``STEP_BASE``, by default the build folder)
and works in a folder of its own (``STEP_BUILD``). The base is read only and
is hashed rather than named as a prerequisite, so make never rebuilds it under
a stepping. The stepping is given by two patches that are kept in
``flow/eco/``: the pin moves on the routed database (``STEP_PATCH``,
``trial_4_0.txt``) and the change of the RTL (``STEP_RTL_PATCH``,
``trial_4_0.patch``). The present trial sets the version byte of release
4.0 from 0x40 to 0xCF (``STEP_VERSION``), which flips bits 0 to 3 and 7 by
five pin moves.

=======================  ======================================================================
target                   what it does
=======================  ======================================================================
``stepping-patch``       writes the pin moves for ``STEP_VERSION`` from the base's final DEF
                         with ``scripts/stepping_patch.py``: every load of a changed bit moves
                         to the bit's other tie net
``trial-final``          applies the pin moves to the base's routed database with the
                         metal-only stage (``flow/eco_metal.tcl``)
``trial-compare``        ``scripts/eco_compare.py``: the nets, layers and vias that changed
                         against the base's DEF, and the route of each moved pin
``trial-layers``         ``scripts/gds_layers.py``: the GDS against the base's, layer by layer
``trial-route-drc``      the router's rule check over the stepping's whole final DEF
``trial-layout-plants``  an M1 jog and a close M2 pair planted on the patch's nets, each of
                         which must fail its check
``trial-fanout``         ``make fanout-slack``: every endpoint in the fan-out of the patch's
                         nets, before and after, both modes at SS and FF
``trial-clock-margin``   ``make clock-margin`` on the base and on the stepping, and both
                         margins printed
``trial-rtl``            copies the RTL and the design file into the stepping's folder and
                         applies the RTL patch
``trial-synth``          the reference netlist: the base's synthesized netlist with the
                         patch's pin moves, by ``scripts/stepping_netlist.py``
``trial-floorplan``      the floorplan and scan check on the base's floorplan and placement
``trial-spares``         ``check-spares`` on the stepping with the base's list and the patch
``trial-checks``         every target above but ``stepping-patch``
``trial``                ``trial-checks``, then sign-off on ``signoff/txd_trial.toml`` with
                         the options in ``STEP_SIGNOFF_FLAGS`` (``--record``, ``-j``)
=======================  ======================================================================

The metal-only stage stops when a pin of the patch is not on the net that the
patch expects, when any cell was added, removed, moved, resized or changed in
orientation or placement status, or when the router leaves a marker or an
antenna violation.

The RTL patch changes VERSION in ``rtl/txd_regs.sv`` and the ``+version`` of
every testbench run in ``design.json``, so sign-off's bench and gate-level
runs expect the stepping's ID. ``trial-rtl`` stops when the patch does not
apply or the copy's VERSION is not ``STEP_VERSION``. The reference netlist is
not synthesized from the stepping's RTL, because a new synthesis draws the
cells of every unit anew (run record Trial stepping of release 2.0, Figures
explained), which a metal-only stepping cannot ship. It differs from the
base's synthesis only at the inputs of the moved buffers, and sign-off's RTL
comparison proves it against the stepping's RTL.

The clock pin margin of the stepping is measured because it rests on the hold
margin that only the flow's repair gives the scan inputs (Clock tree chapter,
Repair margins), so a reroute could lose it unseen.
``trial-clock-margin`` prints the figures of base and stepping side by side
and judges neither.

``scripts/eco_compare.py`` gives the cells of each DEF with those added,
removed, of another master and placed otherwise, the pins and supply nets
that differ, and every signal net whose connections or routing differ, with
the metal layers on which wire segments and patches were added or removed,
their length, and the vias added or removed, counted once in each net and
once by place. Nets that the patch names are marked, so that a net the router
moved to make way stands out, and each moved pin's new route is given on M2
and M3. The report judges none of these figures. It fails only when it cannot
read its inputs: a missing file, a DEF without one of its component, pin, net
or supply net sections, a section that holds another number of entries than
it declares, or a patch line that is not four words. It was seen to fail on a
changed DEF cut short within its components.

``scripts/gds_layers.py`` compares the cells below the top shape by shape, the
top's cell instances by name and place, the top's vias by the layers that
they hold, and the top's own shapes layer by layer, with the area added and
removed. It fails when a base layer, a cell or a cell placement differs, or a
metal or via layer outside the allowed list (``STEP_LAYERS``: M2, M3, V1 and
V2) changed. It was seen to fail on a trial layout whose route of a changed
net had removed wire on M6 and M7, outside the list.

M1 is held apart (``STEP_PIN_LAYERS``). A V1 via that lands on a cell pin
carries an M1 pad of 18 by 22 nm, so a stepping that connects a pin adds M1
shapes even where the M1 mask stays the same. The comparison therefore allows
M1 to change only inside a cell pin under a new V1, and checks this in two
ways:

- the M1 pad of every V1 via added or removed lies wholly inside one signal
  pin of a cell that it overlaps, with the pins read from the cell LEFs
  (supply pins do not count);
- M1 drawn flat, with every cell and via, equals the base's, so that M1 of
  the mask does not change at all.

An M1 wire of the top fails as any other layer outside the list does. On
release 3.1 the 29 V1 vias added and 24 removed each had their pad inside a
cell pin, and M1 drawn flat was equal to release 3.0's (run record Stepping
checks for 4.0).

``trial-route-drc`` and ``route-drc`` run the router's own rule check again
over the whole final DEF (Router's rule check).

The stepping's sign-off configuration takes the limits of the 1,200 MHz grade
and judges the change against the base with its frozen check, whose start is
the base's final DEF. The ``layers`` key of its ``[frozen]`` section lists the
layers held, M4 to M9 and V3 to V8, and the section's reason names the layers
that the patch may change. M1 is not in the list. The frozen check holds the
wires, vias and fill on a listed layer, and every new V1 via has its pad on
M1, so the layer comparison holds M1 instead. The configuration's planted
faults damage the stepping's netlist, the base's placement, and the base's
spare list read with the patch.

``trial-layout-plants`` (``check-layout-plants`` for release 3.1) copies the
stepping's final DEF twice with a wire fault on nets of the patch
(``tests/faults/stepping_wires.py``), and each copy must fail its check with
its own line:

==============  ==================================================  ==========================================
plant           fault                                               check and line
==============  ==================================================  ==========================================
``jog``         an M1 wire 0.144 um east from the first V1 of a     ``gds_layers.py`` on the copy's GDS:
                patch net that lands on M1, with a V1 of the same   ``M1 changed outside the cell pins`` and
                kind at its end                                     ``outside every cell pin``
``close-pair``  an M2 wire 18 nm wide on a second patch net, 10 nm  the router's rule check: ``Metal Spacing
                beside the longest M2 wire of the patch, on a side  on M2``
                where no other net's M2 lies within 18 nm
==============  ==================================================  ==========================================

The M2 plant lies off the tracks, so the rule check also marks it as off the
grid. Both plants were caught on release 3.1 and on the trial steppings of
the 3.0 and 4.0 bases. On the 4.0 trial every M2 wire of the patch is 54 nm
long, so its close pair runs 10 nm beside a wire for 54 nm.

Release 3.1 stepping
~~~~~~~~~~~~~~~~~~~~

Release 3.1 is built by ``flow/metal.mk`` in the main build folder, with
release 3.0 as its base in ``build/base-3.0`` (``make base``). Its final
stage is the same metal-only stage, which also stops when any of the layout's
signal pins outside the patch left its net, and writes a copy of the netlist
without the scan outputs for the proof.

========================  ======================================================================
target                    what it does
========================  ======================================================================
``base``                  exports commit ae27601, runs its flow to GDS and checks its final DEF,
                          GDS, netlist, SPEF and synthesis against ``flow/eco/base_3.0.sha256``
``final``                 applies ``flow/eco/release_3_1.txt`` and compares the DEF with the
                          base's (``compare.rpt``, with each changed net's route)
``metal-compare``         the GDS against the base's, layer by layer (M2, M3, V1 and V2 may
                          change, and M1 only inside cell pins under new V1 vias)
``route-drc``             the router's rule check over the whole final DEF
``spares-used``           the spare cells used and left by unit and kind
``reference``             the base's synthesis with the spare cells that the patch reaches, their
                          inputs traced back through the layout's buffers to the nets that
                          synthesis named; it fails on a net that a lone repair inverter drives
``eco-rtl``               release 3.0's RTL with ``flow/eco/release_3_1.patch`` must equal
                          ``rtl/``
``eco-equivalence``       proves the final netlist against ``rtl/``, guided by a new synthesis of
                          the RTL whose flag register's name the proof copy gives the spare flop
                          (``flow/eco/release_3_1.registers``)
``eco-fanout``            the fan-out endpoints of the patch's nets at 833 and 1,000 ps, with the
                          start point of every endpoint that moved by more than 1 ps
``check-eco-plants``      four plants, each of which must fail its check with its own line
``check-layout-plants``   the M1 jog and the close M2 pair of the stepping's layout checks
========================  ======================================================================

The plants of ``check-eco-plants`` are a pin that the patch does not name,
moved in the route's hook (the pin check), the patch with ``net914``, a lone
repair inverter's output, for ``net915`` (the reference netlist), the flag
cleared by the complement of count_clear[4] (equivalence: not equivalent),
and the RTL patch with the version byte of release 3.0 (``eco-rtl``). All four
were caught in run release-3.1-main and in ``make release``.

Machine paths
~~~~~~~~~~~~~

``make check-paths``, part of CI, runs ``scripts/check_paths.py`` on every
file that git tracks. It fails on an absolute path into a machine's own
folders (the variable, temporary and work folders, home folders and the
like, as the script lists them), on an absolute path that names a build
folder outside the repository, and on an install location outside the tool
layer, and it prints each as file and line. Only the tool layer may name
where the kit and tools are installed, and the sign-off command's own helper
folder may be named where its help gives it. Binary files are skipped by
their extension, and a file that is neither binary nor text fails. It was
seen to fail on a file holding a path into the machine's cache folder and on
a run record that held such paths.

SRAM hold
~~~~~~~~~

``make macro-hold`` (``scripts/macro_hold.tcl``) reads the final DEF and SPEF
with the FF cell libraries and the macros' typical-only views, and reports
the worst hold slack at each SRAM's input pins and the worst of all. Every
figure is an estimate, because the macros' hold constraints and
clock-to-output are typical. The run fails when the worst hold slack at any
macro's inputs is under 0 ps, and unless it finds seven macros, a timed hold
path into each and a readable slack. Make fails unless the log gives all seven
and the script's ``pass`` line. It was seen to fail on a DEF with one macro's
clock pin taken off its net and on a missing SPEF, and on its bar with
``make fault-macro-hold`` (Release checks). ``MACRO_HOLD_SDC`` names other
constraints, ``MACRO_HOLD_REPORT`` another report.

Rate-table lookups and clock gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rate-lookup`` is a report, and ``make gate-enables`` a check. On the
final DEF and SPEF at SS, the first gives each rate table's distance from its
lane and the worst setup slack of its lookup paths, and fails only when it
cannot find what it reports on (a table without registers or a lookup
without a timed path). The second gives the setup slack of the enable of each
of the ten root clock gates of the units and rate tables, with that of the D
input of the gate's own enable flop, and of each of the seven SRAM gates,
with the worst path in full. It fails when any of these 27 slacks is under
0 ps, when an enable or enable flop has no timed path, and when it finds other
than ten root and seven SRAM gates, and make fails unless the log gives the 17
gate lines and the script's ``pass`` line. It was seen to fail on a layout
with a root gate renamed (9 of 10 found), and on its bar with ``make
fault-gate-enables`` (Release checks). ``GATE_ENABLES_SDC`` names other
constraints, ``GATE_ENABLES_REPORT`` another report. The setup of an enable
is tightest at the grade's period, so the bin is not run apart. The Floorplan
chapter (Placement guides) and the Clock tree chapter give the figures.

Planted faults
--------------

The own checks, the floorplan check (``scripts/check_floorplan.tcl``, run by
CI), the model check and the read-back of the views are also entered in the
sign-off configurations as planted faults (``[[fault]]`` in
``signoff/txd_1200.toml`` and ``signoff/txd.toml``, which plant the same
eleven), and so is a stale SRAM read for
sign-off's own gatesim. The bin's faults call the own checks as
``make own-checks-bin`` runs them, with ``DESIGN_FILE=design_1000.json`` and
``CHECKS_BUILD=build/txd/checks_1000``, and ``make signoff`` writes the cell
models of that folder before the bin's sign-off. Its floorplan, model and
read-back faults are the grade's, because those checks read the layout and
the grade's views. The sign-off command copies the project and its
build, runs the fault's script in the copy to damage one built file, and then
runs the check's make target there. The fault is caught when the target fails
and prints the phrase in the table below, which the target must not print on
an undamaged copy. The scripts stop with an error when they cannot find what
they are meant to damage, so a renamed instance or pin shows up as a failed
build of the fault and not as a catch.

=========================  ==============================================  ==============================  ========================================
fault                      bad input                                       make target                     phrase
=========================  ==============================================  ==============================  ========================================
``scan_chain_cut``         SI of the first scan flop that follows another  ``check-scan``                  ``scan flops are on no chain``
                           scan flop and has a logic gate on D, moved to
                           its own D net
``valid_without_reset``    D of ``u_output.rec_valid_q`` tied to its own   ``check-reset``                 ``rec_valid unknown in``
                           output
``clock_gate_open``        ENA of ``u_gate_dct.u_icg`` tied to 1           ``check-idle-power``            ``idle_power: FAIL``
``slvt_over_cap``          RVT cells renamed to their SLVT twins, in       ``check-vt``                    ``is over 25%``
                           netlist order, until SLVT is 30% of the cells
``pin_off_edge``           ec_valid moved to the west edge of the placed   ``check-floorplan``             ``off: ec_valid (east)``
                           DEF, at the same height
``spares_misconnected``    in u_dct, a NAND input left open, a flop on     ``check-spares``                ``in the kinds clock_gate, flop, nand,
                           the unit's gated clock, a reset gate off the                                    reset``
                           reset and a clock gate off scan_en
``version_tie_far``        TIELO of version bit 3 moved 30 um west in the  ``check-spares``                ``in the kinds version``
                           final DEF
``sram_read_dropped``      the clock gate of ``u_rec_dct`` enabled by the  ``check-sram-reads``            ``unknown output beats``
                           macro's write enable, in the final netlist
``sram_read_gatesim``      the same in the synthesized netlist             sign-off's gatesim check        the check fails
``model_arc_dropped``      setup arc of ``in_desc[66]`` removed from the   ``model-check``                 ``differ from flat timing``
                           SS functional model
``spef_net_dropped``       the parasitics of one net removed from the      ``build/txd/views/check.rpt``   ``unannotated driver on a loaded net``
                           views' SPEF, read back by ``make views``
=========================  ==============================================  ==============================  ========================================

``pin_off_edge`` damages the placed DEF, the two before it the netlists, and
the last two a model and the SPEF of the views. ``check-floorplan`` depends on
the placed DEF, and make would place the design again in the copy, or
synthesize it again, whenever a source of those stages differs from the one
that was built, which would also overwrite the damage. That fault therefore
runs ``make -o build/txd/place/txd.def check-floorplan``, and the read-back
fault keeps the final and ECO layouts in the same way. The clock gate fault is
planted only with ``--release``, because the idle power check simulates and
analyses two runs.

The idle power script prints the same ``FAIL`` phrase for a failed testbench
run or an incomplete report as for a ratio over the limit, and names the
ratio only in the last case, so the phrase alone does not show the cause.

The whole sign-off of the 1,200 MHz grade in run release-3.0-main planted
the ten faults that are not held back for ``--release`` and caught each of
them, in 938 s. The checks printed:

=========================  ==========================================================
fault                      what the check printed in run release-3.0-main
=========================  ==========================================================
``scan_chain_cut``         chain 4 passes through a NAND2x1 after 316 flops, 518 of
                           6721 scan flops are on no chain, and no delay repeats the
                           input of chain 4
``valid_without_reset``    rec_valid unknown in 197 of the 200 cycles after release,
                           from cycle 3
``slvt_over_cap``          SLVT 30.0% is over 25% (9,207 RVT cells swapped, 11,814
                           of 39,379 SLVT)
``pin_off_edge``           1 of 46 checks failed, ec_valid (east) off its edge
``spares_misconnected``    8 faults: the four spares and the counts of u_dct's nand,
                           flop, reset and clock gate spares
``version_tie_far``        the TIELO of bit 3 30.29 um from its buffer's input, over
                           0.36 um, 1 fault in the kind version
``sram_read_dropped``      unknown reconstruction beats from 405.3 ns (cycle 486) in
                           the workload run, and u_rec_dct never read
``sram_read_gatesim``      the gate-level workload run failed from its first seed on
                           a wrong reconstruction word in cycle 486
``model_arc_dropped``      2 port checks differ from flat timing (in_desc[66] of both
                           copies)
``spef_net_dropped``       480 unannotated drivers, 1 of them on a loaded net (QN of
                           ``u_output.beat_tag[0][0]``, 3 loads)
=========================  ==========================================================

``clock_gate_open`` is planted by the release bars alone (``make release``,
for the grade in its run of the release bars and for the bin in its whole
sign-off), which this run did not include.
