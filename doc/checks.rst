Own sign-off checks
===================

Four scripts cover the targets that the sign-off command does not measure.
They run on the final netlist and layout after the sign-off command, and
each can also be run alone on an earlier netlist. A script passes only when
it ends with ``pass`` and exits with 0. A missing file or tool, a simulation
or report that ends early, a time-out or a line that cannot be read is a
failure.

=====================  ============================  =====================================
make target            script                        reads
=====================  ============================  =====================================
``check-scan``         ``scripts/scan_shift.py``     netlist, cell LEFs
``check-reset``        ``scripts/reset_xcheck.py``   netlist
``check-idle-power``   ``scripts/idle_power.py``     netlist, DEF, SPEF, testbench
``check-vt``           ``scripts/vt_mix.py``         netlist
``own-checks``         all four                      fails if any of them fails
=====================  ============================  =====================================

The targets are defined in ``flow/checks.mk`` and take these variables.

=================  ================================  ================================================
variable           default                           use
=================  ================================  ================================================
``NETLIST``        ``$(BUILD)/final/txd.v``          netlist that is simulated and counted
``DEF``            ``$(BUILD)/final/txd.def``        layout for the power analysis
``SPEF``           ``$(BUILD)/final/txd.spef``       extracted parasitics; empty to estimate them
                                                     from placement
``CHECKS_BUILD``   ``$(BUILD)/checks``               logs, stimuli, dumps and reports
``NETLIST_SIM``    set in ``flow/checks.mk``         simulator command for a netlist, four-state,
                                                     without specify blocks, on one thread
=================  ================================  ================================================

For a placed layout, ``make own-checks NETLIST=build/txd/place/txd.v
DEF=build/txd/place/txd.def SPEF=`` runs the same checks with parasitics
estimated from placement.

Netlist simulation
------------------

The netlist is simulated in four states with zero cell delays and without
the specify blocks of the cell models. The kit gives Verilog models of its
RVT cells only, so the make rule writes a copy of them for each threshold,
renamed to the LVT and SLVT cell names, into the build folder. The two SRAM
macros are simulated with ``tests/netlist/sram_models.sv``, because the kit's
fakeram models OR a write into the old word instead of overwriting it. Every
flop and every macro word starts unknown.

Scan shift
----------

``scan_shift.py`` first traces each chain in the netlist backwards from
scan_out[k], through the AND with scan_mode, buffers, inverters and lock-up
latches, to a scan input. The trace gives the chain's flops and its polarity,
because the SDFH scan flops have only an inverting output. The chain must end
at scan_in[k], and every scan flop in the netlist must be on exactly one
chain.

The harness ``tests/netlist/scan_shift_tb.sv`` then holds scan_mode and
scan_en high and both resets inactive, and clocks both clock pins with the
same 100 MHz clock. All eight chains are shifted together with five sections
of stimulus, each longer than the longest chain: 0011 pairs, a walking one,
a walking zero, random bits and 0011 pairs again. The phase of the pairs
depends on the chain, and every chain gets its own place of the walking bits
and its own random bits, so two chains that were swapped cannot pass.

A chain passes when its output repeats its input exactly, at the polarity
that the netlist gives, at one delay and no other, and that delay equals the
number of flops traced in the netlist. No output cycle after that delay may
be unknown. The chain length is therefore measured by the walking bits and
compared with the stitched netlist, and the polarity is derived from the
netlist and confirmed by the simulation.

The check was seen to fail on two edited netlists.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
chain 3 cut, SI of its 401st flop tied to 0    chain 3 ends at the constant after 427 flops,
                                               400 scan flops are on no chain, and no delay
                                               repeats the input
scan_in[2] and scan_in[5] swapped at their     chains 2 and 5 start at the wrong port and no
input buffers                                  delay repeats the input
=============================================  ===============================================

Reset from unknown state
------------------------

``reset_xcheck.py`` runs the harness ``tests/netlist/reset_xcheck_tb.sv``.
clk runs at 1.0 ns and axi_clk at 2.0 ns, rising with every other clk edge,
with scan_en and scan_mode low. Both reset pins are low from the start for
their minimum lengths (16 clk cycles, which are 8 axi_clk cycles) and are
released together. in_first and every valid and ready input are held low,
and every data input and scan_in are unknown throughout.

The control outputs are in_ready, rec_valid, rec_first, ec_valid, ec_first,
ec_last, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid and
scan_out[7:0]. They are read just before every clk edge. The check passes
when none of them is unknown in any of the 200 clk cycles after the release.
It also fails when no control output was unknown while the pins were low,
because the run then did not start from an unknown state.

The check was seen to fail on a netlist in which the reset of
``u_regs.write_response`` was removed by tying the three reset inputs of its
next-state gate to 0. axi_bvalid was then unknown in 195 of the 200 cycles,
from the fifth cycle after release.

Idle power
----------

``idle_power.py`` runs the testbench's idle run (``+test=idle``) and its
sustained workload run (``+test=workload``) on the netlist. Both must end
with BENCH PASS. The idle run prints its idle window as ``FIGURE
idle_start_ns`` and ``idle_end_ns``, and the workload run its steady state as
``steady_start_ns`` and ``steady_end_ns``. The same two runs are repeated
under the harness ``tests/netlist/power_dump_tb.sv``, which dumps every net
of the block as VCD over exactly that window.

``scripts/idle_power.tcl`` then reads the DEF in the layout tool with the TT
libraries of every threshold that the netlist uses, the functional
constraints and the SPEF (or parasitics estimated from placement), reads
each dump and reports power. The standard-cell power is the sum of the
sequential, combinational, clock and pad groups, so the macros are left out.
At least 95% of the pins must take their activity from the dump.

The check passes when the idle standard-cell power is at most 15% of the
sustained figure. It prints both figures, the ratio, and the share of the
clock, sequential and combinational groups in the idle figure.

The check was seen to fail on two bad inputs.

=============================================  ===============================================
bad input                                      result
=============================================  ===============================================
the workload run and its steady window given   ratio 100.0%
as the idle run (options ``--idle-run`` and
``--idle-window``)
every clock gate's enable tied high in the     idle 7.97 mW against 14.13 mW sustained,
simulated netlist                              ratio 56.4%
=============================================  ===============================================

Threshold mix
-------------

``vt_mix.py`` reads the netlist and counts its standard cells by the
threshold in their names (``_R``, ``_L`` and ``_SL``). Tap, fill and decap
cells and the SRAM macros are not counted. An instance of any other cell
fails the check. It passes with SLVT at most 25% and RVT at least 35% of the
counted cells, and prints the count and share of each threshold.

The check was seen to fail on a netlist in which every RVT cell was renamed
to its LVT twin (RVT 0%).

Planted faults
--------------

The four own checks and the floorplan check (``scripts/check_floorplan.tcl``,
run by CI) are also entered in ``signoff/txd.toml`` as planted faults. The
sign-off command copies the project and its build, runs the fault's
script from ``tests/faults/`` in the copy to damage one built file, and then
runs the check's make target there. The fault is caught when the target
fails and prints the phrase in the table below, which the target must not
print on an undamaged copy. The scripts stop with an error when they cannot
find what they are meant to damage, so a renamed instance or pin shows up as
a failed build of the fault and not as a catch.

========================  =================================================  =====================  ==============================
fault                     bad input                                          make target            phrase
========================  =================================================  =====================  ==============================
``scan_chain_cut``        SI of the first scan flop that follows another     ``check-scan``         ``scan flops are on no chain``
                          scan flop and has a logic gate on D, moved to
                          its own D net
``valid_without_reset``   D of ``u_output.rec_valid_q`` tied to its own      ``check-reset``        ``rec_valid unknown in``
                          output
``clock_gate_open``       ENA of ``u_gate_dct.u_icg`` tied to 1              ``check-idle-power``   ``idle_power: FAIL``
``slvt_over_cap``         RVT cells renamed to their SLVT twins, in          ``check-vt``           ``is over 25%``
                          netlist order, until SLVT is 30% of the cells
``pin_off_edge``          ec_valid moved to the west edge of the placed      ``check-floorplan``    ``off: ec_valid (east)``
                          DEF, at the same height
========================  =================================================  =====================  ==============================

The first four damage the final netlist and the last one the placed DEF.
``check-floorplan`` depends on the placed DEF, and make would place the
design again in the copy, or synthesize it again, whenever a source of those
stages differs from the one that was built, which would also overwrite the
damage. That fault therefore runs ``make -o build/txd/place/txd.def
check-floorplan``. The clock gate fault is planted only with ``--release``
because the idle power check simulates and analyses two runs.

The idle power script prints the same ``FAIL`` line for a failed testbench
run or an incomplete report as for the ratio, so the phrase alone does not
show the cause. Its log in the run below gave the ratio.

The table gives what each check printed in the release bars of run
release-main (runs/release_1.0.rst, Planted faults), which planted all seven
faults, those of the model check and the read-back included, and caught each
of them in 104 s.

=========================  ==========================================================
fault                      what the check printed in run release-main
=========================  ==========================================================
``scan_chain_cut``         chain 6 passes through an AO32x1 after 497 flops, 330 of
                           6661 scan flops are on no chain, and no delay repeats the
                           input of chain 6
``valid_without_reset``    rec_valid unknown in 197 of the 200 cycles after release,
                           from cycle 3
``clock_gate_open``        idle 3.170 mW against 15.541 mW sustained, ratio
                           20.4%, against 3.8% on the undamaged layout
``slvt_over_cap``          SLVT 30.0% is over 25% (11,482 of 38,270 cells swapped)
``pin_off_edge``           1 of 46 checks failed, ec_valid (east) off its edge
=========================  ==========================================================
