# Uttoxeter-TXD

Uttoxeter-TXD (`txd`) is the 4x4 screen-content transform decision and
reconstruction path of an AV1 encoder, hardened as one ASAP7 macro at 1.0 GHz
and placed twice on the chip. For every 4x4 block it computes the DCT_DCT,
IDTX and lossless Walsh-Hadamard candidates, picks the one with the lowest
J = D + lambda x R, sends its levels to the entropy coder and its
reconstruction back to the predictor. It takes one block every 8 cycles and
returns each reconstruction at most 46 cycles after the block's last beat.

Release 1.2 sets the ID register's version byte to 0x02 (releases 1.0 and
1.1 both read 0x01) by a metal-only change of release 1.1: the routed
database of release 1.1 is rebuilt from its commit with its own flow and
held to its checksums, three spare gates of the register file are connected
in metal (new wire on M2 and M3, wire cut back on M4 and M5, vias V1 to V4),
and seven nets are routed again. No cell is added,
removed, moved or resized, and every base layer of the GDS equals release
1.1's. It also answers the findings H9 to H15 of the release 1.1 review
([doc/design_review.rst](doc/design_review.rst)). Release 1.2 is commit
`4fe010b`. Its sign-off figures come from run release-1.2-clean, `make
release` in a clean clone of that commit with an empty build folder, and
the comparison of its GDS with release 1.1's layer by layer from run
release-1.2-main, because the clean run's `make release` did not yet include
that comparison ([runs/release_1.2.rst](runs/release_1.2.rst)). Later commits
change documents and run records, add that comparison to `make release` and
add the fan-out timing of metal-only changes, and none of them changes the
layout.

To build an earlier release, clone the repository afresh, check out its
commit and run `make release` there with an empty build folder: release 1.1
is commit `947cdac` ([runs/release_1.1.rst](runs/release_1.1.rst)) and release
1.0 commit `4739e15` ([runs/release_1.0.rst](runs/release_1.0.rst)). `make
base` in this checkout rebuilds release 1.1's layout alone, in
`build/base-1.1/`, as the base of release 1.2.

![floorplan](doc/floorplan.png)

The picture is the floorplan of the routed layout of release 1.2, whose
placement is release 1.1's (run release-1.2-main): the seven SRAM macros along the south edge, standard cells
shaded by unit (cells that synthesis left without a unit name take the unit of
the registers they connect to), the IDTX and WHT rate tables in their regions
beside their lanes, and the pins by interface on the west, east and north
edges. The routed view is [doc/layout_routed.png](doc/layout_routed.png).

## Targets and results

Figures of run release-1.2-clean
([runs/release_1.2.rst](runs/release_1.2.rst)), whose sign-off report gives
the slacks below, except the per-layer GDS comparison with the base, the DRC
draws at further seeds, the clock pin margin and the SRAM hold, which come
from run release-1.2-main on the same layout (identical files), with release
1.1 (run release-1.1-clean) beside them. The RTL was frozen at commit
`9df3b4f` and changed after that at `427c500` (findings D1 and D5), `6c06dfd`
(H5, the SRAM gates) and `e3d4026` (H9, the version byte).

| target | limit | release 1.2 | release 1.1 | status |
|---|---|---|---|---|
| clock clk, SS 0.63 V 100 C, 5% OCV, 30 ps | setup slack >= 0, no loss against 1.1 | +36.0 ps | +36.0 ps | met |
| hold at SS and FF, 8 ps | hold slack >= 0, no loss | +11.9 ps at FF, +39.2 ps at SS | +11.9 ps, +39.2 ps | met |
| scan shift mode, 100 MHz | setup and hold >= 0, no loss | +737.7 ps setup, +11.9 ps hold | +737.2 ps, +11.9 ps | met |
| metal-only change of 1.1 | no cell added, removed, moved or resized; base layers equal | 0 / 0 / 0 / 0 cells, 7 nets rerouted; base layers equal, M2 to M5 and V1 to V4 changed (run release-1.2-main) | - | met |
| ID register | version byte tells the releases apart | 0x54584402 | 0x54584401 | met |
| block interval (workload run) | <= 8 cycles | 8.0 cycles | 8.0 | met |
| latency, last beat to last reconstruction beat | <= 46 cycles | 41 cycles, worst of all runs; 39 for an isolated block | 41, 39 | met |
| Vt mix after leakage recovery | SLVT <= 25%, RVT >= 35% | SLVT 0%, RVT 92.0%, LVT 8.0% | same | met |
| idle power, standard cells at TT | <= 15% of sustained | 0.499 mW against 15.561 mW, 3.2% | 3.2% | met |
| idle power, whole block with SRAMs at TT | <= 15% of sustained | 1.401 mW against 29.555 mW, 4.7% | 4.7% | met |
| outline, die area goal | 1.6:1, 52% starting utilization, die <= 19,130 um2 | 174.906 x 109.350 um (19,126 um2), 55.1% routed | same | met |
| static IR drop, per rail, 3 mW per SRAM, R0 | <= 3% | VDD 1.90%, VSS 2.12% (estimate) | 1.89%, 2.12% | met |
| static IR drop at other bump alignments and orientations | <= 3% | not run again: no cell or supply wire changed | worst MX 2.41% of 14 | met in 1.1 |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply rails on M1 and M2, straps on M8 and M9 | same | met |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 0 judged markers in each of 49 draws, 166 of 198 windows drawn | 0 in five draws, about 103 windows | met where drawn |
| LVS, equivalence, RTL match | pass | pass, equivalence against the resynthesized RTL | pass | met |
| coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 100% | met |
| mutants (all, control) | >= 85%, >= 70% | 96.7% (29 of 30), 95% (19 of 20) | same | met |
| hand-off views | rebuilt equal to the committed ones; models within bounds of flat timing | 11 of 11 equal, LEF equal to 1.1's; model check worst -1.46 ps | -1.46 ps | met |
| size | plan about 43,500 logic and 50,000 placed cells, ceiling 100,000 | 34,529 after synthesis (sign-off's count, SRAMs aside), 38,879 placed with 450 spare and tie cells | 34,497, 38,879 | below plan (Size section of the plan) |

The worst path of each mode and corner, from sign-off's slack check of run
release-1.2-clean (the shift mode's hold paths are the functional ones):

| mode, corner | setup | hold |
|---|---|---|
| func, SS | +36.0 ps, u_dct.u_fwd.column_result[0][1] to u_dct.u_fwd.even_next[14]/D | +39.2 ps, u_dct.u_inv_row.even_product[0] to u_dct.u_inv_row.odd_major[0]/SI |
| func, TT | +200.3 ps, in_valid to u_input.ready_q/D | +20.9 ps, axi_wdata[18] to u_regs.tbl_wr_data[18]/D |
| func, FF | +285.3 ps, in_valid to u_input.ready_q/D | +11.9 ps, axi_wdata[21] to u_regs.tbl_wr_data[21]/D |
| shift, SS | +737.7 ps, rst_n to u_rst_sync_core.sync_stage1/D | +39.2 ps, as func SS |
| shift, TT | +811.8 ps, rst_n to u_rst_sync_core.sync_stage1/D | +20.9 ps, as func TT |
| shift, FF | +853.9 ps, rst_n to u_rst_sync_core.sync_stage1/D | +11.9 ps, as func FF |

Output paths are reported apart: the worst output setup is +64.7 ps at SS
(u_rst_sync_core.sync_stage3 to rec_valid) and the worst output hold +63.5 ps
at FF (u_output.beat_data[0][62] to ec_data[62]).

## Status

Closed: the whole sign-off with [frozen] passes on the release 1.2 layout
(SIGNOFF PASS, 32 checks, frozen and the record among them, eight planted faults caught), and so do the project's own checks (scan shift
through all eight chains, the four-state reset simulation, idle power of the
whole block and of the standard cells, the Vt mix, the spare cells with the
patch's, the SRAM reads on the netlist), the model check of two copies on one top against flat timing, and
the release bars (`signoff run --release`, nine planted faults), all in run
release-1.2-clean. The hand-off views are committed in [views/](views/), and
every whole run compares them with the build. CI runs the model's
self-test, the sign-off command on the sources with coverage and mutants,
the checks of the flow scripts against OpenROAD and of every committed file
for machine paths, the unit benches, and the flow through placement with
the early checks, the floorplan and scan check and the equivalence proof.

Open and caveats:

- DRC: the deck runs on 40 of the die's 198 windows a draw. 49 draws (the
  default and seeds 1 to 48) covered 166 windows, all clean, the windows of
  the rerouted nets among them. 32 windows were never drawn and stay
  unchecked: columns and rows (0,0) (3,0) (7,0) (8,0) (15,0) (0,1) (3,1)
  (4,1) (7,1) (12,1) (15,1) (1,2) (3,2) (4,2) (7,2) (8,2) (11,2) (13,2)
  (0,3) (3,3) (11,3) (13,3) (17,4) (17,5) (16,6) (17,6) (17,7) (16,8) (15,9)
  (1,10) (13,10) (17,10), column 0 west and row 0 south, most of them over
  the SRAM row ([runs/release_1.2.rst](runs/release_1.2.rst)).
- Every SRAM figure rests on the kit's abstract, typical-only SRAM views:
  paths into the macros, their power and the static drop are estimates.
  Hold at the SRAM input pins at FF is +20.7 ps at worst (u_lvl_idtx), an
  estimate from those views (`make macro-hold`).
- The RTL comparison rests on 64 random runs of 20,000 cycles for 595 of
  20,622 compare points (the dequantizer's product bits).
- The patch costs the read path of ID bit 1 in the register file about 61 ps
  of setup slack (one AO22 more), seen in the shift mode and in axi_clk's
  minimum period in the Liberty view (829.8 to 837.1 ps at SS), but hidden in
  the worst slack of every check. Every endpoint in the fan-out of the seven
  touched nets keeps at least +29.5 ps of hold and +270.7 ps of setup
  ([runs/release_1.2.rst](runs/release_1.2.rst), Fan-out of the touched nets).
- Spares (H12): the spare flops are clocked only by their units' gated clocks,
  have no reset and are on no scan chain, and there is no spare clock gate,
  so a metal-only fix that needs a flop on the ungated clock, a reset flop or
  a new gate enable cannot be made until new base layers add such spares.
  Version bits 2 to 7 need three or four spare gates each
  ([doc/integration.rst](doc/integration.rst)).
- Sign-off's [frozen] `layers` list names the layers that must not change, so
  the configuration holds M6 to M9 and V5 to V8 and names the changed M1 to
  M5 and V1 to V4 in its reason.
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
- The chip must keep the clk and axi_clk pins within 43.0 ps (axi_clk late)
  and 44.9 ps (early) at FF, the largest skews at which every path inside
  the block passes; with the port paths the limit with axi_clk late is
  36.2 ps (a scan_in hold path that the kit's scan flop checks in every
  mode). The constraints allow 10 ps ([doc/integration.rst](doc/integration.rst)).
- The drop at the 14 bump alignments and orientations was not run again on
  1.2, because no cell or supply wire changed; the bump array (50 um,
  checkerboard) must be confirmed by the chip's bump plan, and chip timing
  must derate the timing models by the block's 5%
  ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, the sign-off command on the sources (lock,
design, bench, coverage, mutants), the check of the flow scripts against
OpenROAD's commands, the check of every committed file for machine paths,
the unit benches (the counter-wrap run of the top-level bench among them),
and the flow of the present RTL through placement with sign-off's early
checks, the floorplan and scan check and the equivalence proof of the placed
netlist. It takes five to ten minutes.

    make signoff

rebuilds release 1.1's layout from its commit in `build/base-1.1/` (`make
base`, held to its release checksums), applies the metal-only change of
`flow/eco/version_1_2.txt` to it as the final stage of `build/txd/`, streams
the GDS, writes the hand-off views, runs the whole sign-off and then the
project's own checks (scan shift, four-state reset, idle power, Vt mix,
spare cells).

    make release

adds, for a metal-only change, the per-layer GDS comparison with the base
(`make metal-compare`), then the model check (`make model-check`) and the
sign-off command's release bars. On a built layout, `make metal-compare`
compares the GDS with the base's layer by layer, and `make clock-margin`,
`make ir-phases`, `make rate-lookup`, `make gate-enables` and `make macro-
hold` give the clock pin margin, the drop at 14 bump alignments, the rate-
table lookups, the SRAM gate enables and the hold at the SRAM pins
([doc/checks.rst](doc/checks.rst)). `make fanout-slack` times every endpoint
in the fan-out of the nets that a metal-only change touched, in the base and
the changed layout. `make views` writes the hand-off views into
`build/txd/views/`: GDS, LEF, Liberty at SS and FF of the functional and the
scan shift mode, netlist, SPEF, the SDC of both modes, the Vt and power
reports and the scan description. `make views-commit` copies the text views
into `views/` ([doc/handoff.rst](doc/handoff.rst)). With `LAYOUT_SOURCE=flow`,
the flow of this checkout builds the layout from its own synthesis instead, as
for new base layers.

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
