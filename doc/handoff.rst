Hand-off views
==============

The block is handed to chip integration as one hard macro, ``txd``, placed
twice on the chip. ``make views`` writes its views from the final stage of the
layout flow into ``build/txd/views/`` and reads each of them back. The text
views by which releases are compared are also kept in ``views/`` at the top of
the repository. The scripts are ``flow/views.mk`` and the ``flow/views_*``
files.

The views of release 4.1 are written from its metal-only stepping, whose
final stage is the changed routed database. Its abstract equals release
4.0's, because the supply metal that 4.1 adds lies inside the blockage and
the pins are unchanged, and its timing models, constraints with resolved port
budgets, power report and scan description were written again. Figures in
this chapter that name run release-4.0-main are of the 4.0 layout; the
checks of the 4.1 views (sign-off's rebuilt check and ``make model-check``)
are recorded in the run record Release 4.1.

Views
-----

========================  ======================================================  ==========================================
file                      contents                                                made from
========================  ======================================================  ==========================================
``txd.gds``               layout with the kit's cell layouts; the SRAMs are       final DEF, by ``scripts/gds_merge.py``
                          empty cells of their LEF size, because the kit ships
                          no layout for the fakeram macros
``txd.lef``               abstract: size, signal pins, VDD and VSS on the M9      final database, ``write_abstract_lef``,
                          straps, and every layer that the block uses blocked     openings cut by ``flow/views_abstract.tcl``
                          over its whole area, with an opening around each
                          signal pin
``txd_ss.lib``            timing model at SS (0.63 V, 100 C), functional mode     final database and SPEF, ``write_timing_model``
                          at clk 833 ps
``txd_ff.lib``            timing model at FF (0.77 V, 0 C), functional mode       final database and SPEF, ``write_timing_model``
                          at clk 833 ps
``txd_shift_ss.lib``      timing model at SS, scan shift mode                     final database and SPEF, ``write_timing_model``
``txd_shift_ff.lib``      timing model at FF, scan shift mode                     final database and SPEF, ``write_timing_model``
``txd.v``                 netlist without filler and tap cells                    final stage
``txd.spef``              extracted parasitics, one set for all corners           final stage, the kit's extraction rules
``txd_func.sdc``          functional constraints, port budgets resolved           ``constraints/txd_func.sdc`` on the final
                                                                                  layout, ``write_sdc``
``txd_func_1000.sdc``     functional constraints of the 1,000 MHz bin, port       ``constraints/txd_func.sdc`` with clk at
                          budgets resolved                                        1000 ps, likewise
``txd_shift.sdc``         scan shift constraints, port budgets resolved           ``constraints/txd_shift.sdc`` likewise
``vt.rpt``                cells by threshold, in all and by unit, and             leakage recovery stage
                          standard-cell leakage at TT, before and after
                          leakage recovery
``check.rpt``             the read-back checks below                              ``flow/views_check.tcl``, ``flow/views_gds.py``
========================  ======================================================  ==========================================

The abstract measures 159.84 x 100 um and has 403 signal pins, on M4 and
M5 at the edges that the plan assigns. Because every metal layer (M1 to M9) is
blocked over the macro, the top routes no wire across it and joins its supply
on the M9 straps only. The blockage of each pin's layer is cut back by the
layer's spacing around the pin, so that the top can reach it along its own
track from the edge. The clock pins are USE CLOCK, and no shape lies outside
the outline.

Timing models
-------------

Each model is written by the layout tool in a session that has only its own
corner loaded. With two corners in one session, the FF model takes the SS
clock-to-output delays, which would hide hold misses at the top. The
constraints for a model are those of its mode without the ``set_driving_cell``
lines (``txd_func_model.sdc`` and ``txd_shift_model.sdc`` in the same folder).
With the driving cell in place, its delay would be counted into every arc of
the model and again by the real driver at the top.

The clocks are propagated through the built trees, so the insertion delay of
``clk`` and ``axi_clk`` is given as their clock tree path delays. The setup
and hold arcs carry the block's own 5% derates and the 10% derate on the
SRAMs, while the clock-to-output arcs are at nominal delay (Timing models
against flat timing). Arcs through an SRAM rest on its typical-only view, so
they are estimates. The models contain timing and pin capacitance only, no
power.

The clock tree path arcs carry no derate. At zero transition they equal the
earliest and latest arrival, without derates and from an ideal edge, at the
registers and SRAMs of each clock, and ``flow/views_timing.tcl`` stops if they
differ by more than 0.006 ps. The script adds to each clock pin a comment
with its load, the wire part of it and the arrival range, and the attributes
``register_insertion_mean`` and, on ``clk``, ``macro_insertion_min``,
``macro_insertion_mean`` and ``macro_insertion_max`` for the SRAM clock pins,
which no Liberty arc type can carry. It stops if the pin capacitance of the
model differs by more than 0.001 fF from the wire and first stage in the
parasitics. The Integration notes give the figures.

The shift models are written from the shift constraints, with scan_en and
scan_mode held at 1 and both clocks at 100 MHz. In them every scan input has
setup and hold arcs and every scan output has clock-to-output arcs, related to
the clock of the flop at that end of its chain. Chain 0 holds the axi_clk
flops, so scan_in[0] and scan_out[0] are related to ``axi_clk`` and the other
seven chains to ``clk``. With these models the chip can time shift through
both instances, including hold from one instance's scan_out into the next
one's scan_in at FF. The functional models give scan_out no arc, because
scan_mode low holds it at 0.

===========================  ==========  ==========  ============================================
arc kind                     functional  scan shift  note
===========================  ==========  ==========  ============================================
clock to output              308         324         a late and an early group for each output
                                                     that switches in the mode, 153 in the
                                                     functional mode and 161 in shift, and
                                                     a second pair on in_ready
setup                        234         234
hold                         232         232
clock tree path, min / max   2 / 2       2 / 2       one each for clk and axi_clk
minimum period and width     2 / 2       2 / 2
===========================  ==========  ==========  ============================================

In the functional models fourteen pins have no arc: scan_en, scan_mode, the
eight scan_out pins and the low two bits of axi_awaddr and axi_araddr. In the
shift models six pins have none, scan_en, scan_mode and the same four address
bits. scan_en and scan_mode are held constant in each mode. The address bits
are ignored, since the registers sit at word addresses. No combinational path
crosses the block, so every output is timed from a clock edge. in_ready has
arcs from both clocks, because RUN and a held rate-table write in the register
file act on it in the same cycle (Interface chapter). The figures are those of
run release-4.0-main.

Constraints
-----------

The source constraints take each port budget from the mean clock arrival at
the registers, through procedures of the sign-off command that they load. The
written files name the chosen register clock pin as ``-reference_pin``, so they
load nothing and apply to ``txd.v`` as it stands. They name internal pins and
are meant for timing the block itself, not for a top that uses the models.
They contain no absolute path. Their second line lists the Liberty files of the
session by file name.

The 1,000 MHz bin
-----------------

The bin is the same layout with clk at 1000 ps and axi_clk at 2000 ps, as its
sign-off configuration (``signoff/txd.toml``, ``design_1000.json``) times it.
It has functional constraints of its own and shares the other views with the
grade.

==============================  =========================  ==============================================
view                            bin                        reason
==============================  =========================  ==============================================
``txd.gds``, ``txd.lef``,       shared                     one layout, and the bin changes no cell or
``txd.v``, ``txd.spef``                                    wire
``txd_ss.lib``, ``txd_ff.lib``  shared                     every arc is a delay or constraint of the
                                                           layout at the corner, timed from the clock
                                                           pins, and none depends on the period; the
                                                           minimum periods of the models (clk 792.3 ps,
                                                           axi_clk 885.3 ps at SS) are the block's own
                                                           and lie under both grades
``txd_shift_ss.lib``,           shared                     shift runs both clocks at 100 MHz in either
``txd_shift_ff.lib``,                                      part
``txd_shift.sdc``
``txd_func.sdc``                ``txd_func_1000.sdc``      the clocks and the bounds on the two reset
                                                           paths follow the period, while the port
                                                           budgets are the same picoseconds in both
``vt.rpt``, ``txd_scan.def``,   shared                     cells and chains of the layout
``txd_scan.txt``
``txd_power.rpt``               the grade's only           the report is taken at 833 ps, and the bin's
                                                           idle and sustained power are the figures of
                                                           its own idle power check (``make
                                                           own-checks-bin``)
==============================  =========================  ==============================================

``make views`` writes ``txd_func_1000.sdc`` with ``flow/views_sdc.tcl`` from
the same source constraints, which take the period from ``VIEW_CLK_PERIOD``,
and stops unless clk has a period of 1000 ps in the written file.

Committed views
---------------

``views/`` holds twelve views: the abstract (``txd.lef``), the four timing
models (``txd_ss.lib``, ``txd_ff.lib``, ``txd_shift_ss.lib``,
``txd_shift_ff.lib``), the three written SDCs (``txd_func.sdc``,
``txd_func_1000.sdc``, ``txd_shift.sdc``), the Vt report (``vt.rpt``), the
power report (``txd_power.rpt``) and the scan description (``txd_scan.def``,
``txd_scan.txt``). ``make views-commit`` runs ``make views`` and, once every
read-back check has passed, copies these files from ``build/txd/views/``. Each
of them begins with a comment in its own syntax that names the make target and
the script that generated it. In the files of the layout tool this line
replaces the tool's own first line, which names the tool and its version, so a
view holds no date, host, path or tool version. ``make views-commit`` stops if
a view does not begin with such a line. The sign-off command's rebuilt check
compares every committed view with the one just built (``[[rebuilt]]`` in both
sign-off configurations, ``txd_func_1000.sdc`` in the bin's), and ``make
signoff`` builds the views before it runs the command. The GDS, the netlist and
the SPEF are not committed.

A view is added to the committed set through ``COMMITTED_VIEWS`` in
``flow/views.mk``. It needs a rule that writes its first line in the same way,
and a ``[[rebuilt]]`` entry of its own.

The GDS view is a copy of the final GDS, and the merge
(``scripts/gds_merge.py``) writes no time stamps into its library and
structure headers, so one DEF always gives the same file.

Read-back checks
----------------

``make views`` fails if any of these fails. Each check on the netlist runs in
six sessions: the functional mode at SS, and the shift mode at SS and at FF
with that corner's shift model, each once in OpenROAD (``openroad``) and once
in the layout tool. OpenROAD alone reads back the abstract and the functional
models. The figures are those of run release-4.0-main.

========================  ===========================================================  ==========================
view                      check                                                        result
========================  ===========================================================  ==========================
``txd.gds``               KLayout reads it, one top cell ``txd``, no shape outside     pass, 322 cells, 44 layers
                          the abstract's size
``txd.lef``               size equals the final DEF's die, signal pins equal the       pass, 403 pins
                          netlist's ports in name and direction, VDD and VSS present
``txd.lef``               no shape outside the outline, no signal pin under a          pass, 0 of 1,232 shapes
                          blockage of its layer or away from the edge, clock ports     outside, 0 pins covered,
                          USE CLOCK                                                    clk and axi_clk CLOCK
``txd_ss.lib``,           pins equal the netlist's ports in name and direction,        pass, 782 arcs each
``txd_ff.lib``            setup, hold and clock-to-output arcs present
``txd_shift_ss.lib``,     the same, and on every scan_in setup and hold arcs, on       pass, 798 arcs each,
``txd_shift_ff.lib``      every scan_out clock-to-output arcs, from the clock that     scan_in[0] and scan_out[0]
                          times that port on the netlist at 100 MHz                    on axi_clk, the others on
                                                                                       clk
``txd.v``                 links against the kit's libraries of the corner and the      pass, 39,730 instances
                          SRAM views
``txd.spef``              every driver without parasitics is on a net without a        pass, 474 unannotated, none
                          load, and none is partly annotated                           loaded
``txd.spef``,             on ``txd.v`` at SS: every register clock pin reached by a    pass, 6,735 clocked,
``txd_func.sdc``          clock edge that triggers it, setup and hold WNS within       +37.3 ps and +30.9 ps
                          0.5 ps of the layout's own with the source SDC, the same     against +37.3 ps and
                          unconstrained endpoints and unannotated drivers, both        +30.9 ps
                          slacks met
``txd_shift.sdc``         the same in shift mode at SS, and at FF without the          pass, SS +745.1 ps and
                          comparison of slack                                          +30.9 ps, FF +855.3 ps and
                                                                                       +12.5 ps
========================  ===========================================================  ==========================

Both readers check the clocks, the parasitics and the constraints as the table
gives, but only the layout tool's worst slacks at SS are held to the layout's,
whose figures are taken at SS. OpenROAD's (+39.3 ps setup and +30.9 ps hold
in the functional mode at SS) must only be met, because OpenSTA in
``openroad`` times an output delay from the late clock arrival at its
reference pin, where the layout tool takes the early one.

The kit's clock gate (ICGx2 in this block) has an unconditional arc from CLK
to GCLK, which carries the rising edge, and a falling arc under the condition
(ENA) + (!ENA * SE). In the shift mode scan_en holds that condition at 1, and
OpenSTA then disables the unconditional arc and passes only the falling edge,
so every register behind a clock gate would have no rising clock and go
untimed. The OpenROAD sessions therefore read run-time copies of the kit's
sequential Liberty files without that condition, which the check writes to
``build/txd/views/open_libs/``. The sign-off command's own timing reaches
these registers in shift. Every session fails on a register clock pin that
no clock reaches in the sense that triggers it. The shift mode at FF in
OpenROAD gave, in run release-4.0-main:

.. code-block:: text

   views: OpenSTA reads 3 libraries from copies, 30 clock gate arcs without the condition ENA + SE
   views: txd_shift.sdc at FF: 6735 register clock pins, 0 without a clock
   views: txd_shift.sdc and txd.spef on txd.v at FF: setup_wns_ps 855.4, layout at SS 745.1, not compared
   views: txd_shift.sdc and txd.spef on txd.v at FF: hold_wns_ps 12.5, layout at SS 30.9, not compared
   views: txd_shift.sdc: setup and hold met at FF
   views: shift checks at FF by the open reader passed

Note that the sign-off command and the layout tool also read an output budget
given with ``-reference_pin`` differently. At SS in the functional mode the
sign-off command of run release-4.0-main gives +59.5 ps on its worst output
path, from ``u_output.rec_data[20]`` to rec_data[20]. The layout tool's
read-back gives +37.3 ps as the worst setup slack of the whole block and names
no path, so its slack on this path cannot be read from the views' logs. Both
readings are met.

The 474 drivers without parasitics are 432 open outputs of the spare gates and
spare clock gates (Floorplan chapter, Spare cells), 34 unused outputs of full
adders (28 CON and 6 SN of FAx1) and the 8 version tie cells that their bits
do not use, counted on the final netlist of run release-4.0-main. In the final
DEF each of these outputs is on no net, or on a net of that pin alone without
wire, so extraction writes no ``*D_NET`` for it. Every net of the final DEF
that connects two or more pins has a ``*D_NET`` in ``txd.spef``. The read-back
was seen to fail on a copy of an earlier ``txd.spef`` without the ``*D_NET``
of one loaded net (the sum output of a full adder to an AO32 input), also with
the layout's unannotated count raised to match, and on the planted fault
``spef_net_dropped`` (Own sign-off checks chapter, Planted faults).

Not checked by ``make views``: the models against flat timing of a top, the
GDS against the DRC and LVS decks (sign-off runs both on the final GDS), and
antenna data in the abstract, which ASAP7 does not define.

Power report
------------

``txd_power.rpt`` gives the power of the routed block at TT (0.70 V, 25 C)
in two windows of the testbench, split into the SRAMs, the clock network, the
registers and the other logic. It is written by ``scripts/power_report.py``
from the final netlist, DEF and SPEF, and it shares the simulation of the idle
power check (``scripts/power_runs.py``), so both use the same windows and
activity.

The workload run and the idle run of the testbench are simulated on the routed
netlist in four states with zero cell delays, and every net of the block is
dumped over the window that the run prints. The layout tool then reads the
final DEF with the kit's TT libraries of the thresholds in the netlist, the
SRAM Liberty, the functional constraints and the final SPEF, takes the
activity of every pin from the dump and reports the power of each cell.

=========  ==============  =================  ==============================================
window     plusarg         time, clk cycles   stimulus
=========  ==============  =================  ==============================================
sustained  +test=workload  562.5 to 1836.9    blocks from ``tests/cases/workload.hex``, one
                           ns, 1,530 cycles   every 8 cycles over the 12 contexts, rate
                                              tables from ``tests/cases/tables.hex``
idle       +test=idle      385.7 to 1219.7    no block, rate tables as above
                           ns, 1,001 cycles
=========  ==============  =================  ==============================================

Every run takes the version byte and the clock period of the design file
(``+version=40``, clk at 0.833 ns), and the windows are those of run
release-4.0-main. The SRAMs are the seven macros. Each is counted from its
Liberty: the energy of every toggle of its pins in the dump, and its leakage,
with the switching power of its output nets from the layout tool. The layout
tool's own figure for each SRAM agrees with this count on the pins that it
charges, but it charges nothing at the address and data pins, which the
Liberty gives 0.013 pJ a toggle (1.238 mW in the sustained window, included
here). The clock network contains every cell whose output is a clock, which
are the 265 clock tree buffers (with the two input buffers and the two delay
cells on axi_clk) and the 17 clock gates in use. The 12 spare clock gates drive no load
and count with the registers, as in the layout tool's own groups. Its
switching power is that of the clock nets, whose load includes the clock pins
of registers and SRAMs, while the internal power at a register's clock pin
counts under registers. The wire from each clock pin of the block to its first
buffer is driven from outside and is not counted, and neither are glitches.
The report fails unless the parts add up to the layout tool's own power
groups.

The report gives the power of each part in both windows, both ratios of idle
to sustained power, and the toggles of each SRAM clock pin in each window. Its
figures for the present release are given in the Integration notes (Power).
The SRAM figures rest on the typical-only fakeram Liberty and are estimates.
That Liberty charges 2.69 pJ for each cycle at the clock pin whether or not
the SRAM is read or written, so an SRAM clock pin that does not toggle in the
idle window leaves that SRAM its leakage alone.

The report also quotes sign-off's own figure, power_mw, from the sign-off
report of the same layout, and fails if that report is missing, lacks the
figure or names another DEF (Make targets). The two figures differ in method,
not in the layout. Sign-off adds the 3.6 mW of ``power.macro_mw`` to each of
the seven SRAMs, 25.2 mW in all, and averages over the whole workload run of
2,040.4 ns, with reset, the rate table set-up, the first blocks and the drain.
Its activity comes from a two-state simulation of its own and its parasitics
from its own extraction at TT, where this report reads a four-state dump of
the steady window and the SPEF of the final stage. Sign-off splits its figure
into ``macro_power_mw``, ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``, which match the parts of this report.

Scan description
----------------

``txd_scan.def`` holds the eight chains as a DEF SCANCHAINS section, which ATPG
reads, and ``txd_scan.txt`` summarizes them. ``scripts/scan_description.py``
traces each chain in the final netlist back from scan_out[k] with the tracing
of the scan shift check. Every chain starts at the pin scan_in[k] and stops at
scan_out[k], and lists its flops in shift order with the pins used (IN SI, OUT
QN) under the component names of the final DEF. A comment on each flop line
names its clock, the clock gate in front of it (or root) and the polarity of
the bit it holds against the bit shifted in. The partition of each chain is its
clock and edge (clk_rise, axi_clk_rise).

The summary also gives the scan modes, each clock gate with its clock, what
opens it in capture and its test enable, and the flops on no chain. The
script fails unless every SE pin and the test enable of every clock gate
come from scan_en through buffers, every scan flop, the spare flops included,
is on exactly one chain, every chained flop is a component of the final DEF,
and the length and polarity of each chain equal those that the scan shift
simulation measured with walking bits on the same netlist. It also reports
that scan_mode reaches only the eight AND gates in front of scan_out. Every
flop is an SDFH with output QN only, and some links also pass through
inverters, because timing repair rebuffered nets that the chains share with
the logic, so the polarity of a flop follows from the DEF and not from its
place. The modes and the chains of the present release are given in the
Integration notes (Scan).

No make rule reads the SCANCHAINS section back into a layout tool, and no run
record holds such a read-back.

Make targets
------------

The rules are in ``flow/views_reports.mk`` and are collected in
``VIEW_REPORTS``. ``SIGNOFF_REPORT`` names the sign-off report that the power
report quotes. By default it is ``build/signoff/power/report.json``, which
the rule writes by running sign-off's power check of the 1,200 MHz grade
alone on the final layout.

===============================  =========================================
target                           made from
===============================  =========================================
``$(VIEWS)/txd_power.rpt``       final netlist, DEF and SPEF, testbench,
                                 sign-off report
``$(REPORTS)/scan/shift.txt``    final netlist, scan shift simulation
``$(VIEWS)/txd_scan.def``,       final netlist and DEF, ``shift.txt``
``$(VIEWS)/txd_scan.txt``
===============================  =========================================

Both reports are committed views, so sign-off's rebuilt check holds them to
each build. Each script was seen to fail, with exit status 1 and no report
written, on these inputs.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
sign-off report with another DEF hash          the sign-off report is of another layout
sign-off report without power_mw               the sign-off report has no power_mw
no sign-off report                             sign-off report or configuration unreadable
load window named steady_stop_ns               sustained run printed no window
register line of the split made unreadable     unreadable line in the split
register power of the split changed            the parts register give 1.0024 mW, the
                                               group Sequential 0.1886 mW
chain 3 cut, SI of its 401st flop tied to 0    chain 3 does not trace, ends at the constant
                                               after 427 flops
shift result of chain 5 edited to 826          chain 5, 827 flops in the trace, 826 measured
shift result without its verdict               the scan shift simulation did not pass
=============================================  ===============================================

Timing models against flat timing
---------------------------------

``make model-check`` places two copies of the block, ``u_a`` and ``u_b``, on
a small top and times every path between the copies and the top twice in
each mode and corner: once with the timing models and once flat, with each
copy's netlist and parasitics. It fails when a model differs from flat timing
at any port by more than the bounds below. The scripts are in
``tests/model_check/`` and the results go to ``build/txd/model_check/``,
with the comparison in ``model_check.rpt``.

The top, ``txd_pair``, is written by ``tests/model_check/make_top.py`` from
the port list of ``txd.v`` and is not kept in the repository. A register
(DFFHQNx1, RVT) launches into every input of each copy and another captures
every output. The eight scan_out pins of ``u_a`` drive the scan_in pins of
``u_b`` directly, as the chip's scan chains do, so those 16 pins have no top
register. scan_en and scan_mode come from top ports.

Clocks
~~~~~~

One divider makes both clocks from a source at half the clk period (2.4 GHz at
833 ps): clk is the source halved,
and axi_clk rises with every other rise of clk, as the integration notes
require. While scan_mode is high, a gate passes the 100 MHz test clock to both
instead. Each clock pin of each copy has a BUFx12f driver of its own. The top
registers hang on a tree of their own behind seven buffers, so that they are
clocked at about the block's insertion delay.

The top constraints (``txd_pair_func.sdc``, ``txd_pair_shift.sdc``) follow the
block's: 30 ps of setup and 8 ps of hold uncertainty, 5% derates, scan_en and
scan_mode held at 0 in func and at 1 in shift by case analysis, and no hold
check from the registers that drive rst_n and axi_rst_n. The 10 ps of skew
that the integration notes allow between the clk and axi_clk pins of a copy is
added to the uncertainty of every path between the two clocks (40 ps setup, 18
ps hold), as in the block's own constraints. The clk pin loads its driver
more than the axi_clk pin, so the top's drivers bring each copy's clk pin a
few picoseconds later than its axi_clk pin, and the flat runs time the paths
inside the copies with that skew and the allowance on top of it.

Method
~~~~~~

Each run is a session of the layout tool with one corner's libraries alone
and four threads. The model run reads ``txd_<corner>.lib`` (func) or
``txd_shift_<corner>.lib`` (shift). The flat run reads ``txd.v``, the kit's
cell libraries of the flow's thresholds and the SRAM views, which are typical
only as in the block's flow, and ``txd.spef`` once for each copy
(``read_spef -path``).

The timer joins no top pin to the port wire of a copy, so every port wire
loses its resistance. On the layout where the check was set up, each copy's
clock then reached its registers 2.5 ps early at SS and the spread of model
against flat slack widened to -5.9 to +3.8 ps. The check therefore
writes the 794 wires that cross the boundary again as top nets, each from its
top pin through the block's own port wire (``txd_pair.spef`` in the results),
and reads them after the copies' parasitics.

The model instance takes the top's 5% cell derate like any other cell. The
model's clock-to-output and clock tree path arcs are written at nominal delay,
while its setup and hold arcs already contain the block's 5%. When the check
was set up, the model kept out of the derate gave outputs 17 to 29 ps
optimistic at SS. Chip timing must therefore derate the model too, with the
block's 5%.

The slack of a port is the worst setup and hold slack at the top pin that
only that port's paths pass: the output of the launching register for an
input, the data pin of the capturing register for an output, and the scan_out
pin of ``u_a`` for a scan link. The check fails on any of these:

- a port that has a slack in one run and none in the other (a missing arc)
- a model slack more than 2 ps above the flat slack (optimistic)
- a model slack more than 5 ps below the flat slack (pessimistic)
- a session that fails, a missing model, or a line of the results that
  cannot be read

On a failing port it prints a ``MISMATCH`` line and ends with
``model-check: FAIL, N port checks differ from flat timing``.

Bounds
~~~~~~

The bounds were set from the spread of model against flat slack measured on
the layout where the check was set up.

Three things that the model cannot represent account for the spread.

- The model gives each pin its port wire as one capacitance. The top's driver
  then sees the whole wire instead of the load behind its resistance. With
  the buffer beside each clock pin this wire is short, but the clock pin can
  still come a little later in the model run than in flat timing. A later
  clock pin makes the clk registers launch and capture later in the model
  run, so the clk outputs come out pessimistic for setup and optimistic for
  hold, and the clk inputs the other way round. The output tables also take the external load at the pin
  instead of at the far end of the wire.
- The operating points fall between table points, in the first cells of
  tables whose delay is not linear in the clock slew.
- On the layout where the check was set up, the model writer gave ec_ready,
  for a falling input, a hold arc 2.9 ps above the timer's own worst path on
  the same netlist, parasitics and constraints, with or without derates.
  Writing the model again from the netlist gave the same table, and its
  rising arc agreed within 0.01 ps. The cause lies in the model writer and
  was not found.

The derates add nothing here. A model arc takes the top's 5% as a whole,
and flat timing takes 5% on each cell and wire, but 10% on an SRAM. No
boundary path passes an SRAM. A port fed from an SRAM without a register
would lie 5% of the SRAM's delay off.

The bounds follow from these causes. Optimism hides a miss at the top, and
only the lumped wire and the interpolation can make a model optimistic. When
the bounds were set the optimism was seen to 0.8 ps, and the bound of 2 ps is
about twice that and a quarter of the hold uncertainty. Pessimism costs
margin but hides nothing. The bound of 5 ps was the sum of the two
pessimistic causes at SS then, 3.6 ps on ec_ready and 1.4 ps on the outputs.
A dropped arc or an arc moved by tens of picoseconds lies far outside both
bounds.

Damaged models
~~~~~~~~~~~~~~

``tests/model_check/drop_arc.tcl`` writes a damaged copy of a model, and
``make model-check MODEL_LIB_func_ss=FILE`` runs the check with it in place of
the SS functional model (``MODEL_LIB_func_ff``, ``MODEL_LIB_shift_ss`` and
``MODEL_LIB_shift_ff`` likewise).

::

    tclsh tests/model_check/drop_arc.tcl drop 'in_desc[66]' MODEL.lib DAMAGED.lib
    tclsh tests/model_check/drop_arc.tcl shift 'rec_data[3]' MODEL.lib DAMAGED.lib 30

The first removes the setup arc of one input. The check then printed
``MISMATCH func ss u_a/in_desc[66] setup: timed in the flat run, missing from
the model run`` (and the same for ``u_b``). The second moves both
clock-to-output arcs of one output by 30 ps. The check then printed
``pessimistic by 32.69 ps`` for setup and ``optimistic by 28.96 ps`` for hold
on rec_data[3] of both copies. Both runs ended with ``port checks differ from
flat timing`` and exit status 2 from make. The whole sign-off of the 1,200 MHz
grade plants the first of these faults (``model_arc_dropped``). In run
release-4.0-main the check failed on it with ``differ from flat timing``.

Not checked: the minimum period and pulse width arcs, the pin limits of the
models, and power, which the models do not contain.
