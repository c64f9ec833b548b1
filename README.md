# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro for
1,200 MHz, with a 1,000 MHz bin of the same layout, and placed twice on the
chip. For every 4x4 block it computes the DCT_DCT, IDTX and lossless
Walsh-Hadamard candidates, picks the one with the lowest J = D + lambda x R,
sends its levels to the entropy coder and its reconstruction back to the
predictor. It takes one block every 8 cycles and returns each reconstruction
at most 46 cycles after the block's last beat.

Release 4.1 is a metal-only stepping of release 4.0, the block on its fourth
base layers in a 1.6:1 outline of 159.84 x 100.0 um (15,984 um2). It keeps
every cell of 4.0 in its place and changes metal alone: the version byte's
bit 0 moves to its tie-high net, so that the ID register reads 0x54584441
(base stepping 4, metal stepping 1); the signal nets of 84 M4 tip-to-tip
pairs that the DRC stand-in found on 4.0 are routed again beside keep-out
boxes; and supply metal on M8 and M9 brings the drop at the west end of the
macro row under the bar for the mirrored placements that 4.0 did not allow.
The function is that of releases 3.1 and 4.0. Release 4.0 is commit
`9afd974` ([runs/release_4.0.rst](runs/release_4.0.rst)), rebuilt by
`make base` as the stepping's base; earlier releases build from their own
commits ([runs/releases.rst](runs/releases.rst)). The release record of 4.1
is [runs/release_4.1.rst](runs/release_4.1.rst).

![floorplan](doc/floorplan.png)

The floorplan of the routed 4.0 layout (run release-4.0-main): the seven
SRAM macros along the south edge, the cells shaded by unit, the DCT_DCT lane
in the band above the macro row, the other lanes with their rate tables, the
selector and the register file along the north edge, the output unit between
the level macros and the east pins, and the pins by interface on the west,
east and north edges. Release 4.1 places every cell as 4.0 does. The routed
view of the 4.1 layout (working checkout, run release-4.1-main, signal
layers) is [doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

The table gives release 4.1 at both clocks, from `make release` in clean
clones of the first release commit b758986 (run release-4.1-clean) and of
the release commit cc08f5b (run release-4.1-final), which gave the same
layout files and figures, unless named otherwise, with release 4.0 (run release-4.0-clean, commit 9afd974), its
base, beside it. Release 4.1 changes metal alone, so the cells, their
threshold mix and the clock tree are those of 4.0. The full table of 4.0
against 4.1, with the drop at all 32 placements and slack by kind of path,
is in [runs/release_4.1.rst](runs/release_4.1.rst).

| target | limit | 4.1 at 1,200 MHz | 4.1 at 1,000 MHz | 4.0 at 1,200 MHz | status |
|---|---|---|---|---|---|
| die area, outline | at most 16,000 um2, 1.6:1 | 159.84 x 100.0 um, 15,984 um2 (1.598:1) | same | same | met |
| power at sign-off's corner TT, workload run | at most 3.1's: 53.339 / 44.624 mW | 53.278 mW | 44.574 mW | 53.278 mW | met |
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0 | +39.2 ps at 833 ps | +206.2 ps at 1,000 ps | +39.2 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0 | +12.2 ps at FF, +30.5 ps at SS | same | same | met |
| scan shift mode, 100 MHz | setup and hold >= 0 | +743.2 ps setup, +12.2 ps hold | same | +744.6 ps, +12.2 ps | met |
| ID register | version byte tells the releases apart | 0x54584441 | same | 0x54584440 | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | 8.0 | 8.0 | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs | 41 | 41 | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 7.0%, RVT 83.4%, LVT 9.6% (cells of 4.0) | same | same | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.837 mW against 19.349 mW, 4.3% | 0.703 against 16.128 mW, 4.4% | 4.3% | met |
| idle power, whole block with SRAMs at TT | <= 15% of sustained | 1.740 mW against 36.084 mW, 4.8% | 1.606 against 30.229 mW, 5.3% | 4.8% | met |
| static IR drop per rail at R0 | <= 3%, 3.6 mW per SRAM (3 mW at 1,000 MHz) | VDD 2.10%, VSS 2.29% | VDD 1.75%, VSS 1.91% | 2.22%, 2.54% | met |
| static IR drop at every required placement | <= 2.7% (bar), 3% limit of record | all 32 required and within the bar, worst 2.692% on VDD (MY with VSS at (25, 25), and R180) | all 32, worst 2.253% | 28 allowed, worst 2.581%; MY and R180 with the array on the corner 2.92 to 2.95%, excluded | met; the worst placement is 0.008 points under the bar (open items) |
| clock insertion at SS (sign-off's mean arrival) | planned down from 214 ps | clk 204.1 ps, axi_clk 205.0 ps | same | same | met |
| clock pin margin (largest passing skew) | at least 10 ps | FF: axi_clk late 39.6 ps, clk late 65.8 ps; SS: 87.9 / 98.0 ps inside, 80.4 ps with the ports | FF 39.6 / 65.8 ps | same | met |
| clock gate enables at SS | setup slack >= 0 | worst +47.9 ps (u_lvl_wht's SRAM gate) | more | +47.9 ps | met |
| SRAM pin hold at FF | >= 0, an estimate | +26.2 ps (u_inbuf1) | same | +26.2 ps | met |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; rails on M1 and M2, straps on M8 and M9 with 4.1's M9 pieces and V8 arrays | same | same, without the added supply metal | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 judged markers in sign-off's draw of each configuration and at seeds 1 to 4; the stand-in over all 160 windows refuses no marker (run release-4.1-tail); latch-up over the whole GDS clean | same layout | the stand-in refused 2 markers at a routed wire in window 6,3 | met, with open items: short M4 and M5 runs allowed at the technology LEF's spacing, no check of narrow M2 or M3 wires along another (the router's rule check over the final DEF, `make route-drc`, 0 violations, stands in) |
| LVS, equivalence, RTL match | pass | pass; the stepping's equivalence with 4.0's netlist and the patch proved | pass | pass | met |
| coverage (lines, branches) | >= 90% | 100%, 100% | same | same | met |
| mutants (all, control) | >= 85%, >= 70% | 93.3% (28 of 30), 95% (19 of 20) | same | 96.7%, 95% | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 equal; model check worst -4.23 ps (ec_ready hold, within -5 ps) | 12 of 12 equal | 11 of 11, -4.24 ps | met |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 33,980 in the synthesized netlist (sign-off's count, SRAMs aside), 39,723 placed | same | same | below plan |


## Status

Release 4.1 is commit cc08f5b. `make release` in a clean clone of it with
an empty build folder (run release-4.1-final, 2 h 27 min) exited 0: both
whole sign-offs SIGNOFF PASS (31 checks each, the bin under the release
bars), the own checks, every release check (all 32 placements within 2.7%,
worst 2.692%), the model check, the stepping and layout plants,
release-version, the DRC stand-in over all 160 windows with no marker
refused, and the grade's release bars (SIGNOFF PASS, eleven planted faults)
([runs/release_4.1.rst](runs/release_4.1.rst)). CI (`.ci/run` on a clean
clone of cc08f5b, empty HOME) passed in 8 min 7 s. The layout it builds is that
of the first release commit of 4.1, b758986: no commit since then changes
the RTL, the stepping's patch, the supply metal or any flow step that makes
the layout.

The first release commit, b758986, did not finish `make release`. Its clean
run (run release-4.1-clean) rebuilt release 4.0 from 9afd974 to the
checksums of the 4.0 record, built the stepping and passed the router's rule
check over the final DEF, the layer comparison (base layers and V7 equal),
the stepping's equivalence proof, the rebuilt views (11 of 11, 12 of 12),
both whole sign-offs (SIGNOFF PASS, 31 checks each, the bin under the release
bars), the own checks, every release check and the model check, and then
exited 2 at the stepping's layout plants, which needed two routed nets of
the patch where 4.1 moves one pin. After the fix (48d7324) the remaining
steps passed by hand in the same clone (run release-4.1-tail): the layout
plants, release-version, the DRC stand-in over all 160 windows with no
marker refused and the grade's release bars (SIGNOFF PASS). A clean
`make release` of 48d7324 (run release-4.1-clean2) passed its grade
sign-off and ended without a verdict, stopped with its session during the
drop runs. The later commits fixed the fan-out timing's net list (f71e330)
and the register file's unit test (1ff23ed), added `make drc-grid-alone`
with the grid entries' evidence for the 4.1 grid (68af9a8), and brought the
design review's answers, the Checks chapter and the run records.

Release 4.0: run release-4.0-clean, `make release` in a clean clone of
9afd974, passed both whole sign-offs, the own checks, every release check and
the model check, and then exited 2 at the DRC stand-in on the pair of window
6,3; the grade's release bars were run by hand after it
([runs/release_4.0.rst](runs/release_4.0.rst)).

Open and caveats:

- Drop: release 4.1 adds supply metal on M8 and M9 so that all 32
  placements, 3.1's 28 and the four that 4.0 added, are required within the
  2.7% bar. The worst of them, MY with VSS at (25, 25), was 2.692% (runs
  release-4.1-main and release-4.1-clean), 0.008 points under the bar; the room is small, and more
  SRAM current than the estimate would take it over. For the next base layers
  the macro row's west end moves east of the die edge, or u_inbuf0 gets
  stacks at the centres of its M4 stripes.
- DRC: the stand-in judges every marker by the shapes on both sides of it
  over all 160 windows. The 84 M4 tip-to-tip pairs that it found on 4.0, each
  a signal net's via pad or patch beside a rail stack's M4 pad, are routed
  again in 4.1. The 3,700 short parallel runs of routed M4 and M5 (M4.S.5,
  M5.S.5) are not fixed: they are allowed where both sides are routed or grid
  shapes at least the technology LEF's 24 nm apart, which the router keeps,
  and the next base layers need the rule given to the router. The grid
  entries' evidence gives the 4.1 grid's geometry and its markers on the
  grid alone (`make drc-grid-alone`, M2 to M9; M1 and V1 left out, since
  the deck's V1 lines do not finish on the rails' cuts). The deck marks no narrow M2 or M3 wire too close
  along another; the router's own rule check over the final DEF stands in
  (`make route-drc`).
- DRC at the west end: no sign-off draw at seeds 1 to 8 reached the four
  windows over u_inbuf0's west end, where the grid's 33 three-cut VIA45
  stacks draw M4 pads 96 nm tall on the macro's stripe ends. Without the
  macro's shapes the deck marks their ends as M4.W.3, which no draw has
  reported as a stock rule, so a draw of those windows may fail. These are
  4.0's grid shapes; the next base layers are to give the stacks pads of an
  odd multiple of the M4 width or move them off the stripe ends
  ([runs/drc_4.1.rst](runs/drc_4.1.rst)).
- The worst setup path, +39.2 ps at SS (run release-4.0-main), is met by
  sizing. It still starts at the input's active bank, whose start flop
  drives 6 pins, and now ends in the WHT lane's first stage, about 60 um east
  of the input unit beside its rate table. The repair gave the start flop an
  SLVT cell, whose output takes 68.7 ps against 112.5 ps for the RVT flop of
  release 3.1 into 7 pins (run release-3.1-clean), so a change that loses
  that cell brings the path back with no room. The residual copies for each
  lane were rejected on a power estimate per flop (about 0.33 mW) and never
  laid out on the 4.0 outline. For the next base layers the copies are to be laid out
  and measured on the outline, or the WHT lane's first stage placed beside
  the input unit ([runs/active_row_4.0.rst](runs/active_row_4.0.rst)).
- Power is 53.278 mW against the goal of 53.339 mW, release 3.1's (runs
  release-4.0-main and release-3.1-clean), 0.061 mW of room. Rebuilds of
  the 4.0 outline spread over 0.039 mW: runs 4.0-h to 4.0-l signed off at
  53.239 to 53.278 mW, and the repair margins on extracted wires alone moved
  power by that much between runs 4.0-j and 4.0-l (0.026 mW for 10 ps of
  hold in 4.0-k, 0.013 mW more for 40 ps of setup). A rebuild with another
  repair setting can land close to the goal. For the next base layers the
  room is to be kept larger than that spread, and a change that adds flops,
  such as the copies, measured by sign-off on its layout
  ([runs/floorplan_4.0.rst](runs/floorplan_4.0.rst)).
- The clock insertion at SS, sign-off's mean clk arrival, fell from 214.2
  to 204.1 ps (runs release-3.1-clean and release-4.0-main) by a cell swap,
  ICGx4 LVT gates for ICGx2 RVT, with no target per level or gate. Skew rose
  from 13.2 to 16.9 ps and port register skew from 6.9 to 10.1 ps. The unit
  gates stay beside their enable flops, and on the worst path the launch
  clock below u_gate_input reaches the start flop 23.6 ps after the capture
  clock below u_gate_wht reaches the end flop (216.9 against 193.3 ps), of
  which reconvergence pessimism returns 9.1 ps. For the next base layers
  each gate is to be placed at the centroid of its registers with its enable
  retimed, u_gate_dct split by region, a target set for each level, and the
  input and WHT branches balanced
  ([runs/release_4.0.rst](runs/release_4.0.rst), 3.1 against 4.0).
- At release 4.0's commit the Floorplan and Clock tree chapters gave the
  99.9 um die and the 196.5 ps of layout 4.0-h, and the README was release
  3.1's ([runs/release_4.0.rst](runs/release_4.0.rst), Documents at the
  release commit). `make release-version` now holds both figures to the
  build inside `make release`.
- Leakage recovery swaps down to its setup floor, the routed worst slack;
  199 endpoints lie within 10 ps of the worst at SS.
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates, and
  the fakeram GDS has no layout inside, so latch-up is not checked there.
- Sign-off's RTL comparison rests on 64 random runs of 20,000 cycles for 635
  of 20,655 compare points (the dequantizer's products among them), which
  its proof left open.
- Two mutants survive the default draw, both shown before to change no
  output ([doc/verification.rst](doc/verification.rst), Mutants).
- Leaving scan is specified but not simulated, and the capture mode of scan
  is timed by no constraint mode.
- OpenSTA, which sign-off runs, and the layout tool read output budgets that
  name a register clock pin from different clock arrivals; both are met
  ([doc/handoff.rst](doc/handoff.rst)).
- The flow's own electrical counts after routing do not see the scan_en and
  scan_mode trees, which its timer holds constant; sign-off's electrical
  check does.
- The bin's Liberty and other views are the grade's, except its functional
  constraint view ([doc/handoff.rst](doc/handoff.rst)).
- The bump array (50 um, checkerboard) must be confirmed by the chip's bump
  plan, and chip timing must derate the timing models by the block's 5%
  ([doc/integration.rst](doc/integration.rst)).


## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage and mutants for the grade; lock, design and bench
for the bin), the checks of the flow scripts against OpenROAD's commands and
of every committed file for machine paths, the unit benches, the testbench in
the four-state simulator with the planted unknown outputs of each
configuration, the SRAM read-check plants, and the flow of the present RTL
through placement with sign-off's early checks, the floorplan and scan check
and the equivalence proof of the placed netlist.

    make signoff

builds the layout from synthesis through floorplan, placement, clock tree,
routing and leakage recovery, writes the GDS, runs the router's rule check
over the final DEF, and runs the whole sign-off of the grade
(`signoff/txd_1200.toml`) and of the bin (`signoff/txd.toml`) with the
project's own checks of each.

    make release

adds the hand-off views and, side by side with the sign-offs, the release
checks with their bars (the drop at all 32 placements of both configurations,
latch-up over the whole GDS, the clock pin margin of the grade and the bin,
the clock gate enables and the SRAM pin hold) and the reports (the model check
and the slack by kind of path at both periods). After them come `make
release-version`, which holds the release and version byte of the
Integration notes, the die of the Floorplan chapter and the clock insertion of
the Clock tree chapter to the RTL, the layout and the grade's sign-off report,
then the DRC stand-in on all 160 windows of the die and the grade's release
bars (the bin's sign-off runs under its own). `make release-faults` plants
faults for the clock, enable, hold, latch-up and version checks
([doc/checks.rst](doc/checks.rst)). `make trial` takes the 4.0 layout through
a trial metal-only stepping of the version byte to 0xCF and signs it off with
`signoff/txd_trial.toml`. `make views` writes the hand-off views and `make
views-commit` copies the text views into `views/`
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
- [runs/](runs/): the run table, the releases and a record of each run that
  decided something
