# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro for
1,200 MHz, with a 1,000 MHz bin of the same layout, and placed twice on the
chip. For every 4x4 block it computes the DCT_DCT, IDTX and lossless
Walsh-Hadamard candidates, picks the one with the lowest J = D + lambda x R,
sends its levels to the entropy coder and its reconstruction back to the
predictor. It takes one block every 8 cycles and returns each reconstruction
at most 46 cycles after the block's last beat.

Release 3.1 is a functional metal-only stepping of release 3.0. STATUS bit 3,
PROTO_SEEN, tells the chip's firmware with one read a frame whether a
protocol error was counted since counter 4 was last cleared
([doc/interface.rst](doc/interface.rst), Register interface). The flag and
its read term are built from spare cells that release 3.0 placed, with wire on
M2 and M3 and vias V1 and V2 alone: no cell is added, removed or moved, and
the base layers and M4 to M9 are release 3.0's. The ID register reads
0x54584431 (base stepping 3, metal stepping 1). `make` rebuilds release 3.0
from its commit as the base and applies the patch to its routed database
([flow/metal.mk](flow/metal.mk), [flow/eco/](flow/eco/)). Release 3.1 also
answers the findings H32 to H37 of the release 3.0 review
([doc/design_review.rst](doc/design_review.rst)): `make release` runs the
drop at every allowed placement, latch-up, the DRC stand-in with its bar, the
clock pin margin of the grade and the bin, the gate enables and the SRAM pin
hold, each with its bar, and the bin has its own checks and constraint view.
Release 3.1 is commit `77e1ef1` ([runs/release_3.1.rst](runs/release_3.1.rst));
its documents are those of the commit that adds that record.

To build an earlier release, clone the repository afresh, check out its
commit and run `make release` there with an empty build folder: release 3.0
is commit `ae27601` ([runs/release_3.0.rst](runs/release_3.0.rst)), which
`make base` also rebuilds as the base of 3.1, release 2.0 commit `c4f4108`
([runs/release_2.0.rst](runs/release_2.0.rst)), release 1.2 commit `4fe010b`
([runs/release_1.2.rst](runs/release_1.2.rst)), which rebuilds release 1.1
from its own commit as its base, release 1.1 commit `947cdac`
([runs/release_1.1.rst](runs/release_1.1.rst)) and release 1.0 commit
`4739e15` ([runs/release_1.0.rst](runs/release_1.0.rst)).

![floorplan](doc/floorplan.png)

The picture is the floorplan of the routed release 3.1 layout, whose cells are
those of release 3.0 (run release-3.1-clean): the seven SRAM macros along the south edge, standard cells
shaded by unit (cells that synthesis left without a unit name take the unit of
the registers they connect to), the DCT_DCT lane in the band above the macro
row, the other lanes, the rate tables, the selector and the register file
along the north edge, the output unit in the east, and the pins by interface
on the west, east and north edges. The routed view is
[doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Figures of run release-3.1-clean, `make release` in a clean clone of the
release commit with an empty build folder: the whole sign-off of both
configurations, the release checks and the project's reports on the 3.1
layout ([runs/release_3.1.rst](runs/release_3.1.rst)), with release 3.0 at
1,200 MHz (run release-3.0-main) beside them.

| target | limit | 3.1 at 1,200 MHz | 3.1 at 1,000 MHz | 3.0 at 1,200 MHz | status |
|---|---|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0 | +38.7 ps at 833 ps | +205.7 ps at 1,000 ps | +38.7 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0 | +10.5 ps at FF, +27.8 ps at SS | same | +10.5 ps, +27.8 ps | met |
| scan shift mode, 100 MHz | setup and hold >= 0 | +733.0 ps setup, +10.5 ps hold | same | +733.0 ps, +10.5 ps | met |
| ID register | version byte tells the releases apart | 0x54584431 | same | 0x54584430 | met |
| STATUS.PROTO_SEEN | as the Interface chapter specifies | bench runs pass, flag checked in every STATUS read; new lines covered | same | - | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | 8.0 | 8.0 | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs; 39 for an isolated block | 41, 39 | 41, 39 | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 6.6%, RVT 84.1%, LVT 9.2% (the base's cells) | same | same | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.806 mW against 19.402 mW, 4.2% | 0.677 mW against 16.172 mW, 4.2% | 4.2% | met |
| idle power, whole block with SRAMs at TT | <= 15% of sustained | 1.708 mW against 36.133 mW, 4.7% | 1.579 mW against 30.269 mW, 5.2% | 4.7% | met |
| power at sign-off's corner TT (workload run) | none | 53.339 mW | 44.624 mW | 53.339 mW | - |
| outline, die area goal | 1.6:1, 52% starting utilization, die <= 19,130 um2 | 174.906 x 109.350 um (19,126 um2), 55.3% routed | same | same | met |
| static IR drop per rail at R0 | <= 3%, 3.6 mW per SRAM (3 mW at 1,000 MHz) | VDD 2.27%, VSS 2.54% | VDD 1.90%, VSS 2.13% | 2.27%, 2.54% | met |
| static IR drop at every allowed placement | <= 3% | all 28 within 3%, worst R180 with VDD at (25, 25) 2.601% on VDD (u_rec_idtx) | all 28 within 3%, worst R180 with VDD at (25, 25) 2.178% on VDD | 14 alignments, worst MX 2.895% | met |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; rails on M1 and M2, straps on M8 and M9 | same | same | met |
| metal-only stepping | no cell added, removed or moved; base layers kept | 0 cells added, removed, resized or moved; 15 nets rerouted on M2 and M3; base layers, M4 to M9 and V3 to V8 equal to 3.0's ([frozen]); M1 mask equal, the pads of 53 V1 vias added or removed all inside cell pins (`make metal-compare`) | same | - | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 judged markers in every draw; 153 of 198 windows drawn by sign-off on the 3.1 GDS; the stand-in passed on the rest; latch-up over the whole GDS clean | same layout | 144 of 198 | open: 45 windows never drawn by sign-off, judged by the stand-in (pass); the deck marks no narrow M2 or M3 wire too close along another, and the router's rule check over the final DEF stands in (`make route-drc`, 0 violations) |
| LVS, equivalence, RTL match | pass | pass; the stepping's netlist also proved against the RTL (`make eco-equivalence`) | pass | pass | met |
| coverage (lines, branches) | >= 90% | 100%, 100% | same | same | met |
| mutants (all, control) | >= 85%, >= 70% | 93.3% (28 of 30), 95% (19 of 20) | same | 96.7%, 95% | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 equal; model check worst -0.71 ps | 12 of 12 equal (with the bin's constraint view) | 11 of 11, -0.71 ps | met |
| clock pin margin (largest passing skew) | at least the 10 ps that the constraints allow | FF: axi_clk late 40.2 ps, clk late 58.0 ps (inside and with the ports); SS: 97.8 / 107.8 ps inside, 76.8 ps with the ports | FF 40.2 / 58.0 ps; SS 97.8 / 144.6 ps, with the ports the same | FF 40.2 / 61.1 ps | met |
| clock gate enables at SS | setup slack >= 0 | worst +44.6 ps (u_inbuf1's SRAM gate), every root gate and enable flop over it | more | +44.6 ps | met |
| SRAM pin hold at FF | >= 0, an estimate | +25.1 ps (u_rec_dct) | same | +25.1 ps | met |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 34,296 in the reference netlist (sign-off's count, SRAMs aside), 39,379 placed with 616 spare and tie cells and 24 version cells | same | 34,287, 39,379 | below plan |

The worst path of each mode and corner at 1,200 MHz, from sign-off's slack
check of run release-3.1-clean, by kind (register and input paths under
setup, output paths apart; the shift mode's hold paths are the functional
ones). They are release 3.0's paths, within 0.5 ps:

| mode, corner | setup, register or input | setup, output | hold, register or input | hold, output |
|---|---|---|---|---|
| func, SS | +38.7 ps, u_input.active_row[1][64] to u_dct.u_fwd.column_major[0][8]/D | +50.8 ps, u_input.beat_row[1] to in_ready | +27.8 ps, u_select.product[1] to u_select.idtx_product[5]/SI | +130.4 ps, u_output.beat_data[0][16] to ec_data[16] |
| func, TT | +142.6 ps, in_valid to u_input.beat_row[1]/D | +124.0 ps, u_input.beat_row[1] to in_ready | +18.4 ps, u_dct.u_fwd.column_major[1][4] to column_major[1][2]/SI | +85.9 ps, as SS |
| func, FF | +190.3 ps, in_valid to u_input.ready_q/D | +159.8 ps, u_rst_sync_axi.sync_stage3 to in_ready | +10.5 ps, in_desc[0] to u_input.cap_desc[0]/D | +60.2 ps, as SS |
| shift, SS | +733.0 ps, rst_n to u_rst_sync_core.sync_stage1/D | +6,552.3 ps, to axi_rdata[4] | as func SS | as func SS |

Slack by kind of path (register, input, output) at every mode and corner,
for 3.0 and 3.1 at both clocks, is tabled in the release record (Release 3.0
against 3.1).

## Status

Closed: run release-3.1-clean, `make release` in a clean clone of the release
commit with an empty build folder, rebuilt release 3.0 as the base with the
checksums of its record, applied the stepping, and passed the whole sign-off
of the 1,200 MHz grade (`signoff/txd_1200.toml`) and of the 1,000 MHz bin
(`signoff/txd.toml`) on the 3.1 layout, each SIGNOFF PASS with [frozen] and
the record (32 checks each, ten planted faults each), the own checks of both configurations, the model
check, the release checks with their bars, the DRC stand-in and the release
bars (`signoff run --release`, SIGNOFF PASS with eleven planted faults)
([runs/release_3.1.rst](runs/release_3.1.rst)). The project's own checks are
the scan shift through all eight chains, the four-state reset simulation, idle
power of the whole block and of the standard cells, the Vt mix, the spare cells
with the version-tie bound, the SRAM reads on the netlist, the SRAM read-check
plants and the planted unknown outputs. The hand-off views are committed in
[views/](views/), and every whole run compares them with the build. CI runs
the model's self-test, the sign-off command on the sources of both
configurations with coverage and mutants, the checks of the flow scripts
against OpenROAD and of every committed file for machine paths, the unit
benches, the testbench's runs in the four-state simulator, the planted unknown
outputs, the SRAM read-check plants, and the flow of the present RTL through
placement with the early checks, the floorplan and scan check and the
equivalence proof.

Open and caveats:

- DRC: sign-off's drc covered 153 of the 198 windows on the 3.1 GDS, with 0
  judged markers in each draw: 16 draws of the 3.0 GDS that count in the 194
  windows where the two GDS files are equal, and 8 draws of the 3.1 GDS (seeds
  16 to 31, runs drc31-seed16 and on), which drew the 4 windows that the
  stepping changed. The other 45 windows were never drawn by sign-off; they
  rest on the flow's own KLayout deck run as a stand-in (`make drc-standin`),
  which fails on any marker outside its list of the rules that the kit's
  cells, the power grid and the macros' views break, each at its places
  (`flow/drc_standin_rules.toml`), and passed (runs drc-standin-3.1 and
  release-3.1-clean, [runs/drc_3.1.rst](runs/drc_3.1.rst)). The latch-up rule
  runs alone over the whole GDS (`make drc-latchup`) and is clean. Narrow M2
  or M3 wires too close along their length break no rule of the deck, in the
  stand-in or in sign-off's draws.
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates, and
  the fakeram GDS has no layout inside, so latch-up is not checked there.
  Hold at the SRAM input pins at FF is +25.1 ps at worst (u_rec_dct), an estimate from those
  views (`make macro-hold`).
- The drop is within 2.7% at every allowed placement; MX with the block's
  corner on a corner of the array's cells and R180 with the array moved 25 um
  east are not allowed (2.895% and 2.829% on the 3.0 layout, runs drop-3.0),
  because M8 and M9 have no room for more supply metal in a metal stepping
  ([doc/integration.rst](doc/integration.rst)).
- The RTL comparison rests on 64 random runs of 20,000 cycles for the next
  states of 635 of 6,710 registers (635 of 20,660 compare points, the
  dequantizer's products among them), which sign-off's proof left open; the stepping's own equivalence run
  (`make eco-equivalence`) proves the final netlist against the RTL in full.
- Three mutants survive the default draw; two were shown to change no output
  before, and the third, ID bit 0's tie net stuck at 1, changes nothing now
  that version 0x31 sets that bit ([doc/verification.rst](doc/verification.rst)).
  No mutant of the sign-off draws falls on the new RTL lines; twelve planted
  faults of the flag stand in for them (run record Testbench of release 3.1).
- Leaving scan is specified (both resets, then all 24 table words) but not
  simulated, and the capture mode of scan is timed by no constraint mode.
- OpenSTA, which sign-off runs, times an output budget that names a register
  clock pin from the late clock arrival there, and the layout tool from the
  early one, so the two read output slacks differently; both are met
  ([doc/handoff.rst](doc/handoff.rst)).
- OpenSTA passes only falling edges through an ICG whose condition
  (ENA) + (!ENA * SE) holds, as with scan_en at 1 in shift. The project's own
  read-back and clock margin runs therefore use run-time copies of the kit's
  sequential Liberty without that condition; sign-off times those registers.
- The flow's timer holds scan_en and scan_mode constant and gives their trees
  no slew. The global-route repair lifts that case analysis for them, but the
  flow's own electrical counts after routing do not see those nets; sign-off's
  electrical check does.
- The bin's Liberty and other views are the grade's, which the Hand-off views
  chapter gives the reason for; its functional constraint view is its own.
  The bin's four-state plant check reads design.json, whose runs the bin
  shares.
- The bump array (50 um, checkerboard) must be confirmed by the chip's bump
  plan, and chip timing must derate the timing models by the block's 5%
  ([doc/integration.rst](doc/integration.rst)).

For the next base layers (none can change in a metal-only stepping):

- u_wht lies in five islands around the rate tables: its 166 named cells form
  five clusters on a 4 um grid, the largest of 50 cells at x 60 to 76 um, y 68
  to 76 um (doc/floorplan.png, green).
- The area east of u_lvl_dct, between it and the output unit, shows
  unshaded in the floorplan picture (doc/floorplan.png, about x 139 to 153 um,
  y 22 to 38 um); no density map of it was made.
- The worst setup path, +38.7 ps at SS, starts at u_input.active_row, which
  fans out to all three lanes (sign-off's slack check, table above).
- The clock tree's insertion is 214.2 ps at SS on clk and 216.7 ps on
  axi_clk, 26% of the 833 ps period (sign-off's mean clock arrival at the
  registers, run release-3.1-clean).
- Leakage recovery swaps down to the worst-slack floor, 36.7 ps at SS in the
  flow's timer, so the endpoints near the floor have no slack left to spend
  (the leakage stage's log of the base: 7,571 of 12,519 candidates swapped).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage and mutants for the 1,200 MHz grade; lock, design and
bench for the 1,000 MHz bin), the check of the flow scripts against
OpenROAD's commands, the check of every committed file for machine paths,
the unit benches (the counter-wrap run of the top-level bench among them),
the testbench on the RTL in the four-state simulator (`make
bench-four-state`), the three planted unknown outputs, each of which must
fail with its own scoreboard line (`make check-unknown-plants`), the SRAM
read-check plants (`make check-sram-plants`), and the flow of the present RTL
through placement with sign-off's early checks, the floorplan and scan check
and the equivalence proof of the placed netlist. It takes about ten minutes.

    make signoff

rebuilds release 3.0 from commit ae27601 as the base (`make base`, held to
`flow/eco/base_3.0.sha256`), applies the metal-only patch
`flow/eco/release_3_1.txt` to its routed database (`make final`), writes the
GDS, the per-layer comparison with the base (`make metal-compare`), the
router's rule check over the whole final DEF (`make route-drc`), the
spares used (`make spares-used`), the reference netlist (`make reference`),
the check that `rtl/` is release 3.0's RTL with `flow/eco/release_3_1.patch`
(`make eco-rtl`) and the equivalence proof of the stepping's netlist against
the RTL (`make eco-equivalence`), the hand-off views, and then runs the whole
sign-off of the grade and of the bin and the project's own checks of each
configuration with its own design file (`make own-checks`, `make
own-checks-bin`). `LAYOUT_SOURCE=flow` builds the layout by this checkout's
own flow instead, from synthesis through floorplan, placement, clock tree,
routing and leakage recovery, for the next base layers.

    make release

adds, side by side with the sign-offs, the release checks with their bars
(`make release-checks`: the drop at every allowed placement of both
configurations, latch-up over the whole GDS, the clock pin margin of the grade
and the bin, the clock gate enables and the SRAM pin hold) and the reports
(the model check, the stepping's planted faults `make check-eco-plants` and
`make check-layout-plants`, the
fan-out timing of the touched nets at 833 and 1,000 ps `make eco-fanout`, and
the slack by kind of path at both periods), then the DRC stand-in on the
windows that sign-off's draw left and the sign-off command's release bars for
the grade. `make release-faults`, `make drc-standin-fault` and the drop plant
(`IR_PLANT`) show each bar failing on a bad input
([doc/checks.rst](doc/checks.rst)). `make rate-lookup` gives the rate-table
lookups. `make trial` and `signoff/txd_trial.toml` are the trial stepping of release 4.0 (0x40 to 0xCF), signed off with `[frozen]` ([runs/trial_stepping_4.0.rst](runs/trial_stepping_4.0.rst)). `make
views` writes the hand-off views into `build/txd/views/`: GDS, LEF, Liberty at
SS and FF of the functional and the scan shift mode at 1,200 MHz, netlist,
SPEF, the SDC of both modes, the bin's functional SDC, the threshold and
power reports and the scan description. `make views-commit` copies the text
views into `views/` ([doc/handoff.rst](doc/handoff.rst)).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Verilator, OpenROAD, KLayout with its Python module,
Python 3, GNU make, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), which also lists their
versions and which one runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, units, pipeline and
  latency, memories, clocks and modes
- [doc/interface.rst](doc/interface.rst): ports, protocols, register map,
  resets and shared resources
- [doc/arithmetic.rst](doc/arithmetic.rst): every result to the bit
- [doc/floorplan.rst](doc/floorplan.rst), [doc/clock_tree.rst](doc/clock_tree.rst):
  outline, macros, pins, power grid, scan and clock tree
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers each
- [doc/verification.rst](doc/verification.rst), [doc/checks.rst](doc/checks.rst):
  the testbench and the project's own checks
- [doc/integration.rst](doc/integration.rst), [doc/handoff.rst](doc/handoff.rst):
  integration notes and hand-off views
- [runs/](runs/): the run table and a record of each run that decided
  something
