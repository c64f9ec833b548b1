Closing 833 ps
==============

Release 2.0's layout misses 833 ps at SS by 123.6 ps on a wall of
arithmetic paths in the DCT_DCT, IDTX and WHT lanes and the selector (run
paths-2.0-833, Release 2.0 timed at 833 ps). These runs built the block anew
at 833 ps from the same RTL, floorplan and guides and changed one setting at
a time. Each was taken from synthesis through routing, and all but the first
through leakage recovery. The figures are the flow's own timer on the routed
database at SS (worst setup) and FF (worst hold), unless sign-off is named.

Because one placement's setup slack varies by about 12 ps (Floorplan for
release 2.0, Repeatability), each setting was placed three times, with the
start box of the reset synchronizers moved by 0.01 of the core width east
(``p``) or west (``q``), and the settings are compared by the three runs
together.

Runs
----

Each run is named closure- and the name below, as closure-high-p.

==========  ======================================  =========  ========  ======  ======  =======  ========  =========
run         setting                                 synthesis  placed    global  routed  hold FF  cells     wire (um)
                                                    cells      setup     route   setup
==========  ======================================  =========  ========  ======  ======  =======  ========  =========
rl          RVT and LVT, medium effort              35,434     -39.7     -13.5   -6.4    12.3     41,634    260,398
slvt        RVT, LVT and SLVT, medium effort        35,030     -18.3     +8.9    +14.3   10.7     39,857    258,210
slvt-p                                                         -19.4     +8.2    +16.3   10.7     39,895    256,832
slvt-q                                                         -2.8      +22.7   +28.0   11.4     40,245    257,003
high        RVT, LVT and SLVT, high effort          34,294     -31.8     +43.9   +47.1   9.9      39,631    262,923
high-p                                                         -18.7     +29.9   +30.9   10.0     39,460    261,749
high-q                                                         -1.2      +35.2   +39.7   10.1     39,449    264,493
grid        as high, guide seeds on an even grid    34,294     -7.8      +40.6   +40.2   10.6     39,897    268,192
grid-p                                                         -18.2     +33.0   +31.6   10.9     39,736    267,745
grid-q                                                         +6.4      +37.5   +41.7   11.1     39,370    268,797
==========  ======================================  =========  ========  ======  ======  =======  ========  =========

Slack in ps. Placed setup is after placement's electrical repair, before
the tree; global route is after the repair on global-route parasitics. Every
run had 0 congested gcell edges in placement's global-route estimate and 0
router markers after detailed routing.

Thresholds. With RVT and LVT only, as in release 2.0, the block ended 6.4
ps short. Its worst path at placement ran through the IDTX dequantizer
(``u_idtx.deq_magnitude`` to ``u_idtx.v_signed``), one of the chains of full
adders and majority gates that were already 60% LVT in release 2.0. With SLVT in synthesis and in repair the
same RTL closed in all three placements, +14.3 to +28.0 ps. After leakage
recovery the first of them had 85.6% RVT, 9.0% LVT and 5.4% SLVT. Sign-off's
slack, clocks and electrical checks passed on it with txd_1200: setup +13.6
ps at SS (``u_wht.row`` to ``u_wht.level``), hold +10.2 ps at FF (a scan
link).

Synthesis effort. High effort searches longer and also builds at medium
effort, keeping the better netlist. It took 30 s, and it gave 736 fewer cells and +30.9 to +47.1
ps over three placements, on average 20 ps more than medium effort. Sign-off
on the first: setup +49.9 ps at SS (``u_input.active_row`` to ``u_wht.row``),
output setup +68.4 ps (``rec_data``), hold +9.2 ps at FF (the scan link
``u_input.active_slot`` to ``u_dct.u_fwd.column_result`` SI).

Guide seeds. The guides spread a unit's named cells over its box by a
Halton sequence. Seeds on an even grid in netlist order, a plainer rule,
gave the same slack (+31.6 to +41.7 ps) for 2% more wire, so the spread of
release 2.0 stays.

No RTL change was needed. The DCT_DCT lane's quantize, dequantize and inverse
chain did not take more stages, which the 12-context interleave would not
allow without a new schedule, and the latency stays 41 cycles.

The release layout
------------------

The release 3.0 layout is the high setting with the present spare script and
the scan_en repair of the release record. It ended at +36.7 ps at SS and
+11.3 ps at FF on the flow's timer, and sign-off gave +38.7 ps and +10.5 ps
(run release-3.0-main).

Not run
-------

Sign-off was run on the first placement of the SLVT and high-effort
settings only, with its slack, clocks and electrical checks. The grid seeds
and the RVT and LVT setting were judged on the flow's timer alone. No
placement density, floorplan or repair margin was changed.
