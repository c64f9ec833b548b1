# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro at 1.0 GHz
and placed twice on the chip. For every 4x4 block it computes the DCT_DCT,
IDTX and lossless Walsh-Hadamard candidates, picks the one with the lowest
J = D + lambda x R, sends its levels to the entropy coder and its
reconstruction back to the predictor. It takes one block every 8 cycles and
returns each reconstruction at most 46 cycles after the block's last beat.

![layout](doc/layout.png)

The picture is the routed layout of the run below: seven SRAM macros along the
south edge, the sample stream and reconstruction port on the west edge, the
entropy-coder port on the east edge and the register interface on the north.

## Targets and results

Figures from the whole sign-off run on the layout built from commit
`e50d99b` (`make signoff`, run signoff-2 in [runs/](runs/)), which ended in SIGNOFF PASS.
The RTL is frozen at commit `9df3b4f`.

| target | limit | measured | status |
|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0 | +33.4 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0 | +11.1 ps at FF, +34.3 ps at SS | met |
| scan shift mode, 100 MHz | setup and hold >= 0 | +736 ps setup, +11.1 ps hold | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 42 cycles, worst of all runs | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 0%, RVT 90.9%, LVT 9.1% | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.611 mW against 15.517 mW, 3.9% | met |
| outline | 1.6:1, 52% starting utilization | 174.906 x 109.350 um, 1.600:1, 51.9% at the start, 54.6% routed | met |
| static IR drop, per rail, 3 mW per SRAM | <= 3% | VDD 2.54%, VSS 2.79% (estimate, SRAMs at 5.9 mW each) | met |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply on M1, M2, M7 straps under M9, M8, M9 | see below |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 markers (40 of 198 windows) | met |
| LVS, equivalence, RTL match | pass | pass (metal traced to cell pins, SRAMs as black boxes) | met |
| coverage (lines, branches) | >= 90% | 100% lines, 100% branches | met |
| mutants (all, control) | >= 85%, >= 70% | 96.7% (29 of 30), 95% (19 of 20) | met |
| cells after synthesis | planned about 43,500, ceiling 100,000 | 33,719 after synthesis, 38,080 placed | below plan |

## Status

Closed: the whole sign-off passes (SIGNOFF PASS, run signoff-2), and the
project's own checks pass on the same layout: scan shift through all eight
chains, the four-state reset simulation, idle power and the Vt mix. CI runs
the model's self-test, the sign-off command on the sources with coverage and
mutants, the unit benches, and the flow through placement with the early
checks, the floorplan and scan check and the equivalence proof. A clean
checkout of commit `ebda105` rebuilt every stage with `make signoff` from an empty
build folder in 9 minutes, to the same verdict, with the figures of
runs/signoff.csv matched by the record check.

Open and caveats:

- The power grid adds narrow M7 supply straps under the M9 straps, which the
  rail stacks land on, and SRAM straps on M7. The plan puts power on M8 and M9
  only. Signals stay on M1 to M7, and the supply straps cover 18% of M7 over the
  die. The reason is in [runs/power_grid.rst](runs/power_grid.rst).
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates. The
  drop counts each SRAM at 5.9 mW, its Liberty clock power plus the 3 mW of the
  limits, and is within 0.21 points of the limit on VSS.
- The DRC deck ran on 40 of the die's 198 windows, and the RTL comparison
  rests on 20,000 random cycles for 594 of 20,615 compare points (the
  dequantizer's product bits).
- Two mutants survive; both were shown to change no output
  ([doc/verification.rst](doc/verification.rst)).
- The synthesized size is about a fifth below the planned 43,500 logic cells;
  the core is sized from the real count.
- No chip-level (flat) timing has been run with the two instances, and the
  hand-off Liberty models have not been compared with it.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage, mutants), the unit benches, and the flow through
placement with sign-off's early checks, the floorplan and scan check and the
equivalence proof of the placed netlist. It takes about five minutes.

    make signoff

builds every stage from synthesis to GDS in `build/txd/`, runs the whole
sign-off and then the project's own checks (scan shift, four-state reset,
idle power, Vt mix). `make views` writes the hand-off views (GDS, LEF, Liberty
at SS and FF, netlist, SPEF, SDC) into `build/txd/views/`.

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
