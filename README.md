# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro for
1,200 MHz, with a 1,000 MHz bin of the same layout, and placed twice on the
chip. For every 4x4 block it computes the DCT_DCT, IDTX and lossless
Walsh-Hadamard candidates, picks the one with the lowest J = D + lambda x R,
sends its levels to the entropy coder and its reconstruction back to the
predictor. It takes one block every 8 cycles and returns each reconstruction
at most 46 cycles after the block's last beat.

Release 3.0 is the block on its third base layers, laid out anew by its own
flow from its own synthesis at 833 ps. Its function, interface, outline, pin
edges and other targets are those of release 2.0. The ID register reads
0x54584430 (base-layer stepping 3). Synthesis and repair now map with RVT,
LVT and SLVT, synthesis runs at high effort, and leakage recovery returns to
RVT what slack allows; no RTL changed for timing. The version ties stand
beside their buffers, the spare set is placed by plain commands from nets
named in the settings, and the latch-up rule runs alone over the whole GDS.
These answer the findings H24 to H31 of the release 2.0 review
([doc/design_review.rst](doc/design_review.rst)). Release 3.0 is commit
`ae27601` ([runs/release_3.0.rst](runs/release_3.0.rst)); its documents are
those of commit 577177f.

To build an earlier release, clone the repository afresh, check out its
commit and run `make release` there with an empty build folder: release 2.0
is commit `c4f4108` ([runs/release_2.0.rst](runs/release_2.0.rst)), release
1.2 commit `4fe010b` ([runs/release_1.2.rst](runs/release_1.2.rst)), which
rebuilds release 1.1 from its own commit as its base, release 1.1 commit
`947cdac` ([runs/release_1.1.rst](runs/release_1.1.rst)) and release 1.0
commit `4739e15` ([runs/release_1.0.rst](runs/release_1.0.rst)).

![floorplan](doc/floorplan.png)

The picture is the floorplan of the routed release 3.0 layout (run
release-3.0-main): the seven SRAM macros along the south edge, standard cells
shaded by unit (cells that synthesis left without a unit name take the unit of
the registers they connect to), the DCT_DCT lane in the band above the macro
row, the other lanes, the rate tables, the selector and the register file
along the north edge, the output unit in the east, and the pins by interface
on the west, east and north edges. The routed view is
[doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Figures of run release-3.0-main, the whole sign-off of both configurations
and the project's reports on the layout built in the working checkout at
commit b98b1c0 ([runs/release_3.0.rst](runs/release_3.0.rst)), with release
2.0 (run release-2.0-main) beside them. Run release-3.0-clean, `make release` in a clean clone of commit `ae27601`
with an empty build folder, built the same final DEF, GDS, netlist and SPEF
byte for byte and passed both whole sign-offs with the record and the release
bars (SIGNOFF PASS, 31 checks each).

| target | limit | 3.0 at 1,200 MHz | 3.0 at 1,000 MHz | 2.0 at 1,000 MHz | status |
|---|---|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0 | +38.7 ps at 833 ps | +205.7 ps at 1,000 ps | +48.5 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0 | +10.5 ps at FF, +27.8 ps at SS | same | +11.6 ps, +32.0 ps | met; 1.1 and 4.2 ps less (record) |
| scan shift mode, 100 MHz | setup and hold >= 0 | +733.0 ps setup, +10.5 ps hold | same | +734.3 ps, +11.6 ps | met |
| ID register | version byte tells the releases apart | 0x54584430 | same | 0x54584420 | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | 8.0 | 8.0 | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs; 39 for an isolated block | 41, 39 | 41, 39 | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 6.6%, RVT 84.1%, LVT 9.2% (by unit in the record) | same | 0%, 91.3%, 8.7% | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.806 mW against 19.402 mW, 4.2% | 0.677 mW against 16.172 mW, 4.2% | 4.4% | met |
| idle power, whole block with SRAMs at TT | <= 15% of sustained | 1.708 mW against 36.133 mW, 4.7% | 1.579 mW against 30.269 mW, 5.2% | 5.4% | met |
| power at sign-off's corner (workload run) | none | 53.339 mW | 44.624 mW | 44.273 mW | - |
| outline, die area goal | 1.6:1, 52% starting utilization, die <= 19,130 um2 | 174.906 x 109.350 um (19,126 um2), 55.3% routed | same | 55.3% | met |
| static IR drop per rail at R0 | <= 3%, 3.6 mW per SRAM (3 mW at 1,000 MHz) | VDD 2.27%, VSS 2.54% | VDD 1.90%, VSS 2.13% | 1.90%, 2.11% | met |
| static IR drop at other bump alignments and orientations | <= 3% | all 14 within the limit, worst MX 2.895% on VDD (`make ir-phases`) | not run (lower SRAM power) | worst MX 2.401% | met; 0.105 points of margin |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; rails on M1 and M2, straps on M8 and M9 | same | same | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 judged markers in each of 16 draws, 144 of 198 windows; the other 54 on the flow's deck as a stand-in; latch-up rule alone over the whole GDS clean (`make drc-latchup`) | same layout | 150 of 198 windows drawn | open: 54 windows never drawn by sign-off, judged by the stand-in against its list of stock rules (pass) |
| LVS, equivalence, RTL match | pass | pass | pass | pass | met |
| coverage (lines, branches) | >= 90% | 100%, 100% | same | same | met |
| mutants (all, control) | >= 85%, >= 70% | 96.7% (29 of 30), 95% (19 of 20) | same | same | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 equal; model check worst -0.71 ps | the grade's views serve | 11 of 11, -0.73 ps | met |
| clock pin margin at FF (largest passing skew) | at least the 10 ps that the constraints allow | axi_clk late 40.2 ps, clk late 61.1 ps, equal with the port paths | same (hold binds) | 41.8 / 53.8 ps | met |
| clock gate enables at SS | setup slack >= 0 | root gates +443.6 ps and their enable flops +58.3 ps, SRAM gates +44.6 ps | more | SRAM gates +74.7 ps | met |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 34,287 after synthesis (sign-off's count, SRAMs aside), 39,379 placed with 616 spare and tie cells and 24 version cells | same | 34,416, 39,263 | below plan |

The worst path of each mode and corner at 1,200 MHz, from sign-off's slack
check of run release-3.0-main, by kind (register and input paths under
setup, output paths apart; the shift mode's hold paths are the functional
ones):

| mode, corner | setup, register or input | setup, output | hold, register or input | hold, output |
|---|---|---|---|---|
| func, SS | +38.7 ps, u_input.active_row[1][64] to u_dct.u_fwd.column_major[0][8]/D | +50.8 ps, u_input.beat_row[1] to in_ready | +27.8 ps, u_select.product[1] to u_select.idtx_product[5]/SI | +130.4 ps, u_output.beat_data[0][16] to ec_data[16] |
| func, TT | +143.1 ps, in_valid to u_input.beat_row[1]/D | +123.5 ps, u_input.beat_row[1] to in_ready | +18.4 ps, u_dct.u_fwd.column_major[1][4] to column_major[1][2]/SI | +85.4 ps, as SS |
| func, FF | +190.3 ps, in_valid to u_input.ready_q/D | +159.8 ps, u_rst_sync_axi.sync_stage3 to in_ready | +10.5 ps, in_desc[0] to u_input.cap_desc[0]/D | +60.2 ps, as SS |
| shift, SS | +733.0 ps, rst_n to u_rst_sync_core.sync_stage1/D | +6,552.3 ps, to axi_rdata[4] | as func SS | as func SS |

Slack by kind of path (register, input, output) at every mode and corner,
for 2.0 at 1,000 MHz and 3.0 at both clocks, is tabled in the release record
(Release 2.0 against 3.0).

## Status

Closed: the whole sign-off passes on the release 3.0 layout for the 1,200 MHz
grade (`signoff/txd_1200.toml`) and for the 1,000 MHz bin (`signoff/txd.toml`),
each SIGNOFF PASS with 30 checks and ten planted faults caught (run
release-3.0-main, which wrote the record). Run release-3.0-clean, `make release` in a clean clone of the release
commit, passed both whole sign-offs with the record (31 checks each), the own
checks, the model check and the release bars (`signoff run --release`,
eleven planted faults). The project's own
checks pass (scan shift through all eight chains, the four-state reset
simulation, idle power of the whole block and of the standard cells, the Vt
mix, the spare cells with the version-tie bound, the SRAM reads on the
netlist, the SRAM read-check plants and the planted unknown outputs), and so
does the model check of two copies on one top against flat timing. The
hand-off views at 1,200 MHz are committed in [views/](views/), and every
whole run compares them with the build. CI runs the model's self-test, the
sign-off command on the sources of both configurations with coverage and
mutants, the checks of the flow scripts against OpenROAD and of every
committed file for machine paths, the unit benches, the testbench's runs in
the four-state simulator, the planted unknown outputs, the SRAM read-check
plants, and the flow through placement with the early checks, the floorplan
and scan check and the equivalence proof.

Open and caveats:

- DRC: sign-off's drc covered 144 of the 198 windows in 16 draws of
  the 3.0 GDS (the default draw and seeds 1 to 15), all with 0 judged
  markers. The other 54 windows were never drawn and rest on the flow's own
  KLayout deck run as a stand-in (`make drc-standin`), which fails on any
  marker outside its list of the rules that the kit's cells, the power grid
  and the macros' views break, each at its places (`flow/drc_standin_rules.toml`),
  and passed (run drc-standin-3.0, [runs/drc_3.1.rst](runs/drc_3.1.rst)).
  The latch-up rule ran alone over the whole GDS (`make drc-latchup`) and is
  clean. Narrow M2 or M3 wires too close along their length break no rule of
  the deck.
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates, and
  the fakeram GDS has no layout inside, so latch-up is not checked there.
  Hold at the SRAM input pins at FF is +25.1 ps at worst (u_rec_dct), an
  estimate from those views (`make macro-hold`).
- The drop at MX has 0.105 points of margin at 3.6 mW per SRAM; the grid was
  not strengthened because every alignment passes.
- The bin (1,000 MHz) has no views of its own, and its clock pin margin at SS
  and its drop at alignments other than R0 were not run.
- The trial stepping is a record and no release: its views, model check and
  DRC draws were not run, and the idle power fault, which reads the ID
  register, is not planted there.
- The RTL comparison rests on 64 random runs of 20,000 cycles for the next
  states of 631 of 6,709 registers (the dequantizer's products among them),
  which the proof left open.
- Two mutants survive; both were shown to change no output
  ([doc/verification.rst](doc/verification.rst)).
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
- Placement is sensitive: moving the reset synchronizers' start box by 1.7 um
  moved routed setup by up to 16 ps at 833 ps on the same settings, so every
  setting was judged on three placements
  ([runs/closure_3.0.rst](runs/closure_3.0.rst)).
- The hand-off views are written at 1,200 MHz only; the bin uses them, which
  is conservative for setup, since only the period changes.
- The bump array (50 um, checkerboard) must be confirmed by the chip's bump
  plan, and chip timing must derate the timing models by the block's 5%
  ([doc/integration.rst](doc/integration.rst)).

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

builds the layout from synthesis through floorplan, placement, clock tree,
routing, leakage recovery and the final stage to GDS in `build/txd/`, writes
the hand-off views, runs the whole sign-off of the grade and then of the bin,
and then the project's own checks.

    make release

adds the model check (`make model-check`) and the sign-off command's release
bars for the grade. On a built layout, `make clock-margin`, `make ir-phases`,
`make rate-lookup`, `make gate-enables`, `make macro-hold` and `make
path-kinds` give the clock pin margin, the drop at 32 bump placements for the
grade and the bin, the rate-table lookups, the root and SRAM clock gate enables, the hold at the SRAM
pins and the slack by kind of path and unit (`PATH_KINDS_PERIOD=1000` for the
bin) ([doc/checks.rst](doc/checks.rst)). `make drc-latchup` runs the
latch-up rule alone over the whole GDS and measures every transistor's
distance to a tie in its well. `make trial` applies the metal-only patch
`flow/eco/trial_3_0.txt` (written by `make stepping-patch`) and the RTL patch
`flow/eco/trial_3_0.patch` to the routed layout in `build/trial/`, compares its
DEF and GDS with the base's, times the fan-out of the touched nets and the
clock pin margin in both layouts, and runs the stepping's sign-off with
[frozen] (`signoff/txd_trial.toml`). `make drc-undrawn` and `make
drc-standin` list the windows that no sign-off drc draw of the GDS covered
and judge the flow's own deck's markers there against the stand-in's list,
and `make drc-standin-fault` plants a spacing fault that it must refuse. `make views` writes the hand-off views into
`build/txd/views/`: GDS, LEF, Liberty at SS and FF of the functional and the
scan shift mode at 1,200 MHz, netlist, SPEF, the SDC of both modes, the
threshold and power reports and the scan description. `make views-commit`
copies the text views into `views/` ([doc/handoff.rst](doc/handoff.rst)).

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
