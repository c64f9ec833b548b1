# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro at 1.0 GHz
and placed twice on the chip. For every 4x4 block it computes the DCT_DCT,
IDTX and lossless Walsh-Hadamard candidates, picks the one with the lowest
J = D + lambda x R, sends its levels to the entropy coder and its
reconstruction back to the predictor. It takes one block every 8 cycles and
returns each reconstruction at most 46 cycles after the block's last beat.

Release 1.1 puts each SRAM macro behind a clock gate of its own, so that an
idle block draws 1.4 mW instead of 20.3 mW, and answers the findings H1 to H8
of the release 1.0 review ([doc/design_review.rst](doc/design_review.rst)).
Its figures come from run release-1.1-main, the whole flow, sign-off and
checks in the working checkout ([runs/release_1.1.rst](runs/release_1.1.rst)).
Release 1.1 is commit `947cdac`. A clean clone of its tree, with an empty build
folder, ran `make release` in 23 minutes, and the whole sign-off, the own
checks, the model check and the release bars all passed, with the GDS,
netlist, SPEF and views byte for byte those of run release-1.1-main (run
release-1.1-clean). Later commits change only documents and run records.

Release 1.0 is commit `4739e15` ([runs/release_1.0.rst](runs/release_1.0.rst)).
To build it, check out that commit into a fresh clone and run `make release`
there with an empty build folder; the flow of today's main builds release
1.1 only.

![floorplan](doc/floorplan.png)

The picture is the floorplan of the routed layout of release 1.1 (run
release-1.1-main): the seven SRAM macros along the south edge, standard cells
shaded by unit (cells that synthesis left without a unit name take the unit of
the registers they connect to), the IDTX and WHT rate tables in their regions
beside their lanes, and the pins by interface on the west, east and north
edges. The routed view is [doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Figures of run release-1.1-main ([runs/release_1.1.rst](runs/release_1.1.rst)),
with release 1.0 beside them where the release bars compare the two. The RTL
was frozen at commit `9df3b4f` and changed twice after that, at `427c500`
for the findings D1 and D5 and at `6c06dfd` for H5 (the SRAM gates).

| target | limit | release 1.1 | release 1.0 | status |
|---|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0, no loss against 1.0 | +36.0 ps | +30.0 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0, no loss | +11.9 ps at FF, +39.2 ps at SS | +10.7 ps, +36.4 ps | met |
| scan shift mode, 100 MHz | setup and hold >= 0, no loss | +737.2 ps setup, +11.9 ps hold | +733.1 ps, +10.7 ps | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | 8.0 | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs; 39 for an isolated block | 41, 39 | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 0%, RVT 92.0%, LVT 8.0% | 0%, 91.5%, 8.5% | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.499 mW against 15.523 mW, 3.2% | 3.8% | met |
| idle power, whole block with SRAMs at TT | <= 15% of sustained | 1.401 mW against 29.511 mW, 4.7% | 55.5% | met |
| outline, die area goal | 1.6:1, 52% starting utilization, die <= 19,130 um2 | 174.906 x 109.350 um (19,126 um2), 52.4% at the start, 55.1% routed | same outline | met |
| static IR drop, per rail, 3 mW per SRAM, R0 | <= 3% | VDD 1.89%, VSS 2.12% (estimate) | 2.32%, 2.79% | met |
| static IR drop at other bump alignments and orientations | <= 3% | 14 alignments (both phases, half-pitch offsets in x and y, MX, MY, R180), worst MX 2.41% | MX 3.16% (missed) | met |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply rails on M1 and M2, straps on M8 and M9, only via stacks between | same | met |
| abstract and GDS inside the outline | no shape outside | none outside; pins reachable, clocks USE CLOCK | shapes to -0.046 um | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 markers in each of five draws of 40 of 198 windows | one draw | met |
| LVS, equivalence, RTL match | pass | pass (metal traced to cell pins, SRAMs as black boxes) | pass | met |
| coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 100% | met |
| mutants (all, control) | >= 85%, >= 70% | 96.7% (29 of 30), 95% (19 of 20) | same | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 equal; model check worst -1.46 ps | -1.98 ps | met |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 34,504 after synthesis, 38,879 placed with 450 spare and tie cells | 34,006, 38,270 | below plan (Size section of the plan) |

## Status

Closed: the whole sign-off passes on the release 1.1 layout (SIGNOFF PASS,
30 checks, seven planted faults caught), and so do the project's own checks
(scan shift through all eight chains, the four-state reset simulation, idle
power of the whole block and of the standard cells, the Vt mix, the spare
cells) and the model check of two copies on one top against flat timing.
The release bars (`signoff run --release`, eight planted faults) pass too
(run release-1.1-clean). The hand-off views are committed in [views/](views/) and every
whole run compares them with the build. CI runs the model's self-test, the
sign-off command on the sources with coverage and mutants, the check of the
flow scripts against OpenROAD, the unit benches, and the flow through
placement with the early checks, the floorplan and scan check and the
equivalence proof.

Open and caveats:

- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates. The
  drop counts each SRAM at its Liberty power plus the 3 mW of the limits.
- The DRC deck runs on 40 of the die's 198 windows a draw; five draws (the
  default and seeds 1 to 4) covered about 103 of them, all clean. The RTL
  comparison rests on 20,000 random cycles for 592 of 20,622 compare points
  (the dequantizer's product bits, run release-1.1-main).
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
  read-back in OpenROAD therefore uses run-time copies of the kit's
  sequential Liberty without that condition; sign-off times those registers.
  Both timers now read the shift mode back at SS and FF, each run reporting,
  for example, `views: txd_shift.sdc at FF: 6724 register clock pins, 0
  without a clock` (run release-1.1-main, [doc/handoff.rst](doc/handoff.rst)).
- The chip must keep the clk and axi_clk pins within 43.0 ps (axi_clk late)
  and 45.0 ps (early) at FF, the first failing paths inside the block; the
  constraints allow 10 ps ([doc/integration.rst](doc/integration.rst)).
- The bump array (50 um, checkerboard) that the drop assumes must be confirmed
  by the chip's bump plan, and chip timing must derate the timing models by
  the block's 5% ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage, mutants), the check of the flow scripts against
OpenROAD's commands, the unit benches (the counter-wrap run of
the top-level bench among them), and the flow through placement with
sign-off's early checks, the floorplan and scan check and the equivalence
proof of the placed netlist. It takes five to ten minutes.

    make signoff

builds every stage from synthesis to GDS in `build/txd/` and the hand-off
views, runs the whole sign-off and then the project's own checks (scan shift,
four-state reset, idle power, Vt mix, spare cells).

    make release

adds the model check (`make model-check`) and the sign-off command's release
bars. On a built layout, `make clock-margin`, `make ir-phases`, `make
rate-lookup` and `make gate-enables` give the clock pin margin, the drop at
14 bump alignments, the rate-table lookups and the SRAM gate enables
([doc/checks.rst](doc/checks.rst)). `make views` writes the hand-off views into `build/txd/views/`: GDS,
LEF, Liberty at SS and FF of the functional and the scan shift mode, netlist,
SPEF, the SDC of both modes, the Vt and power reports and the scan
description. `make views-commit` copies the text views into `views/`
([doc/handoff.rst](doc/handoff.rst)).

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
