# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro at 1.0 GHz
and placed twice on the chip. For every 4x4 block it computes the DCT_DCT,
IDTX and lossless Walsh-Hadamard candidates, picks the one with the lowest
J = D + lambda x R, sends its levels to the entropy coder and its
reconstruction back to the predictor. It takes one block every 8 cycles and
returns each reconstruction at most 46 cycles after the block's last beat.

Release 1.0 is commit `4739e15`. A clean clone of it, with an empty build
folder, ran `make release` in 26 minutes, and the whole sign-off, the
project's own checks, the model check and the sign-off command's release bars
all passed, with the GDS, netlist and SPEF byte for byte those of the run in
the working checkout (runs release-main and release-clean in
[runs/release_1.0.rst](runs/release_1.0.rst)). Later commits change only
documents and run records.

![floorplan](doc/floorplan.png)

The picture is the floorplan of the routed layout of release 1.0: the seven
SRAM macros along the south edge, standard cells shaded by unit (cells that
synthesis left without a unit name take the unit of the registers they connect
to), and the pins by interface on the west, east and north edges. The routed
view is [doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Figures from the whole sign-off run, the own checks and the release run of
release 1.0 (runs release-main and release-clean, identical, in
[runs/release_1.0.rst](runs/release_1.0.rst)). The RTL was frozen at commit
`9df3b4f` and changed once after that, at `427c500`, for two findings of the
design review (D1 and D5).

| target | limit | measured | status |
|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0 | +30.0 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0 | +10.7 ps at FF, +36.4 ps at SS | met |
| scan shift mode, 100 MHz | setup and hold >= 0 | +733 ps setup, +10.7 ps hold | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs; 39 for an isolated block | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 0%, RVT 91.5%, LVT 8.5% | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.591 mW against 15.541 mW, 3.8% | met |
| outline, die area goal | 1.6:1, 52% starting utilization, die <= 19,130 um2 | 174.906 x 109.350 um (19,126 um2), 1.600:1, 52.1% at the start, 54.3% routed | met |
| static IR drop, per rail, 3 mW per SRAM | <= 3% | VDD 2.32%, VSS 2.79% (estimate, SRAMs at 5.9 mW each) | met |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply rails on M1 and M2, straps on M8 and M9, only via stacks between | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 markers (40 of 198 windows) | met |
| LVS, equivalence, RTL match | pass | pass (metal traced to cell pins, SRAMs as black boxes) | met |
| coverage (lines, branches) | >= 90% | 100% lines, 100% branches | met |
| mutants (all, control) | >= 85%, >= 70% | 96.7% (29 of 30), 95% (19 of 20) | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 views equal; model check passes at SS and FF in both modes | met |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 34,006 after synthesis, 38,270 placed | below plan (see the Size section of the plan) |

## Status

Closed: the whole sign-off passes (SIGNOFF PASS, 31 checks), and so do the
release bars (`signoff run --release`, the seven planted faults included),
the project's own checks (scan shift through all eight chains, the
four-state reset simulation, idle power, the Vt mix) and the model check of
two copies on one top against flat timing. The hand-off views are committed
in [views/](views/) and every whole run compares them with the build. CI runs
the model's self-test, the sign-off command on the sources with coverage and
mutants, the unit benches, and the flow through placement with the early
checks, the floorplan and scan check and the equivalence proof.

Open and caveats:

- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates. The
  drop counts each SRAM at 5.9 mW, its Liberty clock power plus the 3 mW of the
  limits, and is within 0.21 points of the limit on VSS. The SRAMs' Liberty
  charges energy at every clock edge, so they draw about 19.7 mW when idle,
  which the standard-cell idle limit leaves out.
- The DRC deck ran on 40 of the die's 198 windows, and the RTL comparison
  rests on 20,000 random cycles for 596 of 20,615 compare points (the
  dequantizer's product bits, run release-main).
- Two mutants survive; both were shown to change no output
  ([doc/verification.rst](doc/verification.rst)).
- The stacked power grid gives 0.03 points more drop on VSS than the earlier
  grid with M7 straps and 4.2 ps less setup slack, on the same RTL (2.79%
  against 2.76% and +30.0 against +34.2 ps, runs release-main and signoff-4 in
  [runs/release_1.0.rst](runs/release_1.0.rst) and
  [runs/signoff_3.rst](runs/signoff_3.rst)).
- Leaving scan is specified (both resets, then all 24 table words) but not
  simulated, and the capture mode of scan is timed by no constraint mode.
- OpenSTA, which sign-off runs, times an output budget that names a register
  clock pin from the late clock arrival there, and the layout tool from the
  early one, so sign-off's output slacks (+59.5 ps worst at SS) read higher
  than the layout tool's. The layout tool's worst slack of the whole block is
  +24.8 ps, so every output is met in both readings (run release-main,
  [doc/handoff.rst](doc/handoff.rst)).
- The bump array (50 um, checkerboard) that the drop assumes must be confirmed
  by the chip's bump plan, and chip timing must derate the timing models by
  the block's 5% ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage, mutants), the unit benches (the counter-wrap run of
the top-level bench among them), and the flow through placement with
sign-off's early checks, the floorplan and scan check and the equivalence
proof of the placed netlist. It takes five to ten minutes.

    make signoff

builds every stage from synthesis to GDS in `build/txd/` and the hand-off
views, runs the whole sign-off and then the project's own checks (scan shift,
four-state reset, idle power, Vt mix).

    make release

adds the model check (`make model-check`) and the sign-off command's release
bars. `make views` writes the hand-off views into `build/txd/views/`: GDS,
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
