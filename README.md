# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro at 1.0 GHz
and placed twice on the chip. For every 4x4 block it computes the DCT_DCT,
IDTX and lossless Walsh-Hadamard candidates, picks the one with the lowest
J = D + lambda x R, sends its levels to the entropy coder and its
reconstruction back to the predictor. It takes one block every 8 cycles and
returns each reconstruction at most 46 cycles after the block's last beat.

Release 2.0 is the block on the chip's second base layers, laid out anew by
its own flow from its own synthesis with the function, interface, outline,
pin edges and targets of release 1.2. The ID register reads 0x54584420: the
version byte now carries the base-layer stepping in bits 7:4 and the
metal stepping in bits 3:0, and each of its bits has a tie structure that a
later metal-only stepping flips by moving one pin. The base layers carry a
production spare set (flops on each unit's free-running clock with reset and
on the scan chains, spare clock gates, and the gate mix of 1.2), the DCT_DCT
lane is placed in one band above the macro row, the scan inputs get hold
margin in the flow, the testbench compares every output four-state, and each
SRAM wrapper asserts that read data follows a read edge that its clock gate
passed. A trial stepping flipped all eight version bits on the 2.0 layout by
metal alone. These answer the findings H16 to H23 of the release 1.2 review
and H12 of the release 1.1 review
([doc/design_review.rst](doc/design_review.rst)). Release 2.0 is commit
`c4f4108` ([runs/release_2.0.rst](runs/release_2.0.rst)).

To build an earlier release, clone the repository afresh, check out its
commit and run `make release` there with an empty build folder: release 1.2
is commit `4fe010b` ([runs/release_1.2.rst](runs/release_1.2.rst)), which
rebuilds release 1.1 from its own commit as its base, release 1.1 commit
`947cdac` ([runs/release_1.1.rst](runs/release_1.1.rst)) and release 1.0
commit `4739e15` ([runs/release_1.0.rst](runs/release_1.0.rst)).

![floorplan](doc/floorplan.png)

The picture is the floorplan of the routed release 2.0 layout (run
release-2.0-main): the seven SRAM macros along the south edge, standard cells
shaded by unit (cells that synthesis left without a unit name take the unit of
the registers they connect to), the DCT_DCT lane in the band above the macro
row, the other lanes, the rate tables, the selector and the register file
along the north edge, the output unit in the east, and the pins by interface
on the west, east and north edges. The routed view is
[doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Figures of run release-2.0-main, the whole sign-off and the project's
reports on the layout built in the working checkout at commit 4112af0
([runs/release_2.0.rst](runs/release_2.0.rst)), with release 1.2 (run
release-1.2-clean) beside them. Run release-2.0-clean, `make release` in a clean clone of commit `c4f4108`
with an empty build folder, built the same final DEF, GDS, netlist and SPEF
byte for byte and passed the whole sign-off with the record (SIGNOFF PASS, 31
checks).

| target | limit | release 2.0 | release 1.2 | status |
|---|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0, no loss against 1.2 | +48.5 ps | +36.0 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0 | +11.6 ps at FF, +32.0 ps at SS | +11.9 ps, +39.2 ps | met; 0.3 ps and 7.2 ps less on new scan links (record) |
| scan shift mode, 100 MHz | setup and hold >= 0 | +734.3 ps setup, +11.6 ps hold | +737.7 ps, +11.9 ps | met; 3.4 ps less on the reset pin path (record) |
| ID register | version byte tells the releases apart | 0x54584420 | 0x54584402 | met |
| metal-only stepping of 2.0 (trial) | 0 cells added, removed, moved or resized; base layers equal | 0 / 0 / 0 / 0 cells, 16 nets rerouted, base layers equal, M2, M3, V1, V2 changed; its sign-off SIGNOFF PASS with [frozen] (run trial-2.0) | - | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | 8.0 | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs; 39 for an isolated block | 41, 39 | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 0%, RVT 91.3%, LVT 8.7% | 0%, 92.0%, 8.0% | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.696 mW against 15.784 mW, 4.4% | 3.2% | met; the free-running spare flops and clock gates cost 0.197 mW |
| idle power, whole block with SRAMs at TT | <= 15% of sustained | 1.598 mW against 29.779 mW, 5.4% | 4.7% | met |
| outline, die area goal | 1.6:1, 52% starting utilization, die <= 19,130 um2 | 174.906 x 109.350 um (19,126 um2), 55.3% routed | 55.1% | met |
| static IR drop, per rail, 3 mW per SRAM, R0 | <= 3% | VDD 1.90%, VSS 2.11% (estimate) | 1.90%, 2.12% | met |
| static IR drop at other bump alignments and orientations | <= 3% | all 14 within the limit, worst MX 2.401% on VDD (`make ir-phases`) | worst MX 2.41% of 14 (1.1) | met |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply rails on M1 and M2, straps on M8 and M9 | same | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 judged markers in each of 30 draws, 150 of 198 windows drawn; the other 48 on the flow's deck as a stand-in (runs/release_2.0.rst) | 0 judged in 49 draws, 166 of 198 windows | met where drawn; 48 windows on the stand-in |
| LVS, equivalence, RTL match | pass | pass | pass | met |
| coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 100% | met |
| mutants (all, control) | >= 85%, >= 70% | 96.7% (29 of 30), 95% (19 of 20) | same | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 equal; model check worst -0.73 ps | 11 of 11, -1.46 ps | met |
| clock pin margin at FF (largest passing skew) | at least the 10 ps that the constraints allow | axi_clk late 41.8 ps, clk late 53.8 ps, equal with the port paths | 43.0 / 44.9 ps inside, 36.2 ps with the ports | met; ports no longer set it |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 34,416 after synthesis (sign-off's count, SRAMs aside), 39,263 placed with 614 spare and tie cells and 24 version cells | 34,529, 38,879 | below plan (Size section of the plan) |

The worst path of each mode and corner, from sign-off's slack check of run
release-2.0-main (the shift mode's hold paths are the functional ones):

| mode, corner | setup | hold |
|---|---|---|
| func, SS | +48.5 ps, u_dct.u_inv_row.even_now[0] to u_dct.u_inv_row.even_product[13]/D | +32.0 ps, u_select.spare_flop_1 to u_select.ring_word[2][6]/SI |
| func, TT | +201.5 ps, u_regs.table_request to in_ready (output) | +23.1 ps, axi_wdata[7] to u_regs.tbl_wr_data[7]/D |
| func, FF | +268.4 ps, u_rst_sync_axi.sync_stage3 to in_ready (output) | +11.6 ps, u_input.receive_row[0][13] to u_input.active_row[1][29]/SI |
| shift, SS | +734.3 ps, rst_n to u_rst_sync_core.sync_stage1/D | +32.0 ps, as func SS |
| shift, TT | +810.0 ps, rst_n to u_rst_sync_core.sync_stage1/D | +23.1 ps, as func TT |
| shift, FF | +852.5 ps, rst_n to u_rst_sync_core.sync_stage1/D | +11.6 ps, as func FF |

Output paths are reported apart: the worst output setup is +72.9 ps at SS
(u_rst_sync_core.sync_stage3 to rec_valid) and the worst output hold +65.8 ps
at FF (u_regs.read_resp[1] to axi_rresp[1]).

## Status

Closed: the whole sign-off passes on the release 2.0 layout (SIGNOFF PASS, 31
checks with the record, nine planted faults caught, run release-2.0-clean;
30 checks in run release-2.0-main, which wrote the record), and so do the
project's own checks (scan shift through all eight chains, the four-state
reset simulation, idle power of the whole block and of the standard cells,
the Vt mix, the spare cells, the SRAM reads on the netlist and the SRAM
read-check plants), the model check of two copies on one top against flat
timing, and the release bars (`signoff run --release`, ten planted faults), all also in run release-2.0-clean. The hand-off views are committed in
[views/](views/), and every whole run compares them with the build. CI runs
the model's self-test, the sign-off command on the sources with coverage and
mutants, the checks of the flow scripts against OpenROAD and of every
committed file for machine paths, the unit benches, the testbench's runs in
the four-state simulator with its planted unknown outputs, the SRAM
read-check plants, and the flow through placement with the early checks, the
floorplan and scan check and the equivalence proof.

Open and caveats:

- DRC: sign-off's drc ran on 150 of the 198 windows in 30 draws (the default
  and seeds 1 to 25, 27, 29, 31, 33), all clean. The other 48 windows, most of
  them along the SRAM row and the east and north edges, rest on the flow's own
  KLayout deck run as a stand-in (`make drc-standin`), whose markers outside
  the macros fall in rules that sign-off counts as stock, ACTIVE.LUP.1 aside.
  That latch-up rule reaches past the stand-in's 2 um halo; with a 32 um halo
  window (16,9) was clean, and windows (14,6) and (9,10) timed out after 30
  minutes each and stay unchecked for it (runs/release_2.0.rst, DRC
  coverage).
- The trial stepping (runs/trial_stepping_2.0.rst) is a record and no
  release: its views, model check, clock margin and DRC draws were not run,
  and the idle power fault, which reads the ID register, is not planted there.
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates.
  Hold at the SRAM input pins at FF is +25.0 ps at worst (u_lvl_idtx), an
  estimate from those views (`make macro-hold`).
- The RTL comparison rests on 64 random runs of 20,000 cycles for 596 of
  20,655 compare points (the dequantizer's product bits).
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
- Placement is sensitive: moving the reset synchronizers' start box by 1.7 um
  moved routed setup by about 12 ps on the same guides, so the floorplan
  candidates were judged on three placements each
  ([runs/floorplan_2.0.rst](runs/floorplan_2.0.rst)). The band placement
  costs 0.5% of wire and puts the IDTX and WHT tables 30.7 and 40.8 um from
  their lanes (lookups +46.1 and +45.5 ps at SS).
- The bump array (50 um, checkerboard) must be confirmed by the chip's bump
  plan, and chip timing must derate the timing models by the block's 5%
  ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage, mutants), the check of the flow scripts against
OpenROAD's commands, the check of every committed file for machine paths,
the unit benches (the counter-wrap run of the top-level bench among them),
the testbench on the RTL in the four-state simulator with its planted
unknown outputs (`make bench-four-state`), the SRAM read-check plants (`make
check-sram-plants`), and the flow of the present RTL through placement with
sign-off's early checks, the floorplan and scan check and the equivalence
proof of the placed netlist. It takes five to ten minutes.

    make signoff

builds the layout from synthesis through floorplan, placement, clock tree,
routing, leakage recovery and the final stage to GDS in `build/txd/`, writes
the hand-off views, runs the whole sign-off and then the project's own
checks.

    make release

adds the model check (`make model-check`) and the sign-off command's release
bars. On a built layout, `make clock-margin`, `make ir-phases`, `make
rate-lookup`, `make gate-enables` and `make macro-hold` give the clock pin
margin, the drop at 14 bump alignments, the rate-table lookups, the SRAM gate
enables and the hold at the SRAM pins ([doc/checks.rst](doc/checks.rst)).
`make trial` applies the metal-only patch `flow/eco/trial_2_0.txt` (written by
`make stepping-patch`) to the routed layout in `build/trial/`, compares its
DEF and GDS with the base's, times every endpoint in the fan-out of the
touched nets in both layouts (`make fanout-slack`), synthesizes the RTL with
the stepping's version byte and runs the stepping's sign-off with [frozen]
(`signoff/txd_trial.toml`). `make drc-undrawn` and `make drc-standin` list the
windows that no sign-off drc draw covered and run the flow's own deck on
them. `make views` writes the hand-off views into `build/txd/views/`: GDS,
LEF, Liberty at SS and FF of the functional and the scan shift mode,
netlist, SPEF, the SDC of both modes, the Vt and power reports and the scan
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
