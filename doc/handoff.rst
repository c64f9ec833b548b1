Hand-off views
==============

The block is handed to chip integration as one hard macro, ``txd``, placed
twice on the chip. ``make views`` writes its views from the final stage of the
layout flow into ``build/txd/views/`` and reads each of them back. The text
views by which releases are compared are also kept in ``views/`` at the top of
the repository. The scripts are ``flow/views.mk`` and the ``flow/views_*``
files.

Views
-----

========================  ======================================================  ==========================================
file                      contents                                                made from
========================  ======================================================  ==========================================
``txd.gds``               layout with the kit's cell layouts; the SRAMs are       final DEF, by ``scripts/gds_merge.py``
                          empty cells of their LEF size, because the kit ships
                          no layout for the fakeram macros
``txd.lef``               abstract: size, signal pins, VDD and VSS on the M9      final database, ``write_abstract_lef``
                          straps, and every layer that the block uses blocked
                          over its whole area
``txd_ss.lib``            timing model at SS (0.63 V, 100 C), functional mode     final database and SPEF, ``write_timing_model``
``txd_ff.lib``            timing model at FF (0.77 V, 0 C), functional mode       final database and SPEF, ``write_timing_model``
``txd_shift_ss.lib``      timing model at SS, scan shift mode                     final database and SPEF, ``write_timing_model``
``txd_shift_ff.lib``      timing model at FF, scan shift mode                     final database and SPEF, ``write_timing_model``
``txd.v``                 netlist without filler and tap cells                    final stage
``txd.spef``              extracted parasitics, one set for all corners           final stage, the kit's extraction rules
``txd_func.sdc``          functional constraints, port budgets resolved           ``constraints/txd_func.sdc`` on the final
                                                                                  layout, ``write_sdc``
``txd_shift.sdc``         scan shift constraints, port budgets resolved           ``constraints/txd_shift.sdc`` likewise
``vt.rpt``                cells by threshold and standard-cell leakage at TT,     leakage recovery stage
                          before and after leakage recovery
``check.rpt``             the read-back checks below                              ``flow/views_check.tcl``, ``flow/views_gds.py``
========================  ======================================================  ==========================================

The abstract measures 174.906 x 109.350 um and has 403 signal pins, on M4 and
M5 at the edges that the plan assigns. Because every metal layer (M1 to M9) is
blocked over the macro, the top routes no wire across it and joins its supply
on the M9 straps only.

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
``clk`` and ``axi_clk`` is given as their clock tree path delays. The arcs
carry the block's own 5% derates and the 10% derate on the SRAMs, and arcs
through an SRAM rest on its typical-only view, so they are estimates. The
models contain timing and pin capacitance only, no power.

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
the release 1.0 layout (run release-main, runs/release_1.0.rst, Hand-off
views).

Constraints
-----------

The source constraints take each port budget from the mean clock arrival at
the registers, through procedures of the sign-off command that they load. The
written files name the chosen register clock pin as ``-reference_pin``, so they
load nothing and apply to ``txd.v`` as it stands. They name internal pins and
are meant for timing the block itself, not for a top that uses the models.
They contain no absolute path. Their second line lists the Liberty files of the
session by file name.

Committed views
---------------

``views/`` holds eleven views: the abstract (``txd.lef``), the four timing
models (``txd_ss.lib``, ``txd_ff.lib``, ``txd_shift_ss.lib``,
``txd_shift_ff.lib``), both written SDCs (``txd_func.sdc``,
``txd_shift.sdc``), the Vt report (``vt.rpt``), the power report
(``txd_power.rpt``) and the scan description (``txd_scan.def``,
``txd_scan.txt``). ``make views-commit`` runs ``make views`` and, once every
read-back check has passed, copies these files from ``build/txd/views/``. Each
of them begins with a comment in its own syntax that names the make target
and the script that generated it. In the files of the layout tool this line
replaces the tool's own first line, which names the tool and its version, so a
view holds no date, host, path or tool version. ``make views-commit`` stops if
a view does not begin with such a line. The sign-off command's rebuilt check
compares every committed view with the one just built (``[[rebuilt]]`` in
``signoff/txd.toml``), and ``make signoff`` builds the views before it runs
the command. The GDS, the netlist and the SPEF are not committed.

A view is added to the committed set through ``COMMITTED_VIEWS`` in
``flow/views.mk``. It needs a rule that writes its first line in the same way,
and a ``[[rebuilt]]`` entry of its own.

The views are reproducible. In run release-clean (runs/release_1.0.rst) a
clean clone built all eleven views equal to the committed ones, and a GDS,
netlist and SPEF with the same SHA-256 sums as run release-main. The GDS view
is a copy of the final GDS, and the merge (``scripts/gds_merge.py``) writes no
time stamps into its library and structure headers, so one DEF always gives
the same file.

Read-back checks
----------------

``make views`` fails if any of these fails. The figures are those of the
release 1.0 layout (run release-main, runs/release_1.0.rst, Hand-off views).

========================  ===========================================================  ==========================
view                      check                                                        result
========================  ===========================================================  ==========================
``txd.gds``               KLayout reads it, one top cell ``txd``, its box within       pass, 223 cells, 41 layers
                          0.05 um of the abstract's size
``txd.lef``               size equals the final DEF's die, signal pins equal the       pass, 403 pins
                          netlist's ports in name and direction, VDD and VSS present
``txd_ss.lib``,           pins equal the netlist's ports in name and direction,        pass, 782 arcs each
``txd_ff.lib``            setup, hold and clock-to-output arcs present
``txd_shift_ss.lib``,     the same, and on every scan_in setup and hold arcs, on       pass, 798 arcs each,
``txd_shift_ff.lib``      every scan_out clock-to-output arcs, from the clock that     scan_in[0] and scan_out[0]
                          times that port on the netlist at 100 MHz                    on axi_clk, the others on
                                                                                       clk
``txd.v``                 links against the kit's SS libraries and the SRAM views      pass, 38,277 instances
``txd.spef``              every driver without parasitics is on a net without a        pass, 20 unannotated, none
                          load, and none is partly annotated                           loaded
``txd.spef``,             on ``txd.v`` at SS: setup and hold WNS within 0.5 ps of the  pass, +24.8 ps and
``txd_func.sdc``          layout's own with the source SDC, the same unconstrained     +36.9 ps against +24.8 ps
                          endpoints and unannotated drivers, both slacks met           and +36.9 ps
``txd_shift.sdc``         the same, in shift mode                                      pass, +734.7 ps and
                                                                                       +36.9 ps
========================  ===========================================================  ==========================

OpenROAD (``openroad``) reads back the abstract, the functional models, the
netlist and the SPEF with the functional SDC. The layout tool reads back the
shift models, and the netlist and the SPEF with the SDC of each mode. Both
check the parasitics and the functional constraints as the table gives, but
the worst slacks in OpenROAD (+25.3 ps setup, +36.9 ps hold) must only be met
and are not compared with the layout's. OpenSTA in ``openroad`` times an
output delay from the late clock arrival at its reference pin, where the
layout tool takes the early one. The shift mode is read back by the layout
tool alone, because OpenSTA in ``openroad`` passes no clock through a clock
gate whose test enable is held at 1, and so leaves the gated registers of the
shift mode untimed.

Note that the sign-off command and the layout tool also read an output budget
given with ``-reference_pin`` differently. At SS in the functional mode the
sign-off command of run release-main gives +59.5 ps on its worst output path,
from the last stage of the AXI reset synchronizer
(``u_rst_sync_axi.sync_stage3``) to in_ready, and +73.7 ps from the last stage
of the core one to rec_valid. The layout tool's read-back gives +24.8 ps as the
worst setup slack of the whole block and names no path, so its slack on these
two paths cannot be read from the views' logs. Both readings are met.

The 20 drivers without parasitics are all the inverted carry output (CON) of a
full adder (FAx1) whose carry is not used. In the final DEF
each of their nets connects to that adder pin alone and has no wire, so
extraction writes no ``*D_NET`` for it. Every one of the 41,316 nets of the
final DEF that connects two or more pins has a ``*D_NET`` in ``txd.spef``. The
read-back was seen to fail on a copy of an earlier ``txd.spef`` without the
``*D_NET`` of one loaded net (``_11478_``, from the sum output of the same
kind of adder to an AO32 input), also with the layout's unannotated count
raised to match. The release bars of run release-main plant the same kind of
fault (``spef_net_dropped``), and the read-back failed on it with
``unannotated driver on a loaded net``.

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
sustained  +test=workload  674.5 to 2202.5    blocks from ``tests/cases/workload.hex``, one
                           ns, 1,528 cycles   every 8 cycles over the 12 contexts, rate
                                              tables from ``tests/cases/tables.hex``
idle       +test=idle      462.5 to 1462.5    no block, rate tables as above
                           ns, 1,000 cycles
=========  ==============  =================  ==============================================

The SRAMs are the seven macros. The clock network contains every cell whose
output is a clock, which are the 294 clock tree buffers and the 10 clock gates.
Its switching power is that of the clock nets, whose load includes the clock
pins of registers and SRAMs, while the internal power at a register's clock
pin counts under registers. The wire from each clock pin of the block to its
first buffer is driven from outside and is not counted, and neither are
glitches. The report fails unless the parts add up to the layout tool's own
power groups.

The figures below come from ``views/txd_power.rpt`` of release 1.0 (run
release-main), with every pin annotated from the dump in both windows.

==========================  ============  ============
part                        sustained     idle
==========================  ============  ============
SRAMs (7)                   20.067 mW     19.732 mW
clock network (304 cells)   3.473 mW      0.399 mW
of which clock nets         2.323 mW      0.236 mW
registers (6,667)           7.733 mW      0.188 mW
other logic (31,299)        4.335 mW      0.004 mW
standard cells              15.541 mW     0.591 mW
total                       35.608 mW     20.324 mW
==========================  ============  ============

Idle standard-cell power is 3.8% of the sustained figure, against the limit
of 15%. The SRAM figures rest on the typical-only fakeram Liberty and are
estimates. That Liberty charges energy at every clock edge, and the SRAM clock
pins hang on the ungated root tree, so the SRAMs draw almost as much power idle
as loaded.

The report also quotes sign-off's own figure, power_mw, from the sign-off
report of the same layout, and fails if that report is missing, lacks the
figure or names another DEF. Sign-off gives 53.558 mW on the run test=workload
in the mode func at TT. The two figures differ in method, not in the layout.

=============  ===============  ==========  ==================================
part           this report,     sign-off    sign-off figure
               sustained
=============  ===============  ==========  ==================================
SRAMs          20.067 mW        41.005 mW   macro_power_mw
clock network  3.473 mW         2.839 mW    clock_power_mw
registers      7.733 mW         6.337 mW    sequential_power_mw
other logic    4.335 mW         3.377 mW    combinational_power_mw
total          35.608 mW        53.558 mW   power_mw
=============  ===============  ==========  ==================================

Sign-off adds the 3.0 mW of ``power.macro_mw`` to each of the seven SRAMs,
21.0 mW in all, which leaves 20.005 mW from their Liberty against 20.067 mW
here. It averages over the whole run of 2,446.5 ns, with reset, the rate
table set-up, the first blocks and the drain, so its standard-cell figure is
12.553 mW against 15.541 mW in the steady window. Its activity comes from a
two-state simulation of its own and its parasitics from its own extraction at
TT, where this report reads a four-state dump and the SPEF of the final stage.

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

==========  =======  =========  ==================================================
mode        scan_en  scan_mode  clock pins
==========  =======  =========  ==================================================
shift       1        1          clk and axi_clk on one 100 MHz test clock
capture     0        1          test clock pulses of the pattern, not timed by a
                                mode of the constraints
functional  0        0          clk at 1.0 ns, axi_clk at 2.0 ns
==========  =======  =========  ==================================================

The script fails unless every SE pin and the test enable of every clock gate
come from scan_en through buffers, every scan flop is on exactly one chain and
is a component of the final DEF, and the length and polarity of each chain
equal those that the scan shift simulation measured with walking bits on the
same netlist. It also reports that scan_mode reaches only the eight AND gates
in front of scan_out.

=====  =======  =====  =============  ==================================
chain  clock    flops  polarity       clock gates
=====  =======  =====  =============  ==================================
0      axi_clk  870    non-inverting  register file, three rate tables,
                                      root (8)
1      clk      827    inverting      input, DCT_DCT, IDTX, root
2      clk      827    inverting      input, DCT_DCT, IDTX, WHT, root
3      clk      827    inverting      input, DCT_DCT, IDTX, WHT
4      clk      828    non-inverting  input, DCT_DCT, IDTX, WHT, select,
                                      root
5      clk      827    inverting      all six clk gates, root
6      clk      827    inverting      DCT_DCT, WHT, select, output, root
7      clk      828    non-inverting  select, output
=====  =======  =====  =============  ==================================

The figures are those of ``views/txd_scan.txt`` of release 1.0 (run
release-main). The chains hold 6,661 flops and their lengths lie within 4.9% of
each other. No chain crosses between clocks, so there are no lock-up latches.
Every flop is an SDFH with output QN only. Links on chains 1 to 6 also pass
through 60 inverters in all, because timing repair rebuffered nets that the
chains share with the logic, so the polarity of a flop follows from the DEF and
not from its place. In capture each clock gate follows its enable flop
(``enable_dct`` and the others, ``gate_enable`` in the rate tables), which is
itself on a chain and opens the gate when it holds 1. The six reset
synchronizer flops are not scanned. With rst_n and axi_rst_n held high for
three edges of each clock they release both resets before capture.

No make rule reads the SCANCHAINS section back into a layout tool, and no run
record holds such a read-back.

Make targets
------------

The rules are in ``flow/views_reports.mk`` and are collected in
``VIEW_REPORTS``. ``SIGNOFF_REPORT`` names the sign-off report
(``build/signoff/txd/report.json`` by default), so the power report needs a
sign-off run on the same layout.

===============================  =========================================
target                           made from
===============================  =========================================
``$(VIEWS)/txd_power.rpt``       final netlist, DEF and SPEF, testbench,
                                 sign-off report
``$(REPORTS)/scan/shift.txt``    final netlist, scan shift simulation
``$(VIEWS)/txd_scan.def``,       final netlist and DEF, ``shift.txt``
``$(VIEWS)/txd_scan.txt``
===============================  =========================================

In run release-clean both reports came out equal to the committed ones of run
release-main. Each script was seen to fail, with exit status 1 and no report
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

One divider makes both clocks from a 2 GHz source: clk is the source halved,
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
added to the uncertainty of every path between the two clocks (40 ps setup,
18 ps hold), as in the block's own constraints. The top's drivers bring each
copy's clk pin later than its axi_clk pin by 9.9 ps at SS and 4.3 ps at FF in
func, and by 3.2 ps and 1.2 ps in shift, so the flat runs time the paths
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
loses its resistance. When the check was set up, on an earlier layout, each
copy's clock then reached its registers 2.5 ps early at SS and the spread of
model against flat slack widened to -5.9 to +3.8 ps. The check therefore
writes the 794 wires that cross the boundary again as top nets, each from its
top pin through the block's own port wire (``txd_pair.spef`` in the results),
and reads them after the copies' parasitics.

The model instance takes the top's 5% cell derate like any other cell. The
model's clock-to-output arcs are written at nominal delay, while its setup,
hold and clock tree path arcs already contain the block's 5%. When the check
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

The bounds were set from the spread measured on an earlier layout and are
kept. The figures below are the model's slack minus the flat slack on the
release 1.0 layout, in ps, over both modes (run release-main,
runs/release_1.0.rst, Model check).

=========================  ================  ================
ports and check            SS                FF
=========================  ================  ================
inputs, setup              -0.54 to +1.15    -0.25 to +0.90
inputs, hold               -1.39 to +0.21    -1.11 to +0.10
outputs, setup             -1.98 to -0.23    -1.51 to -0.14
outputs, hold              -0.21 to +0.98    -0.08 to +0.93
scan links, setup          -0.41 to +0.17    -0.51 to +0.06
scan links, hold           -0.98 to -0.35    -0.59 to -0.19
=========================  ================  ================

The largest difference is now on output setup, 1.98 ps pessimistic at SS
(ec_data[43] in func, ec_data[60] in shift) and 1.51 ps at FF (ec_type[0]).
The ec_ready hold discrepancy, which was the largest when the bounds were set
(3.6 ps pessimistic at SS and 2.3 ps at FF), is 1.26 ps at SS and 0.94 ps at
FF on this layout and no longer stands out from the other clk inputs. The
ports on axi_clk lie within 0.55 ps.

Three things that the model cannot represent account for the spread.

- The model gives each pin its port wire as one capacitance. The top's driver
  then sees the whole wire instead of the load behind its resistance, which
  in the model run brings the clk pin of each copy 1.3 ps later at SS and
  1.2 ps later at FF, and the axi_clk pin within 0.02 ps of flat timing. The
  clk registers therefore launch and capture later in the model run, so the
  clk outputs come out pessimistic for setup and optimistic for hold, and the
  clk inputs the other way round. The output tables also take the external
  load at the pin instead of at the far end of the wire.
- The operating points fall between table points, in the first cells of
  tables whose delay is not linear in the clock slew. On the earlier layout
  this added little at rec_data[3] and ec_ready, and it was not measured
  again.
- On the earlier layout the model writer gave ec_ready, for a falling input,
  a hold arc 2.9 ps above the timer's own worst path on the same netlist,
  parasitics and constraints, with or without derates. Writing the model
  again from the netlist gave the same table, and its rising arc agreed
  within 0.01 ps. The cause lies in the model writer and was not found. The
  arc was not examined again on the release 1.0 layout.

The derates add nothing here. A model arc takes the top's 5% as a whole,
and flat timing takes 5% on each cell and wire, but 10% on an SRAM. No
boundary path passes an SRAM, which the output figures confirm. A port fed
from an SRAM without a register would lie 5% of the SRAM's delay off.

The bounds follow from these causes. Optimism hides a miss at the top, and
only the lumped wire and the interpolation can make a model optimistic. When
the bounds were set the optimism was seen to 0.8 ps, and the bound of 2 ps is
about twice that and a quarter of the hold uncertainty. Pessimism costs
margin but hides nothing. The bound of 5 ps was the sum of the two
pessimistic causes at SS then, 3.6 ps on ec_ready and 1.4 ps on the outputs.
On the release 1.0 layout the model is at most 1.15 ps optimistic and
1.98 ps pessimistic. A dropped arc or an arc moved by tens of picoseconds lies
far outside both bounds.

Results
~~~~~~~

The figures come from the model check of run release-main on the views of
release 1.0 (runs/release_1.0.rst, Model check), and the check ended in PASS.
Slack is in ps, and each run time is one session on four threads.

=====  ======  ===============  ===============  ============================  ============
mode   corner  worst setup,     worst hold,      largest model - flat          run time,
               model / flat     model / flat                                   model / flat
=====  ======  ===============  ===============  ============================  ============
func   SS      339.1 / 338.0    39.1 / 38.2      -1.98, u_a/ec_data[43] setup  0.3 / 1.2 s
func   FF      660.7 / 659.8    4.6 / 3.7        -1.51, u_a/ec_type[0] setup   0.2 / 1.4 s
shift  SS      8946.1 / 8946.3  39.1 / 38.2      -1.98, u_a/ec_data[60] setup  0.3 / 1.6 s
shift  FF      9462.3 / 9462.4  4.6 / 3.7        -1.51, u_a/ec_type[0] setup   0.3 / 1.6 s
=====  ======  ===============  ===============  ============================  ============

The worst setup port is u_a/in_valid in func and u_a/axi_araddr[5] in shift,
and the worst hold port is u_a/ec_data[56] in both. The scan links from
``u_a`` to ``u_b`` have at least 9,459.2 ps of setup slack and 266.5 ps (SS)
and 116.9 ps (FF) of hold slack, and their models agree with flat timing
within 1.0 ps. Flat timing of the whole top, paths inside the copies
included, gives 25.3 ps of setup slack at SS and 3.7 ps of hold slack at FF in
func, the latter at the same boundary port. Slack on paths through the SRAMs
rests on their typical views and is an estimate.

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
flat timing`` and exit status 2 from make. The release bars of run
release-main plant the first of these faults (``model_arc_dropped``), and the
check failed on it in the same way.

Not checked: the minimum period and pulse width arcs, the pin limits of the
models, and power, which the models do not contain.
