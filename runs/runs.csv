run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2,cells,record
grid-m8-wide,341f2d4,floorplan (failed),,,,,,,,power_grid.rst
grid-m8-narrow,341f2d4,floorplan (failed),,,,,,,,power_grid.rst
grid-m9-third,341f2d4,floorplan,,,,,,,,power_grid.rst
first-place,341f2d4,detailed placement,33.5,0.0,23.2,0,,5479,36454,first_placement.rst
backend-first-route,341f2d4,final,46.1,0.0,13.9,1546,4120,5757,39220,backend_routing_layers.rst
backend-no-cut,341f2d4,gds,37.0,0.0,9.6,0,4120,5714,38778,backend_clock_tree.rst
backend-gates-held,341f2d4,gds,24.4,0.0,11.1,0,4120,5693,38509,backend_clock_tree.rst
eco-leakage,9df3b4f,final,25.6,0.0,9.5,0,,5809,39047,eco_leakage.rst
signoff-1,9df3b4f,whole sign-off,31.5,0.0,10.2,0,2909,5809,39047,signoff_1.rst
grid-m8-macros,9df3b4f,gds,24.9,0.0,9.2,,0,5723,38334,power_grid.rst
grid-m7-wide,9df3b4f,gds,37.7,0.0,10.7,,1478,5759,38594,power_grid.rst
grid-m7-cut,9df3b4f,gds,26.2,0.0,10.7,,0,5707,38155,power_grid.rst
grid-m7-dense,9df3b4f,gds,29.4,0.0,11.3,,0,5699,38080,power_grid.rst
place-9df3b4f,9df3b4f,detailed placement,8.7,0.0,22.9,0,,5453,35572,
signoff-2,9df3b4f,whole sign-off (PASS),33.4,0.0,11.1,0,0,5699,38080,signoff_2.rst
signoff-clean,9df3b4f,whole sign-off from a clean checkout of ebda105 (PASS),33.4,0.0,11.1,0,0,5699,38080,signoff_2.rst
signoff-3,427c500,whole sign-off (FAIL: bench copy in between),34.2,0.0,10.6,0,0,5758,38673,signoff_3.rst
signoff-4,427c500,whole sign-off (PASS),34.2,0.0,10.6,0,0,5758,38673,signoff_3.rst
release-check,427c500,release bars (PASS),34.2,0.0,10.6,0,0,5758,38673,signoff_3.rst
grid-m9-stack,9df3b4f,gds and sign-off layout checks (grid candidate),28.3,0.0,11.2,0,0,5759,38637,power_grid.rst
grid-m9-half-step,9df3b4f,gds and sign-off layout checks (grid candidate),31.9,0.0,11.8,0,0,5713,38205,power_grid.rst
grid-m8-widened,9df3b4f,gds and sign-off layout checks (grid candidate),30.9,0.0,10.8,0,13,5750,38555,power_grid.rst
grid-m8-widened-edge,9df3b4f,gds and sign-off layout checks (grid candidate),25.3,0.0,11.7,0,0,5728,38341,power_grid.rst
grid-m8-widened-own,9df3b4f,gds and sign-off layout checks (grid candidate),25.3,0.0,11.7,0,0,5728,38341,power_grid.rst
release-main,427c500,make release (whole sign-off PASS; release bars PASS),30.0,0.0,10.7,0,0,5717,38270,release_1.0.rst
record-1.0,427c500,whole sign-off with --record (PASS),30.0,0.0,10.7,0,0,5717,38270,release_1.0.rst
release-clean,427c500,make release from a clean clone of 4739e15 (PASS),30.0,0.0,10.7,0,0,5717,38270,release_1.0.rst
release-1.1-main,6c06dfd,whole sign-off with --record (PASS); own checks and model check PASS,36.0,0.0,11.9,0,0,5792,38879,release_1.1.rst
release-1.1-clean,6c06dfd,make release from a clean clone of 947cdac (PASS; release bars PASS),36.0,0.0,11.9,0,0,5792,38879,release_1.1.rst
release-1.2-main,e3d4026,metal-only change of 1.1 and whole sign-off with [frozen] and --record (PASS); own checks and model check PASS,36.0,0.0,11.9,0,0,5792,38879,release_1.2.rst
release-1.2-clean,e3d4026,make release from a clean clone of 4fe010b (PASS; release bars PASS),36.0,0.0,11.9,0,0,5792,38879,release_1.2.rst
release-2.0-main,ced3f6c,flow from synthesis to GDS and whole sign-off with --record (PASS); own checks and model check PASS,48.5,0.0,11.6,0,0,5830,39263,release_2.0.rst
trial-2.0,ced3f6c,metal-only stepping of the 2.0 layout (version 0x20 to 0xDF) and its sign-off with [frozen]; with --record SIGNOFF PASS,48.5,0.0,11.6,0,0,5830,39263,trial_stepping_2.0.rst
release-2.0-clean,ced3f6c,make release from a clean clone of c4f4108 (PASS; release bars PASS),48.5,0.0,11.6,0,0,5830,39263,release_2.0.rst
unknown-plants-bdfe8bc,bdfe8bc,four-state RTL runs of make check-unknown-plants (PASS; the workload passed without a plant and 3 of 3 plants failed with their lines),,,,,,,,
paths-1.2,e3d4026,slack by kind of path at 1000 ps on the final netlist and SPEF; six timer sessions (make path-kinds),32.9,0.0,12.5,,,5792,38879,release_2.0.rst
paths-2.0,ced3f6c,slack by kind of path at 1000 ps on the final netlist and SPEF; six timer sessions (make path-kinds),43.4,0.0,12.1,,,5830,39263,release_2.0.rst
paths-2.0-signoff-spef,ced3f6c,as paths-2.0 with the SPEF of sign-off's own extraction in place of the flow's,48.5,0.0,11.6,,,5830,39263,release_2.0.rst
paths-2.0-833,ced3f6c,slack by kind of path at 833 ps (1200 MHz constraints) on the 2.0 final netlist and SPEF; six timer sessions (make path-kinds),-123.6,-114938.3,12.1,,,5830,39263,timing_plan_3.0.rst
latchup-2.0,ced3f6c,ACTIVE.LUP.1 alone over the whole release 2.0 GDS (flat; 0 markers in 32 min) and the tie distance of every device (farthest 12.40 um of 30),,,,,0,5830,39263,latchup_2.0.rst
latchup-flow-833,26a9af1,ACTIVE.LUP.1 alone over the whole GDS of the flow's 833 ps layout (flat; 0 markers in 42 min) and the tie distance of every device (farthest 12.40 um of 30),-6.4,-21.2,13.0,,0,6048,41634,latchup_2.0.rst
closure-rl,26a9af1,flow to routing at 833 ps with RVT and LVT at medium synthesis effort,-6.4,-21.3,12.3,0,,6047,41634,closure_3.0.rst
closure-slvt,26a9af1,flow to leakage recovery at 833 ps with RVT LVT and SLVT at medium effort; sign-off slack clocks electrical PASS,14.3,0.0,10.7,0,,5867,39857,closure_3.0.rst
closure-slvt-p,26a9af1,as closure-slvt with the reset synchronizers' start box 0.01 of the core east,16.3,0.0,10.7,0,,5882,39895,closure_3.0.rst
closure-slvt-q,26a9af1,as closure-slvt with the start box 0.01 of the core west,28.0,0.0,11.4,0,,5916,40245,closure_3.0.rst
closure-high,26a9af1,as closure-slvt at high synthesis effort; sign-off slack clocks electrical PASS,47.1,0.0,9.9,0,,5852,39631,closure_3.0.rst
closure-high-p,26a9af1,as closure-high with the start box east,30.9,0.0,10.0,0,,5816,39460,closure_3.0.rst
closure-high-q,26a9af1,as closure-high with the start box west,39.7,0.0,10.1,0,,5826,39449,closure_3.0.rst
closure-grid,26a9af1,as closure-high with guide seeds on an even grid,40.2,0.0,10.6,0,,5862,39897,closure_3.0.rst
closure-grid-p,26a9af1,as closure-grid with the start box east,31.6,0.0,10.9,0,,5844,39736,closure_3.0.rst
closure-grid-q,26a9af1,as closure-grid with the start box west,41.7,0.0,11.1,0,,5822,39370,closure_3.0.rst
release-3.0-main,26a9af1,flow from synthesis to GDS at 833 ps and whole sign-off of txd_1200 and txd with --record (both PASS); own checks and model check PASS; drop at 14 alignments; latch-up clean,38.7,0.0,10.5,0,0,5822,39379,release_3.0.rst
release-3.0-clean,26a9af1,make release from a clean clone of ae27601 (txd_1200 and txd PASS with the record; release bars PASS),38.7,0.0,10.5,0,0,5822,39379,release_3.0.rst
trial-3.0,26a9af1,metal-only stepping of the 3.0 layout (version 0x30 to 0xCF) and its sign-off with [frozen] and --record (SIGNOFF PASS),38.7,0.0,10.5,0,0,5822,39379,release_3.0.rst
bench-3.1,331292b,testbench on the 3.1 RTL: lock design and bench of both configurations and coverage and mutants of the grade (PASS); unit benches and four-state runs passed; twelve PROTO_SEEN plants failed,,,,,,,,bench_3.1.rst
checks31-3.0,26a9af1,release checks with their bars on the 3.0 layout: clock pin margin 40.2 ps (FF; bar 10); enable slack +44.6 ps; SRAM pin hold +25.1 ps (estimate); latch-up clean,,,,,,5822,39379,checks_3.1.rst
checks31-faults,26a9af1,one planted fault for each of the four bars above on the 3.0 layout (make release-faults targets); each check failed on its bar,,,,,,5822,39379,checks_3.1.rst
checks31-bin,26a9af1,the 1000 MHz bin on the 3.0 layout: clock pin margin 40.2 ps (FF) and 97.8 ps (SS); its functional constraint view; idle power 4.2% and SRAM reads with the bin's clock,,,,,,5822,39379,checks_3.1.rst
drop-3.0,26a9af1,make ir-phases on the release 3.0 layout at 32 placements for txd_1200 and txd (failed: disk full for ten runs of the bin and a tied worst pin in the table),,,,,,,,drop_3.1.rst
drop-3.0-rerun,26a9af1,the ten runs of the bin without figures in drop-3.0 and the tables of all 64 runs,,,,,,,,drop_3.1.rst
drop-3.0-plant,26a9af1,make ir-phases at R0 with 7 of 20 VDD feed points (planted fault of the drop bar),,,,,,,,drop_3.1.rst
eco-3.1-first,7bcbc09,metal-only stage of release 3.1 with the AO22 on the STATUS select _28938_ (0 markers; rejected: the router moved net963's via stack on M4 to M6),36.7,0.0,11.3,0,0,5822,39379,release_3.1.rst
eco-3.1,7bcbc09,metal-only stage of release 3.1 with the select's inverse through a NOR2 (15 nets on M2 and M3 only; 0 markers; 0 antennas),36.7,0.0,11.3,0,0,5822,39379,release_3.1.rst
release-3.1-main,7bcbc09,working checkout: the stepping with its reference netlist and proof; whole sign-off of txd_1200 (all but rebuilt passed before the views were committed) and of txd (SIGNOFF PASS); eco plants; fan-out timing; path kinds,38.7,0.0,10.5,0,0,5822,39379,release_3.1.rst
release-3.1-clean,7bcbc09,make release from a clean clone of 77e1ef1: base rebuilt with its checksums; txd_1200 and txd SIGNOFF PASS with [frozen] and the record; own checks of both; model check; release checks; stand-in; release bars PASS (2 h 12 min 46 s),38.7,0.0,10.5,0,0,5822,39379,release_3.1.rst
drc-standin-3.0,26a9af1,DRC stand-in with its bar on the 54 windows of the 3.0 GDS that no sign-off draw reached (pass; 65434 markers; 0 refused),,,,,0,5822,39379,drc_3.1.rst
drc-standin-fault-3.0,26a9af1,stand-in on the 3.0 GDS with M2 bars planted 10 nm from wires in windows 6;1 and 17;5 (caught: M2.S.1 refused in both),,,,,,5822,39379,drc_3.1.rst
drc-standin-3.1,7bcbc09,DRC stand-in on the 54 undrawn and 4 changed windows of the 3.1 GDS (pass; 73027 markers; 0 refused),,,,,0,5822,39379,drc_3.1.rst
drc31-seeds,7bcbc09,sign-off drc draws of the 3.1 GDS at seeds 16 19 20 23 24 25 29 31 (all PASS; 0 judged markers; 153 of 198 windows drawn with the 3.0 draws),,,,,0,5822,39379,drc_3.1.rst
map-3.1,77e1ef1,density and congestion map of the 3.1 final database (global route again: 805 full gcells and none over; 28.3% of the rows under 20% density),,,,0,,5822,39379,floorplan_4.0.rst
standin31-repeat,2dbf95a,DRC stand-in before the shape judgement on the 58 windows of run drc-standin-3.1 (pass; 73027 markers; 0 refused),,,,,0,5822,39379,drc_standin_4.0.rst
standin40-3.1,25ed729,DRC stand-in judged by shape with the DEF on the 58 windows of run drc-standin-3.1 (pass; 73027 markers; 0 refused; 419 on LEF shapes and 63985 on grid shapes alone),,,,,0,5822,39379,drc_standin_4.0.rst
standin40-drawn-3.1,25ed729,DRC stand-in judged by shape on the 11 windows of DRC_DRAWN_WINDOWS of the 3.1 GDS (pass; 19960 markers; 0 refused),,,,,0,5822,39379,drc_standin_4.0.rst
standin40-fault-3.1,ff8f85c,make drc-standin-fault on the 3.1 GDS with an M4 wire of a routed net past pin rd_out[0] of u_inbuf0 to 12 nm from the stripe in window 1;0 and the M2 bars (caught: M4.S.2 refused in 1;0 for the routed wire; M2.S.1 in 6;1 and 17;5),,,,,,5822,39379,drc_standin_4.0.rst
standin31-fault-pin,2dbf95a,DRC stand-in before the shape judgement on window 1;0 of the GDS with the planted pin wire (pass; 1005 markers; the fault not caught),,,,,,5822,39379,drc_standin_4.0.rst
rtl40-version,f52c57b,synthesis and placement of the version 0x40 RTL in release 3.1's outline (without residual copies),-6.9,-6.9,21.4,0,,5555,36791,active_row_4.0.rst
rtl40-copies,3d27429,synthesis and placement with the residual copies in release 3.1's outline; equivalence proved; floorplan check failed on starting utilization 53.1%,-8.8,-11.0,21.7,0,,5725,37989,active_row_4.0.rst
drop31-excluded,7bcbc09,ir check at the four excluded placements of each configuration on the 3.1 layout (8 runs; figures equal to drop-3.0),,,,,,5822,39379,checks_4.0.rst
drop31-table,7bcbc09,make ir-table on the 64 runs of the 3.1 layout with IR_BAR 2.7 and IR_EXCLUDED (both tables pass; worst allowed R180 VDD 2.601%),,,,,,5822,39379,checks_4.0.rst
drop31-table-faults,7bcbc09,the same tables with MX off the list / R180 on it / IR_BAR 2.6 / IR_VARIANTS r0 (grade's table fails on each),,,,,,5822,39379,checks_4.0.rst
version-check,7bcbc09,make release-version (fails: chapter 3.0 and 0x30 against VERSION 0x31); copies at 3.1 pass,,,,,,,,checks_4.0.rst
bin-plants,7bcbc09,check-unknown-plants with design_1000.json (pass at 1.0 ns); bin's clock gate fault by hand (idle_power FAIL 19.9%),,,,,,5822,39379,checks_4.0.rst
4.0-a,4e23506,flow from synthesis to routing on the 4.0 outline with the settings of 3.1 (clk insertion 228.9 ps at SS after routing; kept as the start),29.5,0.0,11.2,0,0,5840,39753,floorplan_4.0.rst
4.0-b,fe3e12b,flow to the final stage with ICGx4 LVT clock gates and the WHT registers in a region (insertion 197.2 ps); sign-off slack clocks electrical placement macros grid routing PASS,34.7,0.0,11.3,0,0,5827,39561,floorplan_4.0.rst
4.0-c,517708f,flow to the final stage with M9 straps symmetric about the middle of the die and spare reset inverters dont_touch (insertion 200.4 ps),37.0,0.0,11.1,0,0,5834,39546,floorplan_4.0.rst
4.0-d,f52c57b,flow to the final stage with the version 0x40 RTL (insertion 210.4 ps; 9.1% of the rows under 20% density); sign-off slack and power PASS,30.9,0.0,12.0,0,0,5817,39229,floorplan_4.0.rst
4.0-e,7a6e171,as 4.0-d to routing with a clock tree slew aim of 55 ps (insertion 204.5 ps; same seven levels; dropped),31.8,0.0,10.0,0,0,5797,39052,floorplan_4.0.rst
4.0-f,990261a,as 4.0-d to the final stage with placement density 0.58 and regions sized to their cells (insertion 194.7 ps; 6.0% of the rows under 20%); sign-off slack and power PASS,32.3,0.0,11.6,0,0,5789,38891,floorplan_4.0.rst
4.0-g,7a6e171,as 4.0-f with the select and register-file guides 0.04 of the core east (insertion 195.0 ps; 6.2% of the rows under 20%; dropped),33.1,0.0,11.3,0,0,5798,39076,floorplan_4.0.rst
map-4.0-h,990261a,density and congestion map of the final database of run 4.0-h on the 99.9 um die (global route again: 603 full gcells and none over; 6.9% of the rows under 20% density),,,,0,,5804,39092,floorplan_4.0.rst
4.0-i,ae4b0ca,as run 4.0-h from the clock tree on with the tree builder offered 20 ps of useful skew (layout equal to that of 4.0-h byte for byte; dropped),35.0,0.0,11.6,0,0,5804,39092,active_row_4.0.rst
trial-4.0-checks,f332274,make trial-checks on the 4.0 layout (version 0x40 to 0xCF by 5 pin moves; 10 nets on M2 and V1 only; layer comparison pass with M1 only inside cell pins; router's rule check 0 violations; both layout plants caught; clock margin 57.2 and 67.8 ps as the base),35.0,0.0,11.6,0,0,5804,39092,trial_stepping_4.0.rst
trial-4.0,f332274,make trial on the 4.0 layout with its sign-off with [frozen] and --record (plants caught again; SIGNOFF PASS with 29 checks and 7 planted faults),35.4,0.0,11.3,0,0,5804,39092,trial_stepping_4.0.rst
4.0-h,990261a,layout of the 159.84 x 99.9 um die with the release's guides (the first release-4.0-main); grade sign-off 30 checks passed and record failed on the moved outline; bin SIGNOFF PASS with --record; sign-off setup +35.4 ps hold +11.3 ps power 53.240 mW,35.0,0.0,11.6,0,0,5804,39092,floorplan_4.0.rst
drop-4.0-h,990261a,drop at 16 placements of the grade on the layout of 4.0-h (MX with the array 25 um north 3.87% and with VSS at (25; 25) 4.08%; with 25 um east too 3.33% and 3.46%; the bump row at the south edge falls 0.1 um outside the 99.9 um die; stopped),,,,,,5804,39092,floorplan_4.0.rst
4.0-j,c73fe50,as 4.0-h on a die 100 um high (north margin 2.26 um); sign-off setup +32.7 ps hold +7.9 ps power 53.239 mW; drop MX VSS 25 um north 2.01% and R180 25 um north 2.20%,34.1,0.0,7.4,0,0,5823,39318,floorplan_4.0.rst
4.0-k,c73fe50,as 4.0-j with repair on extracted wires at 10 ps of hold; sign-off setup +32.6 ps hold +12.2 ps power 53.265 mW (dropped),34.2,0.0,12.5,0,0,5857,39722,floorplan_4.0.rst
4.0-l,c73fe50,as 4.0-k with repair on extracted wires at 40 ps of setup as well; sign-off setup +39.2 ps hold +12.2 ps power 53.278 mW (kept: the release layout),40.6,0.0,12.5,0,0,5857,39723,floorplan_4.0.rst
map-4.0,c73fe50,density and congestion map of the final database of run release-4.0-main (4.0-l) on the 100 um die (global route again: 549 full gcells and none over; 5.4% of the rows under 20% density),,,,0,,5857,39723,floorplan_4.0.rst
rebuild-4.0-l,9afd974,flow from synthesis to the final stage in the map's build folder for make check-floorplan and make rate-lookup (floorplan to final databases byte for byte those of run 4.0-l; floorplan check 46 of 46 passed),40.6,0.0,12.5,0,0,5857,39723,floorplan_4.0.rst
drc40h-seeds,606d616,sign-off drc draws of the 4.0-h GDS (99.9 um die) at seeds 1 to 35 (all PASS; 0 judged markers; 136 of 160 windows drawn),,,,,0,5804,39092,drc_4.0.rst
standin-trial-4.0-h,ed69aa8,DRC stand-in on 9 windows of the 4.0-h GDS with the list before M9.S.8 was judged on the grid (pass; 10343 markers; all 72 M9.S.8 markers passed as cuts),,,,,0,5804,39092,drc_4.0.rst
drc-latchup-4.0-h,ed69aa8,ACTIVE.LUP.1 alone over the whole 4.0-h GDS (clean; 0 markers; farthest device 12.40 um from a tie in its well),,,,,0,5804,39092,drc_4.0.rst
drc-standin-4.0-h,1bfbe10,DRC stand-in on the 24 windows that no draw of 4.0-h reached (pass; 23486 markers; 0 refused; 333 on LEF shapes and 20912 on grid shapes alone),,,,,0,5804,39092,drc_4.0.rst
drc-standin-drawn-4.0-h,1bfbe10,DRC stand-in on the 12 windows of DRC_DRAWN_WINDOWS of the 4.0-h GDS (pass; 16285 markers; 0 refused),,,,,0,5804,39092,drc_4.0.rst
drc-standin-abutments-4.0-h,1bfbe10,DRC stand-in on the 7 other drawn windows at the three back-to-back SRAM pairs of the 4.0-h GDS (pass; 8674 markers; 0 refused; only grid markers within 0.5 um of the abutments),,,,,0,5804,39092,drc_4.0.rst
drc-standin-fault-4.0-h,1bfbe10,make drc-standin-fault on the 4.0-h GDS with the M4 pin wire in 1;0 and the M2 bars in 9;0 and 15;3 (caught: M4.S.2 refused for the routed wire; M2.S.1 in both),,,,,,5804,39092,drc_4.0.rst
drc40-seeds-l,9afd974,sign-off drc draws of the release GDS (4.0-l) at seeds 1 to 10 in the working checkout (all PASS; 0 judged markers; with the default draw 122 of 160 windows drawn),,,,,0,5857,39723,drc_4.0.rst
release-4.0-main,c73fe50,working checkout on the release layout 4.0-l: grade and bin whole sign-offs with --record SIGNOFF PASS (30 checks each); own checks of both; gate-enables macro-hold clock-margin pass; 30 of 32 drop runs of the grade,39.2,0.0,12.2,0,0,5857,39723,release_4.0.rst
release-4.0-clean,9afd974,make release in a clean clone of 9afd974 (2 h 27 min): grade SIGNOFF PASS; bin SIGNOFF PASS under the release bars; own checks; release checks all pass (ir-phases 64 runs; latch-up clean); model check PASS; stand-in FAIL (2 markers of M4.S.3/M4.S.4 at a routed wire in window 6;3); grade release bars run after it in the same clone SIGNOFF PASS,39.2,0.0,12.2,0,0,5857,39723,release_4.0.rst
trial-4.0-l-checks,9afd974,make trial-checks on the release layout 4.0-l (five pin moves; M2 +0.270/-1.080 um; M3 +0.036 um on bit 3; M1 only inside pins; route-drc 0 violations; both plants caught; clock pin margin 39.6/65.8 ps),,,,,0,5857,39723,trial_stepping_4.0.rst
trial-4.0-l,9afd974,sign-off of the trial on the release layout with [frozen] and --record (the command line of make trial by hand after trial-checks; SIGNOFF PASS; 30 checks; seven planted faults),39.2,0.0,12.2,0,0,5857,39723,trial_stepping_4.0.rst
drc-standin-160-4.0,c8657fc,DRC stand-in on all 160 windows of the 4.0 GDS with the judgement by shape (FAIL; 261922 markers; 3906 refused: 84 M4 tip-to-tip pairs at rail stack pads and 3700 short M4 and M5 runs),,,,,3906,5857,39723,drc_4.1.rst
drc-standin-160-4.1a,a4956c2,DRC stand-in on all 160 windows of the 4.1 stepping with M4.S.5 and M5.S.5 at lef_spacing (pass; 261604 markers; none refused),,,,,0,5857,39723,drc_4.1.rst
drop-4.1-a3b,0a7194f,supply metal of 4.1 with the corrected margin straps (MY and R180 on the array's corner 2.663 and 2.692%; router's rule check clean),,,,,0,5857,39723,drop_4.1.rst
release-4.1-main,b758986,working checkout on the 4.1 stepping: grade whole sign-off SIGNOFF PASS; release-version pass,39.2,0.0,12.2,0,0,5857,39723,release_4.1.rst
release-4.1-clean,b758986,make release in a clean clone of b758986: both whole sign-offs SIGNOFF PASS (31 checks); own checks; release checks all pass (ir-phases 64 runs; 32 required within 2.7%); model check PASS; FAIL at check-layout-plants (exit 2),39.2,0.0,12.2,0,0,5857,39723,release_4.1.rst
release-4.1-tail,48d7324,the release recipe's remaining steps by hand in the clone of release-4.1-clean (layout plants caught; release-version pass; stand-in 160 windows pass; grade release bars SIGNOFF PASS),39.2,0.0,12.2,0,0,5857,39723,release_4.1.rst
release-4.1-clean2,48d7324,make release in a clean clone of 48d7324 (grade sign-off passed; stopped with its session during ir-phases; no verdict),,,,,,5857,39723,release_4.1.rst
grid-alone-4.1,68af9a8,make drc-grid-alone on the base 4.0 DEF and the release 4.1 DEF (deck flat over the die on the grid's shapes from M2 up; 12 rules marked on each; M8.W.2 26266 -> 26078; M9.S.8 134 -> 136; no V8 rule),,,,,,5857,39723,drc_4.1.rst
release-4.1-final,cc08f5b,make release in a clean clone of cc08f5b (2 h 27 min; exit 0): both whole sign-offs SIGNOFF PASS (31 checks); own checks; release checks all pass (ir-phases 64 runs; 32 required within 2.7%; worst 2.692%); model check PASS; plants caught; release-version pass; stand-in 160 windows pass; grade release bars SIGNOFF PASS,39.2,0.0,12.2,0,0,5857,39723,release_4.1.rst
drc41-seed5-8,e856935,sign-off drc draws of the 4.1 release GDS at seeds 5 to 8 in the working checkout (all PASS; 0 judged markers; seeds 1 to 8 drew 114 of 160 windows; none of 0;0 to 0;3),,,,,0,5857,39723,drc_4.1.rst
