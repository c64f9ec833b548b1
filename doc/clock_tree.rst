Clock tree
==========

Each of the two clocks has its own tree, built from its pin on the north edge
(clk at x = 73.55 um, axi_clk at x = 86.22 um) by the clock tree step of the
layout flow, ``flow/cts.tcl``, with its settings in ``flow/backend_config.tcl``.
The trees use LVT buffers only: BUFx12f at the root and BUFx12f, BUFx8 and
BUFx4 below it. LVT was chosen over RVT for the shorter insertion delay, which
also shortens the part of every path that the 5% derates act on. The clock
buffers are a small share of the cells and do not move the threshold mix.

Structure
---------

The unit and rate-table clock gates are the first sinks of each tree.
Placement puts the gates beside their enable flops, and the tree step holds
the gates on those sites while the tree is built. Each gate then drives a tree
of its own over the registers of its unit, so that the wires which run out to
a unit switch only while its gate is open. The ungated registers (the capture
register, in_ready, the AXI handshake flops, the gate enables and the reset
synchronizers) hang on the root tree, and so do the seven SRAM clock gates,
the spare flops and the spare clock gates.

Every clock gate of the design is an ICGx4 LVT (``ICGx4_ASAP7_75t_L`` in
``rtl/txd_clock_gate.sv``). The ICGx2 RVT of the earlier releases could drive
no more than one buffer, so the tree builder hung a single BUFx12f on each
unit gate, and below u_gate_input that buffer drove one more BUFx12f alone.
With those gates the 4.0 outline routed with a clk insertion of 228.9 ps at SS
in eight levels (run 4.0-a), against 213.5 ps in release 3.1. With ICGx4 LVT
the gates of u_input, u_idtx, u_select, u_output and the rate tables each
drive one BUFx12f with four to ten buffers below it, u_gate_dct drives
three buffers, and the gates of u_wht and u_regs drive their four and six
leaf buffers themselves. The present clk tree has seven levels (Insertion
delay). The gates are 17 cells, so the LVT does not move the threshold mix.

Each SRAM macro has a gate of its own in its wrapper
(``u_<macro>.u_gate.u_icg``), enabled by the macro's chip enable (ce). The
kit's SRAM Liberty charges about 2.7 pJ at the clock pin in every cycle,
whether or not the macro is read or written, so on a free-running clock the
idle SRAMs would draw most of the block's idle power (Design review, H5).
With ce low an edge neither reads nor writes, so the edges that the gate
removes change nothing at the ports. Each SRAM gate is a leaf of the root
tree. It stands at its macro's pin edge, in the channel or in the first rows
above the macro row, and drives one BUFx12f, which drives the macro's clock
pin.

The spare flops (``<unit>.spare_flop_<n>``) are clocked by the free-running
clock of their domain, so that a metal-only change has a flop that is always
clocked. Each unit's spare clock gate (``spare_<short>_clock_gate``) and the
two beside the clock pins (``spare_clk_clock_gate``,
``spare_axi_clk_clock_gate``) are sinks of the root tree, with ENA tied low
and GCLK open (Floorplan chapter, Spare cells). Note that the spare clock
gates are ICGx2 RVT, weaker than the design's own gates.

============================  =========  ===========  ==============  ==============
gate                          clock      registers    site, um        arrival at SS
============================  =========  ===========  ==============  ==============
u_gate_input.u_icg            clk        825          62.6, 74.8      59.0 ps
u_gate_dct.u_icg              clk        1,672        84.9, 61.8      57.8 ps
u_gate_idtx.u_icg             clk        1,130        86.0, 84.2      57.1 ps
u_gate_wht.u_icg              clk        156          86.0, 83.4      138.8 ps
u_gate_select.u_icg           clk        790          86.6, 84.5      89.4 ps
u_gate_output.u_icg           clk        1,042        124.6, 58.6     62.3 ps
ungated                       clk        224, 7 SRAM  root tree
                                         gates and 7
                                         spare gates
u_gate_regs.u_icg             axi_clk    94           144.1, 95.8     128.6 ps
u_rate_dct.u_gate.u_icg       axi_clk    256          130.2, 71.3     105.7 ps
u_rate_idtx.u_gate.u_icg      axi_clk    256          107.7, 77.0     104.3 ps
u_rate_wht.u_gate.u_icg       axi_clk    256          122.5, 77.0     105.3 ps
ungated                       axi_clk    27 and 5     root tree
                                         spare gates
============================  =========  ===========  ==============  ==============

The figures are those of run release-4.0-main. The registers are the flops
behind each gate in ``views/txd_scan.txt``, with the six reset synchronizer
flops added to the root trees, and the ungated counts include the 44 spare
flops on clk and the 16 on axi_clk. The site is the lower left corner of the
gate in the final DEF. Arrivals are those of the final stage at the gate's
clock pin on the routed and extracted layout at SS. A gate over few registers
gets its clock later in the tree, so that its registers are balanced with the
rest. Every gate stands within about 3 um of its enable flop, except the gate
of u_rate_idtx, which stands 16.1 um west of ``u_rate_idtx.gate_enable``.
Without the hold on their sites, the tree step moved the gates up to 29 um
towards their registers and away from their enable flops (runs backend-no-cut
and backend-gates-held on the first placement).

Each unit and rate-table gate takes its enable from a flop of its own, set a
cycle ahead (``enable_dct`` and the others, ``gate_enable`` in the rate
tables), so the enable path is one flop to the gate's latch. ``make
gate-enables`` times that path and the D input of the enable flop at SS on
the final layout, at 833 ps, and fails on a negative slack. On the release
layout (``reports/gate_enables.rpt`` of its build) every slack is positive:

==========================  ===============  ===============
gate                        enable at the    D input of the
                            gate, SS         enable flop, SS
==========================  ===============  ===============
u_gate_input.u_icg          +486.8 ps        +114.2 ps
u_gate_dct.u_icg            +479.8 ps        +84.4 ps
u_gate_idtx.u_icg           +463.3 ps        +178.2 ps
u_gate_wht.u_icg            +564.6 ps        +194.2 ps
u_gate_select.u_icg         +511.6 ps        +55.8 ps
u_gate_output.u_icg         +482.1 ps        +48.8 ps
u_gate_regs.u_icg           +1,399.7 ps      +728.0 ps
u_rate_dct.u_gate.u_icg     +1,344.7 ps      +1,287.2 ps
u_rate_idtx.u_gate.u_icg    +1,333.9 ps      +1,285.5 ps
u_rate_wht.u_gate.u_icg     +1,371.9 ps      +1,287.6 ps
==========================  ===============  ===============

The axi_clk gates and their enable flops are timed on axi_clk, at 1,666 ps,
which gives their larger slack.

The tree balances each macro's clock pin with the registers through its gate,
so the SRAM gates get their clock 51.3 to 56.1 ps before the mean register
arrival at SS. The macro pins lie from 1.2 ps before to 2.7 ps after the clk
mean at SS and within 1.5 ps of it at FF. West to east, on the same layout:

=========================  ============  ===============  ================  ============
SRAM gate                  site, um      gate, SS / FF    macro pin,        enable
                                                          SS / FF           slack, SS
=========================  ============  ===============  ================  ============
u_inbuf0.u_gate.u_icg      20.1, 41.3    149.2 / 88.7 ps  201.9 / 118.8 ps  +57.7 ps
u_inbuf1.u_gate.u_icg      30.0, 43.2    148.4 / 87.8 ps  204.3 / 120.3 ps  +71.5 ps
u_rec_idtx.u_gate.u_icg    54.1, 43.2    147.5 / 86.9 ps  202.8 / 118.9 ps  +259.8 ps
u_rec_dct.u_gate.u_icg     68.2, 43.2    146.4 / 85.7 ps  201.3 / 117.4 ps  +176.6 ps
u_lvl_wht.u_gate.u_icg     92.9, 45.1    149.9 / 88.2 ps  205.2 / 120.0 ps  +47.9 ps
u_lvl_idtx.u_gate.u_icg    105.7, 43.2   150.3 / 88.7 ps  205.1 / 120.1 ps  +86.1 ps
u_lvl_dct.u_gate.u_icg     137.2, 43.2   151.2 / 89.0 ps  204.9 / 119.5 ps  +66.1 ps
=========================  ============  ===============  ================  ============

An SRAM's ce comes from registers through a few gates, and the gate's latch
must take it before the rising edge at the gate. ``make gate-enables`` times
these enables in the same run (last column). The enables of the input
buffers and of the level macros come from the step registers of the DCT_DCT
lane, behind its gate, and the worst, +47.9 ps at u_lvl_wht, runs from
``u_dct.step[9]`` through five gates.

Clock pins
----------

The tree builder puts each root buffer near the middle of its sinks, about
20 um south and 12 um east of the clk pin on the present layout. If the chip
drove the wire to the root itself, the clk pin would load its driver several
times as much as the axi_clk pin, and equal drivers on the chip would not
give equal arrivals (Design review, H1). Once the trees are built, the tree step
therefore inserts a buffer at each pin (``clk_input*``, ``axi_clk_input*``),
which drives the wire to the root. The pin then sees only the input of its
first cell and a short wire. On axi_clk the first cells are the two delay
cells of the balancing below, which stand between the pin and the input
buffer. The loads and the insertion delays of both pins are in the timing
models, and the Integration notes (Clocks) give them.

``make clock-margin`` measures the largest skew between the pins at which
every path between the clocks still passes, in both modes at SS and FF, and
fails under 10 ps. On the release layout (``clock_margin/margin.rpt`` of its
build) the margin is set at FF in both modes by hold paths inside the block,
and the port paths give the same figures:

=========  ===============  ================================================
late pin   largest passing  first path to fail
           skew
=========  ===============  ================================================
axi_clk    39.6 ps          hold, ``u_select.count_wht[13]`` to
                            ``u_regs.read_data[13]``
clk        65.8 ps          hold, ``u_rate_dct.entry[18][5]`` to
                            ``u_dct.u_quant.cost[1][5]``
=========  ===============  ================================================

At SS the smallest margin is 80.4 ps, with axi_clk late, on the port path
from ``u_regs.table_request`` to in_ready.

Insertion delay
---------------

The chip delivers clk and axi_clk with balanced latency, and the paths between
them are timed at one clk period. Both trees are therefore built to one
insertion delay. With both input buffers in place at BUFx12f, the tree step
compares the mean register arrivals of the two clocks at SS and FF.

The later tree sets the insertion delay, which every port budget carries, so
its input buffer is sized first for the shortest mean arrival at SS, from
BUFx16f down to BUFx3. The earlier tree then gets delay cells at its pin. The
step adds one cell at a time, tries BUFx4, BUFx2, BUFx3, BUFx5, BUFx6f and
BUFx8 in it, and keeps the size that brings the mean register arrivals of the
two clocks closest at both corners. It stops when the larger of the two gaps
is under 3 ps, when no size lowers it, or at eight cells. Last, the earlier
tree's input buffer is sized from the same list as the later one's to trim
what the delay cells leave.

===============================  ============================================
balancing                        run release-4.0-main
===============================  ============================================
sinks                            clk 5,846, axi_clk 889
clk later than axi_clk before    48.8 ps at SS, 28.4 ps at FF
balancing
clk input buffer                 BUFx12f
axi_clk delay cells, input       two BUFx4, BUFx16f
buffer
gap left, SS / FF                0.2 ps / 0.8 ps, axi_clk later
===============================  ============================================

==================  =========  ==============  ==============
corner              clock      after the tree  routed
==================  =========  ==============  ==============
SS                  clk        206.3 ps        202.6 ps
SS                  axi_clk    206.8 ps        204.9 ps
FF                  clk        120.6 ps        118.9 ps
FF                  axi_clk    121.6 ps        120.8 ps
==================  =========  ==============  ==============

The tables give the balancing from the clock tree stage's log and the mean
arrival at the registers in run release-4.0-main, from the clock tree and
routing stages' logs. The first column is the placement estimate after the
tree step, with its delay cells and repair, the second the router's
extraction of the routed layout. Repair and routing after the balancing left
axi_clk 2.3 ps later than clk at SS and 1.9 ps later at FF.

The insertion delay is carried by every port budget and is the part of each
path that the derates act on, so it is kept short. At SS after routing it is
202.6 ps, 24.3% of the 833 ps period. The gates and the placement brought it
there from the 228.9 ps that the 3.1 settings gave on the 4.0 outline:

================  ==========================================  ======  =========
run               change                                      levels  insertion
                                                              (clk)   at SS
================  ==========================================  ======  =========
release-3.0-main  ICGx2 RVT gates, 174.906 x 109.350 um die           213.5 ps
4.0-a             ICGx2 RVT gates, 159.84 x 99.9 um die       8       228.9 ps
4.0-b             ICGx4 LVT gates, WHT lane's registers in a  7       197.2 ps
                  region
4.0-c             M9 straps symmetric, spare reset inverters  7       200.4 ps
                  dont_touch
4.0-d             RTL with version byte 0x40                  7       210.4 ps
4.0-e             slew aim of 55 ps at the leaves             7       204.5 ps
4.0-f             placement density 0.58, regions sized to    6       194.7 ps
                  their cells
4.0-h             guides matched to the regions               6       196.5 ps
release-4.0-main  die 100 um high, repair on extracted wires  7       202.6 ps
                  at 40 ps setup and 10 ps hold
================  ==========================================  ======  =========

Release 3.1 has the tree of release 3.0. Each 4.0 run takes the change of the
row above it, except that 4.0-f starts from 4.0-d, not from 4.0-e (run record
Floorplan of release 4.0). The insertion is the mean clk arrival at the
registers at SS in the routing stage's log, and the levels are those of the
tree builder's report after the tree step. The 55 ps slew aim of run 4.0-e
saved 5.9 ps of insertion against 4.0-d but no level of the tree, and gave 50
to 54 ps at the register clock pins. The tree therefore keeps its aim of 45
ps and the sharper edges. The 100 um die moves the north pins by 0.1 um and
gives a placement of its own, on which the clk tree took seven levels and
6.1 ps more insertion than on the 99.9 um die of run 4.0-h. Run 4.0-i gave
the layout of 4.0-h again. Runs 4.0-j and 4.0-k, on the 100 um die with
other repair margins after routing, are left out because their insertion was
not recorded.

Sign-off's mean register arrival at SS, with the constraints' driver on each
clock pin, is 204.1 ps on clk and 205.0 ps on axi_clk (run
release-4.0-main). On clk that is 24.5% of the 833 ps period, against 214.2
ps (25.7%) in release 3.1, whose axi_clk figure was 216.7 ps (run
release-3.1-clean). ``make release-version`` compares this sentence and the
insertion after routing above with the build (Own sign-off checks chapter,
Release checks).

Slew and skew
-------------

Sign-off allows 60 ps of slew at the register clock pins at the typical corner.
The tree aims at 45 ps at the leaves at SS, where slews are about 1.4 times
those at TT, so the limit is met at the slow corner too. Long root wires are
buffered every 60 um at most (``-distance_between_buffers``). Without that, the
root net of clk ran about 100 um to one gate and its clock pin saw 72 ps at SS.
The buffering added 12 ps of insertion delay (run record Clock tree runs).

The skew limit of the tree is 30 ps. Sign-off holds the registers on port
paths to the larger of 5% of the period and 30 ps from the mean arrival, which
is 41.7 ps for clk and 83.3 ps for axi_clk in the functional mode at 833 ps.
The tree keeps every register, not only those on port paths, within 30 ps of
the mean.

While the tree is built, clock wires are estimated with the resistance and
capacitance of M5, on which the trunks are routed (19.3 ohm/um against the
51.4 ohm/um of the platform's clock estimate). Clock nets are routed on M4 to
M7 above the leaves, with the tree builder's non-default rule on the upper
levels.

Repair margins
--------------

After the tree is built, the SDC is read again, so that the port budgets count
from the mean arrival of the built tree. Setup is then repaired at SS with a
margin of 30 ps, and hold at SS and FF with a margin of 12 ps. On the
parasitics of global routing the same repair runs again with the same
margins, after an electrical repair that keeps 10% of slew margin. After
detailed routing, setup is repaired on extracted wires with a margin of 40 ps
and hold with a margin of 10 ps. That last repair is a step of the layout
tool's own, called through the tool layer. With 5 ps of each, the layout on
the 100 um die signed off at +32.7 ps setup and +7.9 ps hold (run 4.0-j),
below the +38.7 and +10.5 ps of release 3.1. The present margins give +39.2
and +12.2 ps for 0.04 mW more power (run release-4.0-main, 53.278 against
53.239 mW).

The scan inputs get 25 ps more hold margin in the repairs after the tree and
after global routing (``flow/hold_margin.tcl``), as a tighter minimum input
delay that only the flow sets. The first flop of the axi_clk scan chain checks
scan_in against axi_clk in every mode while the input budget counts from clk,
so with axi_clk late at the chip's pins this port path would fail first and
set the chip's clock pin margin (Design review, H23). With the margin the
clock pin margin with the ports equals that inside the block (Integration
notes, Clock pin skew). The tree and routing stages report the scan inputs
with this margin in place, so their hold figure reads the scan inputs up to
25 ps low.

Figures
-------

Routed layout of run release-4.0-main (39,723 placed cells), extracted by
the router, from the final stage's log:

==============================  =============  =============
figure                          SS             FF
==============================  =============  =============
clk mean sink arrival           202.5 ps       118.9 ps
clk sinks, earliest             194.1 ps       112.3 ps
clk sinks, latest               214.3 ps       130.8 ps
axi_clk mean register arrival   204.9 ps       120.8 ps
largest offset from the mean    11.8 ps        11.9 ps
largest clock pin slew          46.1 ps
==============================  =============  =============

The clk sinks are its registers and the seven SRAM clock pins, 5,846 in all,
and axi_clk has 889. The largest slew, at the clock pin of
``u_gate_output.u_icg``, is 1.1 ps over the aim of the tree and within the
limit of 60 ps. Sign-off gives the same clock figures at the 1,200 MHz grade
and the 1,000 MHz bin, a skew of 16.9 ps and a largest clock slew of 32.7 ps
(at TT). Its mean arrivals and port register skew are in the Integration
notes (Insertion delay).

Slack on paths to and from the SRAMs rests on their typical-only timing views
and is an estimate. The trees took 261 clock buffers (141 BUFx12f, 109 BUFx8
and 11 BUFx4), besides the two input buffers and the two delay cells. Hold
repair added 1,215 buffers after the tree and 1,238 in the routing stage, 833
of them on the global routes and 405 on extracted wires. On the first
placement most hold buffers sat on scan paths into SI pins and on the SRAM
inputs, which need 50 ps of hold (run record Clock tree runs, Hold).
